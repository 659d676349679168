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
slice's layouts are unchanged (`runs/signoff_8.rst`). On that layout all
four sign-off configurations end in `SIGNOFF PASS`: the 1.35 GHz base
revision at both levels (`runs/signoff_8.rst`) and the 1.41 GHz ECO
revision at both levels (`runs/signoff_9.rst`). Flat timing of the four
slices in the top is **open**: no timer on this machine reads the whole
design flat correctly. OpenROAD's, which sign-off uses, reads the port
budgets as sign-off does but drops part of the wire of every net that
crosses a slice's edge, and so misses hold at FF by 3.7 ps on a
slice-to-top path whose top wire it leaves out. The layout tool's timer
reads those nets whole but reads the prediction outputs' budgets about 47
ps more strictly than sign-off, and so misses `pred_data[4]` by 11.2 ps
(base) and 19.6 ps (ECO). Each path passes in the timer that reads it
whole (see *Open*).
The RTL carries the AR history rotation (design review, finding 21), and the
netlists are frozen for the ECO at 6832b1b (see *RTL freeze* in
`doc/plan.rst`). The outlines are fixed: slice 243.32 x 163.08 um, top
572.78 x 434.43 um.

The figures below come from the sign-off runs and the project's own checks
of commits 6832b1b and 9bf6db1 for the base revision (`runs/signoff_8.rst`)
and of commit d9f6ec9 for the ECO revision (`runs/signoff_9.rst`), on one
set of layouts (the same DEF hashes), with rows in `runs/signoff.csv`,
where the table does not name another record. Those three commits differ
from each other in documents only. The later commits change documents, the
comments of the top ECO's scripts (a rebuild from them repeats the same
layouts) and the flat-timing check, which `runs/signoff_9.rst` ran from
them on the parasitics of those sign-off runs. The
SRAM views are typical only, so every slack and power figure is an
estimate. `doc/integration.rst` describes how the block is placed in an SoC
and which views go with which revision.

## Targets and results

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| core clock, base revision | 1.35 GHz (0.740 ns) | slice `SIGNOFF PASS` (6832b1b): +19.8 ps setup at SS, +6.0 ps hold at FF; top `SIGNOFF PASS` (9bf6db1): +7.6 ps setup at SS, +8.5 ps hold at FF; flat timing of the four slices in the top **open** (two timers, each misreading one kind of path; see *Open*) | `runs/signoff_8.rst`, `runs/signoff_9.rst` |
| core clock after the ECO | 1.41 GHz (0.709 ns) | slice `SIGNOFF PASS` (d9f6ec9): +8.5 ps setup at SS, +5.4 ps hold at FF; top `SIGNOFF PASS` (d9f6ec9): +0.3 ps setup at SS, +5.1 ps hold at FF; flat timing **open** as for the base. The rounds touch 882 slice instances (0.59%) and 1,372 top instances (1.17%) | `runs/signoff_9.rst`, `runs/eco_1.rst` to `runs/eco_3.rst` |
| throughput | `snapshot_cycles` x `lanes` at most 128 | 32 x 4 = 128 | bench run `test=workload` |
| MGS step latency | projection at most 20, normalization at most 28 cycles | 20 and 28 cycles (RTL assertions in every bench run) | `doc/plan.rst` |
| size | about 310,000 cells, 68,000 a slice, 35,000 top (the estimate) | planned size corrected to the measured one: slice 120,004 synthesized (144,050 routed), top 78,141 (101,279) with the history rotation and the reset repairs, 558,157 synthesized in all; cells and area by unit in *Size*, whose top table predates the rotation | `doc/plan.rst`, `runs/signoff_8.rst` |
| SLVT share | at most 28% of cells at every level | base: slice 24.8%, top 11.3%; ECO: slice 25.0%, top 12.1% (`make check-vt`) | `runs/signoff_8.rst` |
| outlines | top about 1.3:1, slices 1.5:1 at 62% starting utilization, channels at most 12 um | top 1.32:1, slice 1.49:1 at 61.9%, channel 12 um, fixed at RTL freeze | `doc/plan.rst` |
| routing layers | slices M1-M6, top M1-M7, M8-M9 power | as required; all four configurations pass sign-off's routing check | `runs/signoff_8.rst`, `runs/signoff_9.rst` |
| static IR drop | at most 3% per rail (top 2.5%, slice 0.5%) | base: slice 0.32%, top 1.65% worst (11.5 mV) at 591.5 mW with each slice's 122.2 mW; ECO: slice 0.34%, top 1.70% (11.9 mV) at 611.9 mW with each slice's 126.5 mW | `runs/signoff_8.rst`, `runs/signoff_9.rst` |
| DRC, LVS | clean | both pass in all four configurations (slice DRC on 85 of 425 windows, top on 511 of 2,552) | `runs/signoff_8.rst`, `runs/signoff_9.rst` |
| scan | 8 chains a slice, 8 at the top | all 8 slice chains and all 40 top chains shift correctly on the routed netlists of both revisions; the flops with an asynchronous clear (reset synchronizers, `srs_ready`, `pred_valid`) are off the chains | `make scan-sim`, `runs/signoff_8.rst` |
| equivalence | last netlist equal to the RTL | the four routed netlists proved by `make equiv equiv-cpe_slice_eco equiv-cpe_top_eco`, and by sign-off's `equiv` in all four runs | `runs/signoff_8.rst`, `runs/signoff_9.rst` |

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
- the sign-off of both revisions on the repaired RTL: `SIGNOFF PASS` of
  `cpe_slice` (6832b1b) and `cpe_top` (9bf6db1) (`runs/signoff_8.rst`), and
  of `cpe_slice_eco` and `cpe_top_eco` (d9f6ec9, `runs/signoff_9.rst`);
- the project's own checks on the layouts of both revisions: scan shift
  simulation, four-state reset simulation on the RTL and on the top's
  netlists, SLVT share, floorplan and scan targets, the ECO count (0.59% of
  the slice's instances, 1.17% of the top's) and the macro comparison,
  equivalence of the four routed netlists (`runs/signoff_8.rst`); the clock
  tree record of all four levels (`runs/signoff_9.rst`); flat timing is
  open (below);
- the hand-off views of both revisions (`make handoff`, built from the
  layouts of `runs/signoff_9.rst`) and the integration notes' figures from
  those layouts.

Open (each with its figure in `signoff/pending` where sign-off has a check for it):
- flat timing, which now runs in OpenROAD's timer: it reads the port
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
  that the plan now gives, and 32 cycles a snapshot is a measured rate whose
  worst case is about 33.5 (*implementation plan*, section *Rate*);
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
