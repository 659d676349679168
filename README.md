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
made. The history rotation unit builds one commit while it rotates the
history of the one before, in two banks of column registers, so commits
that queue up start at most 213 cycles apart, or 251 when every group
saturates, within the 256 cycles of an eight-snapshot epoch: the block takes
32 cycles a snapshot once shorter epochs have queued up rotations and when
coefficients saturate in every group (the bench's `rotation_queue` and
`rotation_saturated` runs and the AR unit's rotation timing harness, all in
CI). The top was laid out again from that RTL at commit a1444b8, with the
prediction pin gate's registers one level behind the gate and useful skew on
the reduction's `renorm2` registers, and the 1.41 GHz ECO rounds were run
again on it. The slice's layouts are unchanged (`runs/signoff_11.rst`).
The base top is signed off: `cpe_top` ends in `SIGNOFF PASS` from commit
802c4ad, with the prediction pin registers within 16.6 ps of the clock
tree's mean at SS (the limit is 37 ps), and `cpe_slice` in `SIGNOFF PASS`
from 47e36e1. `cpe_slice_eco` ends in `SIGNOFF PASS` from 47e36e1 too. The ECO top has had no full run, so the
1.41 GHz revision is **not signed off**; sign-off's slack and clock checks
alone pass on it (+4.2 ps setup at SS, +4.9 ps hold at FF, port registers
within 13.0 ps of the mean against 35.45 ps).
Flat timing of the four slices in the top is **open**: no timer on this
machine reads the whole design flat correctly (`runs/signoff_9.rst`). On
this layout it passed in three of its four sessions of the base revision
(setup +19.8 ps at SS, hold +3.4 ps at FF across a slice's edge), the
fourth (shift mode at SS) was stopped by the kernel for memory, and the ECO
revision was not run.
The RTL carries the AR history rotation (design review, finding 21), and the
netlists are frozen for the ECO as the flow of a1444b8 builds them (see
*RTL freeze* in `doc/plan.rst`). The outlines are fixed: slice 243.32 x
163.08 um, top 572.78 x 434.43 um.

The figures below come from the sign-off runs and the project's own checks
of commits 47e36e1 (slices) and 802c4ad (top) on the layouts of `runs/signoff_11.rst` (the top's of commit
a1444b8), with rows in `runs/signoff.csv`, where the table does not name
another record. Later commits change documents and records only. The SRAM
views are typical only, so every slack and power figure is an estimate.
`doc/integration.rst` describes how the block is placed in an SoC and which
views go with which revision.

## Targets and results

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| core clock, base revision | 1.35 GHz (0.740 ns) | slice `SIGNOFF PASS` (47e36e1): +19.8 ps setup at SS, +6.0 ps hold at FF; top `SIGNOFF PASS` (802c4ad): +20.1 ps setup at SS, +7.9 ps hold at FF, port registers within 16.6 ps of the clock mean (limit 37 ps); flat timing of the four slices in the top **open** (three of four sessions pass; see *Open*) | `runs/signoff_11.rst` |
| core clock after the ECO | 1.41 GHz (0.709 ns) | slice `SIGNOFF PASS` (47e36e1): +8.5 ps setup at SS, +5.4 ps hold at FF; top not signed off: its full run has not been made, and sign-off's slack and clock checks alone (802c4ad) pass at +4.2 ps setup at SS and +4.9 ps hold at FF, with the port registers within 13.0 ps of the mean (limit 35.45 ps); flat timing **open** (not run on this revision). The rounds touch 882 slice instances (0.59%) and 1,399 top instances (1.17%) | `runs/signoff_11.rst`, `runs/eco_1.rst` to `runs/eco_3.rst` |
| throughput | `snapshot_cycles` x `lanes` at most 128 | 32 x 4 = 128; 32 cycles a snapshot once shorter epochs have queued up history rotations (from the third round of eight-snapshot epochs on) and with every group of every epoch saturated (from the second round on) | bench runs `test=workload`, `test=rotation_queue`, `test=rotation_saturated` (`make sim-rate`) |
| MGS step latency | projection at most 20, normalization at most 28 cycles | 20 and 28 cycles (RTL assertions in every bench run) | `doc/plan.rst` |
| size | about 310,000 cells, 68,000 a slice, 35,000 top (the estimate) | planned size corrected to the measured one: slice 120,004 synthesized (144,050 routed), top 76,152 (103,827 routed) with the history rotation, its second bank and the reset repairs, 556,168 synthesized in all; cells and area by unit in *Size*, whose top table predates the rotation | `doc/plan.rst`, `runs/signoff_11.rst` |
| SLVT share | at most 28% of cells at every level | base: slice 24.8%, top 15.7%; ECO: slice 25.0%, top 16.3% (`make check-vt`) | `runs/signoff_11.rst` |
| outlines | top about 1.3:1, slices 1.5:1 at 62% starting utilization, channels at most 12 um | top 1.32:1, slice 1.49:1 at 61.9%, channel 12 um, fixed at RTL freeze | `doc/plan.rst` |
| routing layers | slices M1-M6, top M1-M7, M8-M9 power | as required; both slice configurations and the base top pass sign-off's routing check | `runs/signoff_11.rst` |
| static IR drop | at most 3% per rail (top 2.5%, slice 0.5%) | base: slice 0.32%, top 1.65% worst (11.5 mV) at 591.4 mW with each slice's 122.2 mW; ECO: slice 0.34% at each slice's 126.4 mW, top not run | `runs/signoff_11.rst` |
| DRC, LVS | clean | both pass in both slice configurations (DRC on 85 of 425 windows) and in the base top's run (DRC on 511 of 2,552 windows, LVS); the ECO top's full run has not been made | `runs/signoff_11.rst` |
| scan | 8 chains a slice, 8 at the top | all 8 slice chains and all 40 top chains shift correctly on the routed netlists of both revisions; the flops with an asynchronous clear (reset synchronizers, `srs_ready`, `pred_valid`) are off the chains | `make scan-sim`, `runs/signoff_11.rst` |
| equivalence | last netlist equal to the RTL | the four routed netlists proved by `make equiv equiv-cpe_slice_eco equiv-cpe_top_eco`, and by sign-off's `equiv` in the full runs made (`cpe_slice`, `cpe_slice_eco`, `cpe_top`) | `runs/signoff_11.rst` |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`);
- a bit-exact reference model (`model/`) with its self-test, and the generated
  cases (`tests/cases/`, rebuilt by `make model`);
- the RTL of both levels at full size, which passes all runs of the
  self-checking testbench (`tb/`) and the sign-off coverage check, with a test for each of the three
  reset faults at the ports, one for the rate after queued history
  rotations (`rotation_queue`) and one for the rate with every group
  saturated (`rotation_saturated`), each of which fails on the RTL before
  its repair;
- the rate: 32 cycles a snapshot in the workload, once shorter epochs have
  queued up rotations (from the third round of eight-snapshot epochs on) and
  with every group saturated (from the second round on) (`make sim-rate`);
  the rotation timing harness of the AR unit (`make sim-rotation`) puts
  commits of eight groups at most 213 cycles apart at every phase of the AR
  jobs, or 251 when every group saturates, against the 256 of an epoch, and
  gives the bounds of *Rate* in `doc/plan.rst`;
- the flow of both levels from synthesis to GDS, driven by make: floorplan,
  grid, scan swap and stitching, placement, clock trees, hold repair in both
  modes, routing, fillers, GDS merge, the slice's abstract for the top, the
  ECO rounds of the 1.41 GHz revision at both levels, and the hand-off views
  of both revisions (`make handoff`);
- the top's grid, designed from the 1.41 GHz current budget (*Power and IR
  drop* in `doc/plan.rst`), and its bump array (`make bumps`);
