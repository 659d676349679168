# Siliguri-CPE

Siliguri-CPE is the channel prediction engine of a 64T64R massive-MIMO radio
unit, taken from RTL to layout in ASAP7. For each of 64 users it tracks a
rank-4 basis of the 64-antenna space by subspace iteration on SRS channel
estimates, re-orthonormalizes it by modified Gram-Schmidt at the end of each
epoch, projects every snapshot onto it, predicts the four coefficient
trajectories with an order-4 complex AR filter and expands the prediction back
to 64 antennas. The block is a top level `cpe_top` with four hardened antenna
slices `cpe_slice` (16 antennas each) and 57 SRAMs.

<img src="runs/cpe_top_routed.png" width="600" alt="Routed top level: four slices round the spine, SRAM row on the north edge">

The design is **not signed off**. The AR history rotation (design review,
finding 21) is now in the RTL and the layout, with a bay in the SRAM row for
the AR unit, and both netlists are frozen for the ECO at commit 3017386 (see
*RTL freeze* in `doc/plan.rst`). The top's full sign-off run of 3017386
passed 28 checks, timing at 1.35 GHz (+20.4 ps setup at SS, +7.3 ps hold at
FF), power (591.7 mW), IR drop, DRC, LVS and mutants among them, and failed
`levels` alone, because the slice's full run predates the top's RTL change
(listed in `signoff/pending`; the slice's RTL and layout are unchanged). The
outlines are fixed: slice 243.32 x 163.08 um, top 572.78 x 434.43 um.

Figures of the top come from commit 3017386 (`runs/route_5.rst`, sign-off
logs of that run; its record rows are in `runs/signoff.csv`), the slice's
from commit 7b3fa12 (`runs/signoff_5.rst`), and the 1.41 GHz revision's
from `runs/eco_1.rst` and `runs/eco_2.rst`. The SRAM views are typical only,
so every slack and power figure is an estimate.

## Targets and results

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| core clock, base revision | 1.35 GHz (0.740 ns) | slice sign-off +19.8 ps setup, +6.0 ps hold (7b3fa12); top sign-off +20.4 ps setup at SS, +7.3 ps hold at FF (3017386, with the history rotation); flat timing on 7b3fa12 +6.3 ps setup, +6.0 ps hold, not yet run on 3017386 | `runs/signoff_5.rst`, `runs/flat_1.rst`, `runs/route_5.rst` |
| core clock after the ECO | 1.41 GHz (0.709 ns) | slice: full runs passed every check, but not in one run (mutants stopped on a full disk and passed alone): setup +8.5 ps, hold +5.4 ps, 126.4 mW, IR 0.34%; top on the 3017386 base: rounds touch 323 instances (0.27%), trial of frozen, slack, electrical, clocks, corners passes at +12.2 ps setup, +7.3 ps hold; its full run not done | `runs/eco_1.rst`, `runs/eco_2.rst` |
| throughput | `snapshot_cycles` x `lanes` at most 128 | 32 x 4 = 128 | bench run `test=workload` |
| MGS step latency | projection at most 20, normalization at most 28 cycles | 20 and 28 cycles (RTL assertions in every bench run) | `doc/plan.rst` |
| size | about 310,000 cells, 68,000 a slice, 35,000 top (the estimate) | planned size corrected to the measured one: slice 120,004 synthesized (144,050 routed), top 64,515 (86,888), 544,531 synthesized in all; cells and area by unit in *Size* | `doc/plan.rst`, `make unit-area` |
| SLVT share | at most 28% of cells at every level | routed: slice 24.8%, top 23.1% (`make check-vt`) | `runs/signoff_5.rst` |
| outlines | top about 1.3:1, slices 1.5:1 at 62% starting utilization, channels at most 12 um | top 1.32:1, slice 1.49:1 at 61.9%, channel 12 um, fixed at RTL freeze | `doc/plan.rst` |
| routing layers | slices M1-M6, top M1-M7, M8-M9 power | as required; both levels route with no router violation and pass sign-off's routing check | `runs/signoff_5.rst` |
| static IR drop | at most 3% per rail (top 2.5%, slice 0.5%) | slice 0.32%; top 1.65% VDD, 1.62% VSS with each slice's 122.2 mW (1.72% and 1.69% with 127.6 mW, the 1.41 GHz estimate) | `runs/grid_1.rst`, `runs/signoff_5.rst` |
| DRC, LVS | clean | slice passed both; top passed both (DRC on 511 of 2,552 windows) | `runs/signoff_5.rst` |
| scan | 8 chains a slice, 8 at the top | all 8 slice chains and all 40 top chains shift correctly on the routed netlists | `make scan-sim` |
| equivalence | last netlist equal to the RTL | both routed netlists proved, by sign-off's `equiv` and by `make equiv` | `runs/signoff_5.rst` |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and
  the review table (`doc/design_review.rst`);
- a bit-exact reference model (`model/`) with its self-test, and the generated
  cases (`tests/cases/`, rebuilt by `make model`);
- the RTL of both levels at full size, frozen, which passes all runs of the
  self-checking testbench (`tb/`) and the sign-off coverage check;
- the flow of both levels from synthesis to GDS, driven by make: floorplan,
  grid, scan swap and stitching, placement, clock trees, hold repair in both
  modes, routing, fillers, GDS merge, the slice's abstract for the top and
  the top's hand-off views (`make handoff`);
- the top's grid, designed from the 1.41 GHz current budget (*Power and IR
  drop* in `doc/plan.rst`), and its bump array (`make bumps`);
