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

The design is **not signed off**. Both levels are routed and streamed to GDS,
and the RTL is frozen (see *RTL freeze* in `doc/plan.rst`, with the one change
since, to the prediction pin registers). The slice's full sign-off run passed
every check but its mutants, which pass with the current bench in a run of
their own. The top routes with no router violation and misses setup by 5.6 ps
on one endpoint, the prediction pin gate's enable. The outlines are fixed:
slice 243.32 x 163.08 um, top 572.78 x 434.43 um.

Current figures come from commit ad63e3a (RTL, bench and flow; CI passed on
commit b29d878, which builds the same layouts) and the runs in
`runs/route_3.rst` and `runs/signoff_3.rst`. Rows of the table below that
those runs did not measure keep the figures of commit 6c7a6ae.

## Targets and results

Figures come from the RTL of commit ba57e41 and the flow of commit 6c7a6ae
(runs `route_2.rst`, pass 5, and the sign-off runs in `runs/signoff_2.rst`),
unless a row says otherwise. The SRAM views are typical only, so every slack
figure is an estimate.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| core clock, base revision | 1.35 GHz (0.740 ns) | slice met (flow +15.8 ps setup, +6.0 ps hold; sign-off of the first routed pass +13.0 and +7.4 ps); top sign-off -33.6 ps setup at SS, hold met (open) | `runs/route_2.rst`, `runs/signoff_2.rst` |
| core clock after the ECO | 1.41 GHz (0.709 ns) | not run | |
| throughput | `snapshot_cycles` x `lanes` at most 128 | 32 x 4 = 128 | bench run `test=workload` |
| MGS step latency | projection at most 20, normalization at most 28 cycles | 20 and 28 cycles (RTL assertions in every bench run) | `doc/plan.rst` |
| size | about 310,000 cells, 68,000 a slice, 35,000 top | slice 120,004 synthesized (144,050 routed), top 65,008; about 545,000 in all (open) | `runs/place_2.rst` |
| SLVT share | at most 28% of cells at every level | routed: slice 24.8%, top 16.0% (`make check-vt`) | `runs/route_2.rst` |
| outlines | top about 1.3:1, slices 1.5:1 at 62% starting utilization, channels at most 12 um | top 1.32:1, slice 1.49:1 at 61.9%, channel 12 um, fixed at RTL freeze | `doc/plan.rst` |
| routing layers | slices M1-M6, top M1-M7, M8-M9 power | as required; slice clean; top: sign-off finds 8 router markers and 6 shorts at the east channel-spine junction (open) | `runs/signoff_2.rst` |
| static IR drop | at most 3% per rail (top 2%, slice 1%) | slice passed its 1% (first routed pass); top 2.14% VDD, 2.75% VSS at the tap SRAM (open) | `runs/signoff_2.rst` |
| DRC, LVS | clean | slice passed both (first routed pass); top LVS finds 6 shorts at the channel-spine junction (open) | `runs/signoff_2.rst` |
| scan | 8 chains a slice, 8 at the top | all 8 slice chains and all 40 top chains shift correctly on the routed netlists (`make scan-sim`) | |
| equivalence | last netlist equal to the RTL | both routed netlists proved (`make equiv`) | |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and
  the review table (`doc/design_review.rst`);
- a bit-exact reference model (`model/`) with its self-test, and the generated
  cases (`tests/cases/`, rebuilt by `make model`);
- the RTL of both levels at full size, frozen, which passes all twelve runs
  of the self-checking testbench (`tb/`) and the sign-off coverage check;
- the flow of both levels from synthesis to GDS, driven by make: floorplan,
  grid, scan swap and stitching, placement, clock trees, hold repair in both
  modes, routing, fillers, GDS merge, the slice's abstract for the top and
  the top's hand-off views (`make handoff`);
- the slice: routed clean with setup and hold met in the flow, and a full
  sign-off run of its first routed pass in which every check but
  `electrical`, `structure` and `record` passed or was open on `mutants`
  (the first two are mended since, see `runs/signoff_2.rst`);
- the project's own checks: scan shift simulation, four-state reset
  simulation on the RTL and on the top's netlist, SLVT share, clock tree
  record, floorplan and scan targets, and equivalence of both routed
  netlists with eqcheck.

Open (each with its figure in `signoff/pending`):
- top timing: -5.6 ps at SS on the prediction pin gate's enable behind
  `pred_ready` (sign-off), -8.2 ps in flat timing with both levels'
  extracted parasitics;
- top electrical: five `ring_in_data` ports lost their buffers in setup
  repair;
- top IR drop and DRC not measured on the current layout (its full run was
  stopped by the machine's memory limit), crossings from the ring request's
  address into the core registers (entry added, not run), and no record row
  for the top;
- size: the slice is 120,004 cells against the plan's 68,000 and the block
  about 545,000 against 310,000;
- the AR history is not rotated at a commit, and two users in rotation run
  at 34 cycles a snapshot against 32 (design review, findings 20 and 21);
- a passing full run at each level in one piece, and the 1.41 GHz ECO.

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
of one level takes about two hours. Other targets: `make sim`, `make model`,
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
