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
made. The RTL now repairs three reset faults at the ports (a core reset
closes `srs_ready` and `pred_valid` at its assertion, `taps_defaulted` is
never lost across resets, and a core reset makes a ring access an error up
to the presentation of its response header). The top was laid out again
from that RTL at commit 6832b1b, and the ECO rounds were run again on it; the
slice's layouts are unchanged (`runs/signoff_8.rst`). On that layout
the 1.35 GHz base revision ends in `SIGNOFF PASS` at both levels.
In the 1.41 GHz ECO revision neither level has a full run yet: the slice
ECO's run was stopped four times by the machine's memory limit (25 checks
had passed in the last), and the top ECO's waits for it; the top ECO's
timing alone passes sign-off's slack by +0.3 ps. Flat timing of the four
slices in the top **misses** on one path in each revision (base -11.2 ps,
ECO -19.6 ps, both setup at SS).
The RTL carries the AR history rotation (design review, finding 21), and the
netlists are frozen for the ECO at 6832b1b (see *RTL freeze* in
`doc/plan.rst`). The outlines are fixed: slice 243.32 x 163.08 um, top
572.78 x 434.43 um.

The figures below come from the sign-off runs and the project's own checks
of commits 6832b1b and 9bf6db1, which differ in documents only
(`runs/signoff_8.rst`, rows in `runs/signoff.csv`), where the table does not
name another record. The SRAM views are typical only, so every slack and
power figure is an estimate. `doc/integration.rst` describes how the block
is placed in an SoC and which views go with which revision; its hand-off
figures come from the layouts before the reset repairs.

## Targets and results

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| core clock, base revision | 1.35 GHz (0.740 ns) | slice `SIGNOFF PASS` (6832b1b): +19.8 ps setup at SS, +6.0 ps hold at FF; top `SIGNOFF PASS` (9bf6db1): +7.6 ps setup at SS, +8.5 ps hold at FF; flat timing of the four slices in the top **misses by 11.2 ps** at SS on `pred_data[4]`, passes hold and shift | `runs/signoff_8.rst` |
| core clock after the ECO | 1.41 GHz (0.709 ns) | **open**: no full run on the new top. Slice: 25 checks passed before its run was stopped (slack +8.5 ps setup at SS, +5.4 ps hold at FF), and its layout passed in full in `runs/signoff_7.rst`; top: timing alone passed (+0.3 ps setup at SS, +5.1 ps hold at FF). The rounds touch 882 slice instances (0.59%) and 1,372 top instances (1.17%); flat timing **misses by 19.6 ps** at SS from `coef_data_q[124]` into `u_slice3` | `runs/signoff_8.rst`, `runs/eco_1.rst` to `runs/eco_3.rst` |
| throughput | `snapshot_cycles` x `lanes` at most 128 | 32 x 4 = 128 | bench run `test=workload` |
| MGS step latency | projection at most 20, normalization at most 28 cycles | 20 and 28 cycles (RTL assertions in every bench run) | `doc/plan.rst` |
| size | about 310,000 cells, 68,000 a slice, 35,000 top (the estimate) | planned size corrected to the measured one: slice 120,004 synthesized (144,050 routed), top 78,141 (101,279) with the history rotation and the reset repairs, 558,157 synthesized in all; cells and area by unit in *Size*, whose top table predates the rotation | `doc/plan.rst`, `runs/signoff_8.rst` |
| SLVT share | at most 28% of cells at every level | base: slice 24.8%, top 11.3%; ECO: slice 25.0%, top 12.1% (`make check-vt`) | `runs/signoff_8.rst` |
| outlines | top about 1.3:1, slices 1.5:1 at 62% starting utilization, channels at most 12 um | top 1.32:1, slice 1.49:1 at 61.9%, channel 12 um, fixed at RTL freeze | `doc/plan.rst` |
| routing layers | slices M1-M6, top M1-M7, M8-M9 power | as required; the base levels pass sign-off's routing check (the ECO levels' checks were not reached) | `runs/signoff_8.rst` |
| static IR drop | at most 3% per rail (top 2.5%, slice 0.5%) | base: slice 0.32%, top 1.65% worst (11.5 mV) at 591.5 mW with each slice's 122.2 mW; ECO slice 0.34% (`ir` passed in its stopped run), ECO top not run | `runs/signoff_8.rst` |
| DRC, LVS | clean | both pass at both base levels (slice DRC on 85 of 425 windows, top on 511 of 2,552); the ECO slice's LVS passed, its DRC and the ECO top's were not reached | `runs/signoff_8.rst` |
| scan | 8 chains a slice, 8 at the top | all 8 slice chains and all 40 top chains shift correctly on the routed netlists of both revisions; the flops with an asynchronous clear (reset synchronizers, `srs_ready`, `pred_valid`) are off the chains | `make scan-sim`, `runs/signoff_8.rst` |
| equivalence | last netlist equal to the RTL | the four routed netlists proved by `make equiv equiv-cpe_slice_eco equiv-cpe_top_eco`, and by sign-off's `equiv` in each run that reached it | `runs/signoff_8.rst` |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`);
- a bit-exact reference model (`model/`) with its self-test, and the generated
  cases (`tests/cases/`, rebuilt by `make model`);