- the size: the planned size is corrected to the measured one, with cells
  and area by unit for both levels (*Size* in `doc/plan.rst`);
- both levels' full sign-off runs: `SIGNOFF PASS` (`runs/signoff_5.rst`);
- the project's own checks on these layouts: scan shift simulation,
  four-state reset simulation on the RTL and on the top's netlist, SLVT
  share, clock tree record, floorplan and scan targets, equivalence of
  both routed netlists with eqcheck, and flat timing in both modes at both
  corners, which now reads the constraints that sign-off timed the top with
  (`runs/flat_1.rst`).

Open (each with its figure in `signoff/pending` where sign-off has a check for it):
- `levels` of the top's run: the slice's full run must be repeated from the
  same commit as the top's, since the RTL list changed with the rotation;
- two users in rotation run at 48 cycles a snapshot against 32 (design
  review, findings 20 and 39);
- the 1.41 GHz revision: a full sign-off run of `cpe_slice_eco` without a
  fault, and of `cpe_top_eco`; flat timing and the project's own checks on
  the 3017386 layouts; `make handoff` for both revisions, the integration
  notes and release 1.0;
- CI's time on an idle machine: the landing check of commit 1d35251 took
  6,530 s; the load on that machine is not known.

Eight lanes remain buildable (`cpe_pkg::LANES`), at 16 cycles a snapshot and
about 168,000 cells a slice.

## Running it

The test command, which CI runs, is

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench` and
`--only mutants` at each level, `--only coverage` on the top's bench, the
flow at full size to GDS at each level, `signoff run --early` on each placed
design, the floorplan and scan target check, `signoff run --only
macros,grid,routing,sdc,constrained,slack` on each routed design, and the
equivalence of each routed netlist with its RTL.

`make signoff` rebuilds both levels to GDS, runs every sign-off check on the
slice and then the top, and then the project's own checks (`make
signoff-checks`: scan shift simulation, four-state reset simulation on the
RTL and the top's netlist, SLVT share, clock tree record, flat timing and
the floorplan check). It runs outside CI; on this machine a full sign-off run
takes about two hours for the slice and three for the top. Other targets: `make sim`, `make model`,
`make model-test`, `make synth`, `make place-LEVEL`, `make route-LEVEL`,
`make images`, `make handoff`, `make equiv`, `make scan-sim`.

The project needs the `signoff` command (the sign-off), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, Python 3
and KLayout's Python module (`$PYTHON_EXE`).
The synthesis, place-and-route, simulation and equivalence tools, their
versions and which step each runs are in [tools/README.rst](tools/README.rst);
nothing outside `tools/` names them.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run; CI starts from an empty `build/`.
