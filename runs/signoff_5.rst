Fifth sign-off: both levels under the new IR split, the top with its new grid
=============================================================================

The lock moved the rail budget to 2.5% for the top and 0.5% for each slice
and added a goal on each level's die area at its fixed outline. The top got
the grid of ``grid_1.rst``. Both runs were made from a checkout of the
commit named, with the locked limits beside it, so ``lock`` was compared.
The SRAM views are typical only, so every slack and power figure is an
estimate.

Slice
-----

Commit 03fec9a (layout unchanged since 6c7a6ae), ``signoff run
signoff/cpe_slice.toml -j 4``, 74 minutes::

    SIGNOFF PASS cpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

====================  ========  =================================================
Check                 Verdict   Figure
====================  ========  =================================================
lock                  PASS      both locked limits files equal and included
goals                 PASS      die area 39,681 um2 (at most 39,700)
slack                 PASS      setup +19.8 ps at SS, hold +6.0 ps at FF, both modes
ir                    PASS      0.32% on VDD and VSS against 0.5%, supplies ideal on the 37 M6 pin shapes of each
power                 PASS      122.2 mW at the workload
mutants               PASS      27 of 30 caught (90%, at least 85), 14 of 20 control mutants (70%, at least 70)
drc, lvs              PASS      drc on 85 of 425 windows; 81,806 markers in 11 rules that stock blocks break too
others                PASS      size, design, structure, grid, bench, placement, crossings, equiv, rtl, electrical, parasitics, corners, coverage, macros, routing, exceptions, clocks, constrained, sdc, gatesim, record
====================  ========  =================================================

Its power by group at the workload, in mW: clock network 8.33, registers
14.67, combinational 32.91, SRAM 66.27 (the macros' placeholder Liberty
with the specification's 20.8 mW added), leakage 2.08 of the total
(internal 73.95, switching 25.36). 23,664 of its 25,042 registers (94.5%)
sit behind a clock gate (``make check-clock``).

Top
---

Commit 7b3fa12 (the grid of d3ad166), ``signoff run signoff/cpe_top.toml
-j 5 --record``, 2 h 9 min, on a machine that also ran a CI clone and
layout trials::

    SIGNOFF PASS cpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================  ========  =================================================
Check                 Verdict   Figure
====================  ========  =================================================
lock                  PASS      both locked limits files equal and included
goals                 PASS      die area 248,830 um2 (at most 248,900); 128 lane-cycles a snapshot
slack                 PASS      setup +12.5 ps at SS (``pred_ready`` to the pin gate's enable), hold +7.1 ps at FF (``u_pred_out.pred_data[189]`` to ``pred_data[69]``), both modes
clocks                PASS      port registers within 22.0 ps of the mean at SS (at most 37), ``u_pred_out.pred_data[30]`` the latest; clock slew 28.7 ps
ir                    PASS      1.65% on VDD and 1.62% on VSS against 2.5%, at the slices' centre lines, each slice drawing its run's 122.2 mW
power                 PASS      580.5 mW at the workload
levels                PASS      the slice's report says PASS
mutants               PASS      26 of 30 caught (86.7%, at least 85), 18 of 20 control mutants (90%)
drc, lvs              PASS      drc on 511 of 2,552 windows, 258 rules; 794,794 markers in 17 rules that stock blocks break too
others                PASS      size, design, structure, bench, coverage, equiv, rtl, gatesim, placement, grid, routing, parasitics, electrical, corners, crossings, exceptions, constrained, sdc, macros
====================  ========  =================================================

Its power by group at the workload, in mW: the four slices and the SRAMs
551.64 (488.7 of it the slices' own runs), clock network 11.62, registers
12.95, combinational 4.25, leakage 1.53 of the total. 12,732 of the top's
18,760 registers (67.9%) sit behind a clock gate. At 1.41 GHz the grid was
judged with each slice at 127.6 mW (``grid_1.rst``): 1.72% and 1.69%.

Own checks
----------

On the same layouts, from the same checkout (``make check-vt check-clock
check-floorplan scan-sim sim-xprop sim-xprop-netlist flat-timing``, flat
timing on the parasitics of these two runs)::

    threshold voltage   slice 24.8% SLVT, top 23.1% (at most 28%)
    clock record        slice and top, SS and FF: 0 misses
    floorplan and scan  both levels, floorplan and placed: 0 misses
    scan shift          slice 8 chains, top 40 chains: SCAN PASS
    four-state reset    RTL and top netlist: BENCH PASS
    flat timing         func  SS  setup -5.7 ps   hold +19.1 ps   MISS
                        shift SS  setup +144.3 ps hold +19.1 ps
                        func  FF  setup +88.7 ps  hold  +6.0 ps
                        shift FF  setup +430.7 ps hold  +6.0 ps

Flat timing misses by 5.7 ps on three prediction outputs, where the layout
before the grid change met by 11.5 ps. The worst path::

    591.2  clock at u_pred_out.pred_data[138] (behind the pin gate and its clock buffer)
     48.7  clock to output
     61.3  INVx2, two hold buffers (BUFx2), 27.3 and 28.0
     50.0  output buffer and wire
    490.0  reference clock at a slice register nearest the mean of all sinks
   -481.0  output external delay (65% of 740 ps)
     -5.7  slack

The flat run takes the output budget's reference from the mean clock arrival
of every sink, the slices' registers included, which is about 50 ps earlier
than the top's own mean (0.536 ns) that sign-off and the hand-off views use;
sign-off reads at least 20 ps of slack on these outputs. The miss is listed
in ``signoff/pending``. Its fix (a shorter output path or an earlier pin
register clock) changes the layout, so it waits for the next top run.

CI
--

A clean clone of commit e37ef30 (the same flow, RTL and bench as 7b3fa12)
ran ``.ci/run`` with an empty HOME beside this top run. Every step passed
until the last, ``signoff-routed-cpe_top``, whose sign-off process the kernel
ended for lack of memory (13.6 GB resident, 47 GB in all with the top's full
run). The clone's routed DEFs and netlists are byte-identical to the ones
signed off here, where the same checks passed.