- the RTL of both levels at full size, frozen for the ECO at 6832b1b, which
  passes all runs of the self-checking testbench (`tb/`) and the sign-off
  coverage check, with a test for each of the three reset faults at the
  ports that fails on the RTL before their repair;
- the flow of both levels from synthesis to GDS, driven by make: floorplan,
  grid, scan swap and stitching, placement, clock trees, hold repair in both
  modes, routing, fillers, GDS merge, the slice's abstract for the top, the
  ECO rounds of the 1.41 GHz revision at both levels, and the hand-off views
  of both revisions (`make handoff`, last built from the 3017386 layouts,
  before the reset repairs);
- the top's grid, designed from the 1.41 GHz current budget (*Power and IR
  drop* in `doc/plan.rst`), and its bump array (`make bumps`);
- the size: the planned size is corrected to the measured one, with cells
  and area by unit for both levels (*Size* in `doc/plan.rst`);
- the base revision's sign-off on the repaired RTL: `SIGNOFF PASS` of
  `cpe_slice` (6832b1b) and `cpe_top` (9bf6db1) (`runs/signoff_8.rst`);
- the project's own checks on the layouts of both revisions, on the same
  build: scan shift simulation, four-state reset simulation on the RTL and
  on the top's netlists, SLVT share, clock tree record (base), floorplan
  and scan targets, the ECO count (0.59% of the slice's instances, 1.17% of
  the top's) and the macro comparison, equivalence of the four routed
  netlists (`runs/signoff_8.rst`); flat timing is open (below).

Open (each with its figure in `signoff/pending` where sign-off has a check for it):
- the 1.41 GHz revision on the repaired RTL: `cpe_slice_eco`'s full run was
  stopped four times by the machine's memory (its last start passed 25
  checks, gatesim, mutants, drc, routing and goals not reached), so
  `cpe_top_eco` has only its timing group (slack +0.3 ps setup at SS); its
  rows in `runs/signoff.csv` are still those of dbc0b22;
- flat timing: the base misses by 11.2 ps on `pred_data[4]`, whose register
  placement left 195 um inside the east edge (sign-off's top timer reads it
  at +35.4 ps from another reference register), and the ECO misses by 19.6
  ps from `coef_data_q[124]` into `u_slice3`. Moving far registers in the
  flow made timing worse in four trials (`runs/signoff_8.rst`);
- the bench reads the counters 1,000 cycles after the last prediction,
  which the settle bound in the interface covers only while at most one
  epoch is uncounted; the runs pass on the ring reads' own delay. The
  model's self-test still checks the rotation bound without the basis term
  that the plan now gives, and 32 cycles a snapshot is a measured rate whose
  worst case is about 33.5 (*implementation plan*, section *Rate*);
- the hand-off views and the integration notes' clock, chain and power
  figures still come from the layouts before the reset repairs;
- release 1.0: `make signoff` (both revisions to GDS, the four
  configurations, the own checks and `--release` on each) has not been run
  whole, so no release commit is named. The full runs take about one hour
  for a slice and 2 h 40 min for a top, and each run's own process holds
  up to 15 GB, so at most two fit this machine at once;
- two users in rotation run at 48 cycles a snapshot against 32 (design
  review, findings 20 and 39);
- the model's self-test lists one miss: for a static channel, taps (2, -1)
  err by 86 to 486 at amplitudes of 2^14 and 2^14.5 against 64 (*History
  rotation* in `doc/plan.rst`);
- mutant survivors: of the slice's nine, four are equivalent and five show
  only at the slice's own ports, which the top never drives that way, so
  only a bench of the slice alone could catch them; the top's control
  survivor `older` stuck at 0 has not been worked through
  (`runs/signoff_7.rst`);
- CI's time on an idle machine has not been taken: a clean clone of 08a7fb4
  took 7,483 s on a machine that also ran three sign-off runs.

Eight lanes (`cpe_pkg::LANES` = 8) are not a supported configuration,
because the history rotation holds that build below the four-lane rate
(*Siliguri-CPE implementation plan*, section *Rate*).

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
