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

The design is **not signed off** as a delivery: release 1.0 has not been
made. The 1.35 GHz base revision is at sign-off on the layouts of the
netlist freeze at 3017386, with the AR history rotation (design review,
finding 21) in the RTL and a bay for the AR unit in the SRAM row (see *RTL
freeze* in `doc/plan.rst`). The slice's full run from commit 08a7fb4 ends
in `SIGNOFF PASS`. The top's full run from the same commit passed 28 checks
and failed `levels` only on a stale pending row; with the row removed, the
top's full run from commit 587de25 ends in `SIGNOFF PASS`
(`runs/signoff_6.rst`). The two commits have the same RTL, layouts,
constraints and sign-off configurations; they differ in that row, in
records and in the project's own check and hand-off scripts. The 1.41 GHz
ECO revision is built at both levels and passes the project's own checks
but one: flat timing misses by 7.7 ps on two prediction outputs
(`runs/flat_2.rst`). Its slice has passed every sign-off check, but not yet
in one run, and its top has only a trial of five checks
(`runs/eco_2.rst`). The outlines are fixed: slice 243.32 x 163.08 um, top
572.78 x 434.43 um.

Figures of the base revision come from the sign-off runs of commits 08a7fb4
and 587de25 (`runs/signoff_6.rst`, rows in `runs/signoff.csv`), whose layouts are those
of commit 3017386 (`runs/route_5.rst`), and flat timing from
`runs/flat_2.rst`. Figures of the 1.41 GHz revision come from
`runs/eco_1.rst`, `runs/eco_2.rst` and `runs/signoff_6.rst`. The SRAM views
are typical only, so every slack and power figure is an estimate. How the
block is placed in an SoC, and which views go with which revision, is in
`doc/integration.rst`.

## Targets and results

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| core clock, base revision | 1.35 GHz (0.740 ns) | slice `SIGNOFF PASS` (08a7fb4); top `SIGNOFF PASS` (587de25, the same RTL and layout): slice +19.8 ps setup at SS, +6.0 ps hold at FF; top +20.4 ps setup at SS, +7.3 ps hold at FF; flat timing of the four slices in the top +3.2 ps setup at SS, +6.0 ps hold at FF | `runs/signoff_6.rst`, `runs/flat_2.rst` |
| core clock after the ECO | 1.41 GHz (0.709 ns) | slice: earlier full runs passed every check, but not in one run, setup +8.5 ps, hold +5.4 ps, 126.4 mW, IR 0.34%; top on the 3017386 base: rounds touch 323 instances (0.27%), trial of frozen, slack, electrical, clocks and corners passes at +12.2 ps setup, +7.3 ps hold, its full run not made; flat timing misses by 7.7 ps on two prediction outputs at SS | `runs/eco_1.rst`, `runs/eco_2.rst`, `runs/flat_2.rst`, `runs/signoff_6.rst` |
| throughput | `snapshot_cycles` x `lanes` at most 128 | 32 x 4 = 128 | bench run `test=workload` |
| MGS step latency | projection at most 20, normalization at most 28 cycles | 20 and 28 cycles (RTL assertions in every bench run) | `doc/plan.rst` |
| size | about 310,000 cells, 68,000 a slice, 35,000 top (the estimate) | planned size corrected to the measured one: slice 120,004 synthesized (144,050 routed), top 78,893 (103,861) with the history rotation, 558,909 synthesized in all; cells and area by unit in *Size*, whose top table predates the rotation | `doc/plan.rst`, `runs/signoff_6.rst` |
| SLVT share | at most 28% of cells at every level | base: slice 24.8%, top 17.2%; ECO: slice 25.0%, top 17.3% (`make check-vt`) | `runs/route_5.rst`, `runs/eco_2.rst` |
| outlines | top about 1.3:1, slices 1.5:1 at 62% starting utilization, channels at most 12 um | top 1.32:1, slice 1.49:1 at 61.9%, channel 12 um, fixed at RTL freeze | `doc/plan.rst` |
| routing layers | slices M1-M6, top M1-M7, M8-M9 power | as required; both levels route with no router violation and pass sign-off's routing check | `runs/signoff_6.rst` |
| static IR drop | at most 3% per rail (top 2.5%, slice 0.5%) | slice 0.32%; top 1.65% worst (11.5 mV) with each slice's 122.2 mW (1.72% and 1.69% with 127.6 mW, the 1.41 GHz estimate, `runs/grid_1.rst`) | `runs/signoff_6.rst` |
| DRC, LVS | clean | both levels pass both (slice DRC on 85 of 425 windows, top on 511 of 2,552) | `runs/signoff_6.rst` |
| scan | 8 chains a slice, 8 at the top | all 8 slice chains and all 40 top chains shift correctly on the routed netlists of both revisions | `make scan-sim`, `runs/eco_2.rst` |
| equivalence | last netlist equal to the RTL | base netlists proved by sign-off's `equiv` and by `make equiv`; ECO netlists by `make equiv-cpe_slice_eco equiv-cpe_top_eco` | `runs/signoff_6.rst`, `runs/eco_2.rst` |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`);
- a bit-exact reference model (`model/`) with its self-test, and the generated
  cases (`tests/cases/`, rebuilt by `make model`);
