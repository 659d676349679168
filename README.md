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
made. The history rotation unit now keeps pace with eight-snapshot epochs:
commits that queue up start at most 241 cycles apart, so a queue left by
shorter epochs drains and the block returns to 32 cycles a snapshot (the
bench's `rotation_queue` run and the AR unit's rotation timing harness,
both in CI). The top was laid out again from that RTL at commit 3a73e4e,
with the prediction pin gate's clock delayed further and wider setup
margins in the top's repairs, and the 1.41 GHz ECO rounds were run again on
it. The slice's layouts are unchanged (`runs/signoff_10.rst`).
Both slice configurations end in `SIGNOFF PASS` on this RTL (commit
837fc4f). The new top is **not signed off** in either revision. Its base
run passes every timing check (setup +16.8 ps at SS, hold +7.1 ps at FF),
and the ECO revision's slack check passes (+8.5 ps setup at SS, +5.0 ps hold
at FF), but the extra clock delay that closes `pred_ready` into the
prediction pin gate also moves the prediction pin registers about 60 ps
behind the tree's mean at SS, where sign-off's clock check allows 5% of the
period (37 ps): the top's base run fails that check with 62.2 ps at SS.
The ECO revision's full run has not been made (see *Open*).
Flat timing of the four slices in the top is **open**: no timer on this
machine reads the whole design flat correctly (`runs/signoff_9.rst`), and
it has not been run on the new top layout.
The RTL carries the AR history rotation (design review, finding 21), and the
netlists are frozen for the ECO as the flow of 3a73e4e builds them (see
*RTL freeze* in `doc/plan.rst`). The outlines are fixed: slice 243.32 x
163.08 um, top 572.78 x 434.43 um.

The figures below come from the sign-off runs and the project's own checks
of commit 837fc4f on the layouts of `runs/signoff_10.rst` (the top's of
commit 3a73e4e), with rows in `runs/signoff.csv`, where the table does not
name another record. Later commits change documents and the pictures only.
The `cpe_top_eco` rows of `runs/signoff.csv` are still those of
`runs/signoff_9.rst`. The
SRAM views are typical only, so every slack and power figure is an
estimate. `doc/integration.rst` describes how the block is placed in an SoC
and which views go with which revision.

## Targets and results

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| core clock, base revision | 1.35 GHz (0.740 ns) | slice `SIGNOFF PASS` (837fc4f): +19.8 ps setup at SS, +6.0 ps hold at FF; top not signed off: its run (837fc4f) passes setup at +16.8 ps at SS and hold at +7.1 ps at FF but fails the clock check's port skew (62.2 ps against 37 ps, see *Open*); flat timing of the four slices in the top **open** (not run on the new top; see *Open*) | `runs/signoff_10.rst` |
| core clock after the ECO | 1.41 GHz (0.709 ns) | slice `SIGNOFF PASS` (837fc4f): +8.5 ps setup at SS, +5.4 ps hold at FF; top not signed off: sign-off's slack check alone (837fc4f) passes at +8.5 ps setup at SS and +5.0 ps hold at FF, with the clock check's port skew open (see *Open*); flat timing **open** as for the base. The rounds touch 882 slice instances (0.59%) and 1,466 top instances (1.22%) | `runs/signoff_10.rst`, `runs/eco_1.rst` to `runs/eco_3.rst` |
| throughput | `snapshot_cycles` x `lanes` at most 128 | 32 x 4 = 128, and 32 cycles a snapshot once shorter epochs have queued up history rotations, from the third round of eight-snapshot epochs on | bench runs `test=workload`, `test=rotation_queue` (`make sim-rate`) |
| MGS step latency | projection at most 20, normalization at most 28 cycles | 20 and 28 cycles (RTL assertions in every bench run) | `doc/plan.rst` |
| size | about 310,000 cells, 68,000 a slice, 35,000 top (the estimate) | planned size corrected to the measured one: slice 120,004 synthesized (144,050 routed), top 78,360 (104,636) with the history rotation, its pace and the reset repairs, 558,376 synthesized in all; cells and area by unit in *Size*, whose top table predates the rotation | `doc/plan.rst`, `runs/signoff_10.rst` |
| SLVT share | at most 28% of cells at every level | base: slice 24.8%, top 11.3%; ECO: slice 25.0%, top 11.8% (`make check-vt`) | `runs/signoff_10.rst` |
| outlines | top about 1.3:1, slices 1.5:1 at 62% starting utilization, channels at most 12 um | top 1.32:1, slice 1.49:1 at 61.9%, channel 12 um, fixed at RTL freeze | `doc/plan.rst` |
| routing layers | slices M1-M6, top M1-M7, M8-M9 power | as required; both slice configurations and the base top pass sign-off's routing check | `runs/signoff_10.rst` |
| static IR drop | at most 3% per rail (top 2.5%, slice 0.5%) | base: slice 0.32%, top 1.65% worst (11.5 mV) at 592.4 mW with each slice's 122.2 mW; ECO: slice 0.34% at each slice's 126.4 mW, top not run | `runs/signoff_10.rst` |
| DRC, LVS | clean | both pass in both slice configurations (DRC on 85 of 425 windows) and in the base top's run (DRC on 511 of 2,552 windows, LVS); the ECO top's run has not been made | `runs/signoff_10.rst` |
| scan | 8 chains a slice, 8 at the top | all 8 slice chains and all 40 top chains shift correctly on the routed netlists of both revisions; the flops with an asynchronous clear (reset synchronizers, `srs_ready`, `pred_valid`) are off the chains | `make scan-sim`, `runs/signoff_10.rst` |
| equivalence | last netlist equal to the RTL | the four routed netlists proved by `make equiv equiv-cpe_slice_eco equiv-cpe_top_eco`, and by sign-off's `equiv` in the three runs made (`cpe_slice`, `cpe_slice_eco`, `cpe_top`) | `runs/signoff_10.rst` |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`);
- a bit-exact reference model (`model/`) with its self-test, and the generated
  cases (`tests/cases/`, rebuilt by `make model`);