- the size: the planned size is corrected to the measured one, with cells
  and area by unit for both levels (*Size* in `doc/plan.rst`);
- the sign-off of the slice in both revisions and of the base top on this
  RTL: `SIGNOFF PASS` of `cpe_slice` and `cpe_slice_eco` from commit
  47e36e1 and of `cpe_top` from 802c4ad (`runs/signoff_11.rst`);
- the project's own checks on the layouts of both revisions
  (`runs/signoff_11.rst`): scan shift simulation, four-state reset
  simulation on the RTL and on the top's netlists, SLVT share, floorplan and
  scan targets, the ECO count (0.59% of the slice's instances, 1.17% of the
  top's) and the macro comparison, equivalence of the four routed netlists,
  the hand-off views (`make handoff`), and the clock tree record of the top
  in both revisions with sign-off's parasitics (port registers from -8.1 to +16.5 ps of
  the mean at SS in the base revision, -8.2 to +13.0 ps in the ECO
  revision); flat timing is open (below).

Open (each with its figure in `signoff/pending` where sign-off has a check for it):
- the ECO top's full sign-off run (`cpe_top_eco`). It needs the slice
  ECO's report, and two top runs do not fit this machine's memory side by
  side; its slack and clock checks alone pass (`runs/signoff_11.rst`). The
  ECO's worst path, `part_exp_q[24]` into the reduction's aligned partials,
  keeps 4.2 ps at SS, which our own extraction reads at -4.1 ps;