- the RTL of both levels at full size, frozen for the ECO at 3017386, which
  passes all runs of the self-checking testbench (`tb/`) and the sign-off
  coverage check;
- the flow of both levels from synthesis to GDS, driven by make: floorplan,
  grid, scan swap and stitching, placement, clock trees, hold repair in both
  modes, routing, fillers, GDS merge, the slice's abstract for the top, the
  ECO rounds of the 1.41 GHz revision at both levels, and the hand-off views
  of both revisions (`make handoff`, built from the 3017386 layouts);
- the top's grid, designed from the 1.41 GHz current budget (*Power and IR
  drop* in `doc/plan.rst`), and its bump array (`make bumps`);
- the size: the planned size is corrected to the measured one, with cells
  and area by unit for both levels (*Size* in `doc/plan.rst`);
- the base revision's full sign-off runs: `SIGNOFF PASS` of the slice from
  commit 08a7fb4 and of the top from commit 587de25, which have the same
  RTL, layouts, constraints and sign-off configurations (`runs/signoff_6.rst`);
- the project's own checks on the base layouts: scan shift simulation,
  four-state reset simulation on the RTL and on the top's netlist, SLVT
  share, clock tree record, floorplan and scan targets, equivalence of both
  routed netlists, and flat timing in both modes at both corners
  (`runs/flat_2.rst`);
- on the ECO layouts: the ECO count (0.27% of the top's instances), the macro
  comparison, SLVT share, clock record, scan shift, the reset run on the
  netlist and equivalence (`runs/eco_2.rst`).

Open (each with its figure in `signoff/pending` where sign-off has a check for it):
- the 1.41 GHz revision: flat timing misses by 7.7 ps on `pred_data[140]`
  and by 1.7 ps on `pred_data[242]` at SS, where the router's timer derates
  the port reference's clock path early and sign-off's late (+45.8 ps on the
  same path, `runs/flat_2.rst`); full sign-off runs of `cpe_slice_eco` in
  one run and of `cpe_top_eco` (their runs from 08a7fb4 were stopped by the
  machine's memory limit beside the base top's runs);
- release 1.0: `make signoff` (both revisions to GDS, the four
  configurations, the own checks and `--release` on each) has not been run
  whole, so no release commit is named;
- two users in rotation run at 48 cycles a snapshot against 32 (design
  review, findings 20 and 39);
- the model's self-test lists one miss: for a static channel, taps (2, -1)
  err by 86 to 486 at amplitudes of 2^14 and 2^14.5 against 64 (*History
  rotation* in `doc/plan.rst`);
- four of the slice's mutants survive the bench (two not shown by any
  input, two clock-gate enables not worked out, `runs/signoff_6.rst`);
- CI's time on an idle machine: a clean clone of 08a7fb4 took 7,483 s on a
  machine that also ran three sign-off runs.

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

`make signoff` rebuilds both levels and both revisions to GDS, runs the
four configurations in full (`cpe_slice`, `cpe_top`, `cpe_slice_eco`,
`cpe_top_eco`, each slice before its top), then the project's own checks on
both revisions (`make signoff-checks`: scan shift simulation, four-state
reset simulation on the RTL and the top's netlist, SLVT share, clock tree
record, flat timing, the floorplan and macro check, the ECO count and
equivalence), and then `signoff run --release` on each configuration. It
runs outside CI; on this machine a full sign-off run takes about one hour
for a slice and two for a top. Other targets: `make sim`, `make model`,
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