- the RTL of both levels at full size, which passes all runs of the
  self-checking testbench (`tb/`) and the sign-off coverage check, with a test for each of the three
  reset faults at the ports and one for the rate after queued history
  rotations (`rotation_queue`), each of which fails on the RTL before its
  repair;
- the rate: 32 cycles a snapshot in the workload and, once shorter epochs
  have queued up rotations, from the third round of eight-snapshot epochs
  on (`make sim-rate`); the rotation timing harness of the AR unit (`make
  sim-rotation`) puts commits of eight groups at most 241 cycles apart at
  every phase of the AR jobs, against the 256 of an epoch, and gives the
  bounds of *Rate* in `doc/plan.rst`;
- the flow of both levels from synthesis to GDS, driven by make: floorplan,
  grid, scan swap and stitching, placement, clock trees, hold repair in both
  modes, routing, fillers, GDS merge, the slice's abstract for the top, the
  ECO rounds of the 1.41 GHz revision at both levels, and the hand-off views
  of both revisions (`make handoff`);
- the top's grid, designed from the 1.41 GHz current budget (*Power and IR
  drop* in `doc/plan.rst`), and its bump array (`make bumps`);
- the size: the planned size is corrected to the measured one, with cells
  and area by unit for both levels (*Size* in `doc/plan.rst`);
- the sign-off of the slice in both revisions on this RTL: `SIGNOFF PASS`
  of `cpe_slice` and `cpe_slice_eco` from commit 837fc4f
  (`runs/signoff_10.rst`);
- the project's own checks on the layouts of both revisions
  (`runs/signoff_10.rst`): scan shift simulation, four-state reset
  simulation on the RTL and on the top's netlists, SLVT share, floorplan and
  scan targets, the ECO count (0.59% of the slice's instances, 1.22% of the
  top's) and the macro comparison, equivalence of the four routed netlists,
  the hand-off views (`make handoff`), and the clock tree record of the
  slice in both revisions and of the base top; flat timing is open (below).

Open (each with its figure in `signoff/pending` where sign-off has a check for it):
- the top's sign-off on the layout of 3a73e4e. The prediction pin gate
  (`u_pred_out.u_pin_gate`) takes `pred_ready` as its enable and is clocked
  early in the tree; at 0.709 ns that enable missed by 10.7 ps with one
  buffer ahead of the gate's clock, and the ECO may not move the tree. Two
  buffers (about 30 ps more) close the enable in both revisions, but move
  the gate's 269 pin registers with it, to about +60 ps from the `clk` mean
  at SS (`make check-clock`), against sign-off's port skew limit of 5% of
  the period. The next layout must delay the gate's clock without its
  registers (a faster tree behind the gate, or the gate placed deeper in the
  tree), then run both top configurations in full (`runs/signoff_10.rst`);
- flat timing, which has not been run on the top laid out at 3a73e4e. On
  the layouts before (`runs/signoff_9.rst`) it ran in OpenROAD's timer: it
  reads the port
  budgets as sign-off does, and setup passes (base +7.6 ps, ECO +0.3 ps at
  SS), but it annotates a net that crosses a slice's edge from one level's
  SPEF only. A slice's output net so loses its top wire (11.5 fF read as 0.6
  fF on `u_slice1/part_exp[5]` to `part_exp_q[13]`), and hold misses at FF
  by 3.7 ps in the base and 3.6 ps in the ECO revision. The layout tool's
  timer reads those nets whole (hold +6.0 and +5.1 ps at FF), but takes an
  output budget's reference pin at its early arrival with a common-path
  credit, where sign-off's timer takes its late arrival, and reads
  `pred_data[4]` at
  -11.2 ps (base) and -19.6 ps (ECO), 46.6 and 47.5 ps worse than sign-off.
  The flow's reports and ECO rounds keep that stricter reading, and an SoC
  timer that reads reference pins that way would see these misses. The
  register of `pred_data[4]` stands 195 um inside the east edge, and four
  trials of moving far registers made timing worse. A SPEF of the whole
  design, stitched at the slice pins, would let one timer read both right
  (`runs/signoff_8.rst`, `runs/signoff_9.rst`, `tools/README.rst`);
- the bench reads the counters 1,000 cycles after the last prediction,
  which the settle bound in the interface covers only while at most one
  epoch is uncounted; the runs pass on the ring reads' own delay. The
  model's self-test still checks the rotation bound without the basis term
  that the plan now gives (*implementation plan*, section *History
  rotation*);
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
bench's `rotation_queue` run (the rate once history rotations have queued
up, `make sim-rate`) and the rotation timing harness of the AR unit (`make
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
