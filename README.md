# Siliguri-CPE

Siliguri-CPE is the channel prediction engine of a 64T64R massive-MIMO radio
unit, taken from RTL to layout in ASAP7. For each of 64 users it tracks a
rank-4 basis of the 64-antenna space by subspace iteration on SRS channel
estimates, re-orthonormalizes it by modified Gram-Schmidt at the end of each
epoch, projects every snapshot onto it, predicts the four coefficient
trajectories with an order-4 complex AR filter and expands the prediction back
to 64 antennas. The block is a top level `cpe_top` with four hardened antenna
slices `cpe_slice` (16 antennas each) and 57 SRAMs.

<img src="runs/cpe_top_placed.png" width="600" alt="Placed top level: four slices round the spine, SRAM row on the north edge">

The design is **not signed off**. It is placed at both levels; clock trees,
routing, GDS and the sign-off runs are the next work.

## Targets and results

Figures come from the RTL of commit 4d70105 and the flow run recorded in `runs/place_2.rst`, unless a run record says otherwise.
Slack figures are placement estimates with ideal clocks and typical-only SRAM
views, so they are estimates.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| core clock, base revision | 1.35 GHz (0.740 ns) | placed WNS: slice +22.5 ps, top +23.7 ps (ideal clocks) | `runs/place_2.rst` |
| core clock after the ECO | 1.41 GHz (0.709 ns) | not run | |
| throughput | `snapshot_cycles` x `lanes` at most 128 | 32 x 4 = 128 (`FIGURE snapshot_cycles 32`, `FIGURE lanes 4`) | bench run `test=workload` |
| MGS step latency | projection at most 20, normalization at most 28 cycles | 20 and 28 cycles at four lanes (RTL assertions in every bench run) | `doc/plan.rst`, *MGS step latencies* |
| size | about 310,000 cells, 68,000 a slice, 35,000 top | slice 120,004 cells at four lanes, top 65,008; about 545,000 in all (open) | `runs/place_2.rst` |
| SLVT share | at most 28% of cells at every level | after placement: slice 17.8%, top 9.2% | `runs/place_2.rst` |
| outlines | top about 1.3:1, slices 1.5:1 at 62% starting utilization, channels at most 12 um | top 572.78 x 434.43 um (1.32:1); slice 243.32 x 163.08 um (1.49:1) at 61.9%; channel 12 um | `runs/place_2.rst` |
| setup, hold, OCV at SS and FF, both modes | no violation | not run (needs the clock tree and routing) | |
| routing layers | slices M1-M6, top M1-M7, M8-M9 power | set in the flow; not routed yet | |
| static IR drop | at most 3% per rail (top 2%, slice 1%) | not run | |
| DRC, LVS | clean | not run | |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and
  the review table (`doc/design_review.rst`);
- a bit-exact reference model (`model/`) with its self-test, and ten generated
  cases (`tests/cases/`, rebuilt by `make model`);
- the RTL of both levels at full size, which passes all twelve runs of the
  self-checking testbench (`tb/`) against the model, and the mutants check at
  the top;
- synthesis, floorplan, power grid, scan swap and stitching, and placement of
  both levels at full size, driven by make.

Open (each with its figure in `signoff/pending`):
- size: the slice is 120,004 cells at four lanes against the plan's 68,000 and
  a sign-off capacity of about 110,000 cells a level, and the block about
  545,000 against 310,000;
- mutants: at the slice the bench catches 25 of 30 mutants over all modules
  (26 needed); the top passes with 26 of 30 (`runs/signoff_1.rst`);
- the AR history is not rotated into the new basis at a commit, and two users
  in rotation run at 34 cycles a snapshot against 32 (design review, findings
  20 and 21);
- clock trees, hold repair, routing, GDS, the hand-off views, equivalence,
  the full sign-off runs, the scan shift simulation and flat timing, and the
  1.41 GHz ECO: none of these has been run yet.

Eight lanes remain buildable (`cpe_pkg::LANES`), at 16 cycles a snapshot and
about 168,000 cells a slice.

## Running it

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench` at each level, the flow at full
size through placement at each level, `signoff run --early` on each placed
design, and the floorplan and scan target check. Other targets: `make sim`
(all bench runs in the simulator), `make model` (regenerates the cases),
`make model-test`, `make synth`, `make place-cpe_slice`, `make place-cpe_top`.

The project needs the `signoff` command (the sign-off), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Yosys and Python 3.
The synthesis, place-and-route, simulation and equivalence tools, their
versions and which step each runs are in [tools/README.rst](tools/README.rst);
nothing outside `tools/` names them.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run; CI starts from an empty `build/`.
