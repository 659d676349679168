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
made. All four sign-off configurations were run in full from commit
dbc0b22, on a build that began empty (`runs/signoff_7.rst`). The 1.35 GHz
base revision ends in `SIGNOFF PASS` at both levels. In the 1.41 GHz ECO
revision both levels end in `SIGNOFF PASS` too. Flat timing of
the four slices in the top passes in both modes at both corners for both
revisions. The RTL carries the AR history rotation (design review, finding
21), and the netlists are frozen for the ECO at 3017386 (see *RTL freeze* in
`doc/plan.rst`). The outlines are fixed: slice 243.32 x 163.08 um, top
572.78 x 434.43 um.

The figures below come from the sign-off runs and the project's own checks
of commit dbc0b22 (`runs/signoff_7.rst`, rows in `runs/signoff.csv`). Its
layouts repeat those of the netlist freeze (`runs/route_5.rst`) and of the
ECO rounds (`runs/eco_1.rst`, `runs/eco_2.rst`, `runs/eco_3.rst`). The SRAM
views are typical only, so every slack and power figure is an estimate.
`doc/integration.rst` describes how the block is placed in an SoC and which
views go with which revision.

## Targets and results

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| core clock, base revision | 1.35 GHz (0.740 ns) | slice and top `SIGNOFF PASS` (dbc0b22): slice +19.8 ps setup at SS, +6.0 ps hold at FF; top +20.4 ps setup at SS, +7.3 ps hold at FF; flat timing of the four slices in the top +3.2 ps setup at SS, +6.0 ps hold at FF | `runs/signoff_7.rst` |
| core clock after the ECO | 1.41 GHz (0.709 ns) | slice `SIGNOFF PASS` (dbc0b22): +8.5 ps setup at SS, +5.4 ps hold at FF, 126.5 mW, IR 0.34%; top `SIGNOFF PASS` (dbc0b22): +12.2 ps setup at SS, +7.3 ps hold at FF, 611.9 mW, IR 1.70%; the rounds touch 882 slice instances (0.59%) and 330 top instances (0.28%); flat timing +8.2 ps setup at SS, +5.5 ps hold at FF | `runs/signoff_7.rst`, `runs/eco_1.rst`, `runs/eco_2.rst`, `runs/eco_3.rst` |
| throughput | `snapshot_cycles` x `lanes` at most 128 | 32 x 4 = 128 | bench run `test=workload` |
| MGS step latency | projection at most 20, normalization at most 28 cycles | 20 and 28 cycles (RTL assertions in every bench run) | `doc/plan.rst` |
| size | about 310,000 cells, 68,000 a slice, 35,000 top (the estimate) | planned size corrected to the measured one: slice 120,004 synthesized (144,050 routed), top 78,893 (103,861) with the history rotation, 558,909 synthesized in all; cells and area by unit in *Size*, whose top table predates the rotation | `doc/plan.rst`, `runs/signoff_6.rst` |
| SLVT share | at most 28% of cells at every level | base: slice 24.8%, top 17.2%; ECO: slice 25.0%, top 17.3% (`make check-vt`) | `runs/signoff_7.rst` |
| outlines | top about 1.3:1, slices 1.5:1 at 62% starting utilization, channels at most 12 um | top 1.32:1, slice 1.49:1 at 61.9%, channel 12 um, fixed at RTL freeze | `doc/plan.rst` |
| routing layers | slices M1-M6, top M1-M7, M8-M9 power | as required; every level of both revisions routes with no router violation and passes sign-off's routing check | `runs/signoff_7.rst` |
| static IR drop | at most 3% per rail (top 2.5%, slice 0.5%) | base: slice 0.32%, top 1.65% worst (11.5 mV) with each slice's 122.2 mW; ECO: slice 0.34%, top 1.70% worst (11.9 mV) with each slice's 126.5 mW | `runs/signoff_7.rst` |
| DRC, LVS | clean | both pass at every level of both revisions (slice DRC on 85 of 425 windows, top on 511 of 2,552) | `runs/signoff_7.rst` |
| scan | 8 chains a slice, 8 at the top | all 8 slice chains and all 40 top chains shift correctly on the routed netlists of both revisions | `make scan-sim`, `runs/signoff_7.rst` |
| equivalence | last netlist equal to the RTL | the four routed netlists proved by `make equiv equiv-cpe_slice_eco equiv-cpe_top_eco`, and by sign-off's `equiv` in each run | `runs/signoff_7.rst` |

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
- the full sign-off runs of commit dbc0b22: `SIGNOFF PASS` of `cpe_slice`,
  `cpe_top`, `cpe_slice_eco` and `cpe_top_eco` (`runs/signoff_7.rst`);
- the project's own checks on the layouts of both revisions, on the build
  of dbc0b22: scan shift simulation, four-state reset simulation on the RTL
  and on the top's netlist, SLVT share, clock tree record, floorplan and
  scan targets, the ECO count (0.59% of the slice's instances, 0.28% of the
  top's) and the macro comparison, equivalence of the four routed netlists,
  and flat timing in both modes at both corners (`runs/signoff_7.rst`).

Open (each with its figure in `signoff/pending` where sign-off has a check for it):
- release 1.0: `make signoff` (both revisions to GDS, the four
  configurations, the own checks and `--release` on each) has not been run
  whole, so no release commit is named. The four full runs of dbc0b22 took
  51 minutes to 2 h 40 min each, two at a time, about five hours in all;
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