- flat timing: on the base of a1444b8 the func sessions at SS and FF and the shift session at FF pass (setup +19.8 ps, hold +3.4 ps at FF on `u_slice1/part_exp[3]` into `part_exp_q[11]`), the shift session at SS was stopped by the kernel for memory beside a sign-off run, so `make flat-timing` failed, and the ECO revision was not run. On the layouts of `runs/signoff_9.rst` it ran
  in OpenROAD's timer: it reads the port budgets as sign-off does, and setup
  passed, but it annotates a net that crosses a slice's edge from one
  level's SPEF only. A slice's output net so loses its top wire (11.5 fF
  read as 0.6 fF on `u_slice1/part_exp[5]` to `part_exp_q[13]`), and hold
  missed at FF by 3.7 ps in the base and 3.6 ps in the ECO revision. The
  layout tool's timer reads those nets whole, but takes an output budget's
  reference pin at its early arrival with a common-path credit, where
  sign-off's timer takes its late arrival, and read `pred_data[4]` about
  47 ps worse than sign-off. The flow's reports and ECO rounds keep that
  stricter reading. A SPEF of the whole design, stitched at the slice pins,
  would let one timer read both right (`runs/signoff_8.rst`,
  `runs/signoff_9.rst`, `tools/README.rst`);
- the bench reads the counters 1,000 cycles after the last prediction,
  which the settle bound in the interface covers only while at most one
  epoch is uncounted; the runs pass on the ring reads' own delay
  (`rotation_saturated` waits the bound for ten epochs). The bench cannot
  see an epoch's saturation mask, so that every epoch of
  `rotation_saturated` saturates in all eight groups is checked only by the
  case generator, through the model. The
  model's self-test still checks the rotation bound without the basis term
  that the plan now gives (*implementation plan*, section *History
  rotation*);
- release 1.0: `make signoff` (both revisions to GDS, the four
  configurations, the own checks and `--release` on each) has not been run
  whole, so no release commit is named. The full runs take about one hour
  for a slice and 2 h 40 min for a top, and each run's own process holds
  up to 17 GB, so at most two fit this machine at once, and two beside a
  slice ECO run at `-j 8` did not (the kernel stopped the slice ECO's run);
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

Eight lanes (`cpe_pkg::LANES` = 8) are not a supported configuration: such
a build takes the workload at 25.31 cycles a snapshot, faster than the
history rotation unit's commits, so its rotations queue up and its counters
fall behind (*Siliguri-CPE implementation plan*, section *Rate*).

## Running it

The test command, which CI runs, is

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench` and
`--only mutants` at each level, `--only coverage` on the top's bench, the
bench's `rotation_queue` and `rotation_saturated` runs (the rate once
history rotations have queued up, and with every group saturated, `make
sim-rate`) and the rotation timing harness of the AR unit (`make
sim-rotation`), the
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
