Fourth sign-off runs: both levels in full
==========================================

Both levels ran ``signoff run`` in full with ``--record``, at ``-j 3`` each.
The top started an hour after the slice and read the slice's report once the
slice's run had ended; a CI check of commit 1cebb75 ran beside the top's
last 85 minutes. The slice's layout is
the one of commit 6c7a6ae, which the flow still builds byte for byte; the
top's is run 9a of ``route_4.rst``, which the flow of commit 7e8a75b builds
(a build from synthesis at commit 3c9e2d1 gave the same final DEF). The top
ran from a second checkout of commit 7e8a75b, so its ``lock`` check had no
lock to compare and reads N/A; CI compares it. SRAM views are typical only,
so every slack is an estimate.

Slice
-----

The run took about 2 h 17 min and passed in one piece::

    SIGNOFF PASS cpe_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

====================  ========  =================================================
Check                 Verdict   Figure
====================  ========  =================================================
slack                 PASS      setup +19.8 ps, hold +6.0 ps
mutants               PASS      27 of 30 caught (90%, at least 85), 14 of 20 control mutants (70%, at least 70)
ir                    PASS      0.32% on VDD and VSS against 1%, supplies ideal on the 37 M6 pin shapes of each
drc, lvs              PASS      drc on 85 of 425 windows; 81,806 markers in 11 rules that stock blocks break too
power                 PASS      122.2 mW at the workload
record                N/A       15 figures written to ``runs/signoff.csv``
====================  ========  =================================================

Top
---

The run took 3 h 11 min, most of it in drc (511 of the die's 2,552 windows).
Its last line read::

    SIGNOFF FAIL cpe_top (not signed off): 22 passed; failed: crossings, drc,
    slack, electrical, levels, record; open: ir; not applicable: lock, frozen,
    antenna, rebuilt, faults

Each of the six failures is a row of ``signoff/pending`` under which nothing
failed any more (slack, electrical, crossings, drc, levels and record): the
rows are gone, so the same run against the current list is open on ``ir``
alone. The table gives the result of each check's own items, the stale rows
aside.

====================  ========  =================================================
Check                 Verdict   Figure
====================  ========  =================================================
slack                 PASS      setup +17.2 ps at SS (``u_reduce.total_i[41]`` to ``coef_data_q[41]``), hold +2.7 ps at FF (``u_ar.history_wdata[54]`` into a history SRAM); the pin gate's enable +31.7 ps, the prediction outputs +73.6 ps
electrical            PASS      every port meets a buffer; slew, capacitance and fanout pass
crossings             PASS      with the entry for the ring request's address and write flag
clocks                PASS      port registers within 30.8 ps of the mean at SS (at most 37), ``u_pred_out.pred_valid`` the latest; clock slew 33.7 ps at TT
ir                    OPEN      8.91% on VDD and 10.34% on VSS against 2% (below)
drc                   PASS      511 of 2,552 windows, 258 rules; 521,838 markers in 17 rules that stock blocks break too
lvs                   PASS
levels                PASS      the slice's report says PASS
power                 PASS      579.5 mW at the workload, each slice with its own run's 122.2 mW
mutants               PASS      26 of 30 caught (86.7%, at least 85), 18 of 20 control mutants (90%)
record                N/A       17 figures written to ``runs/signoff.csv``
others                PASS      size, structure, design, equiv, coverage, bench, rtl, gatesim, placement, parasitics, corners, grid, exceptions, constrained, sdc, macros, routing, goals
====================  ========  =================================================

IR drop
-------

This is the first finished top run in which each slice counts with its own
run's power: 122.2 mW a slice, 580 mW in all (the interrupted run of commit
ad63e3a's layout had read 9.02% on VDD with the same load before it
stopped). The worst nodes are the slices' M6 supply pins: the run's current
map (``ir/VDD.current.csv``) shows each slice's current entering its pins
near their middle, 3 to 4 mA a pin on the M6 segments at the slice's centre
line. The top's own cells read up to 5.8% on VDD (a clock buffer at
(124.5, 171.5) um, in the channel between the slice rows) and 6.6% on VSS,
and the largest currents, about 42 mA a node, run in the M8 stripes next to
the bumps. So the top's mesh (M7 straps of 0.544 um at 10.8 um, M8 and M9
of 1.6 um at 21.6 um) and its 43.2 um bump array do not carry the slices'
current within the top's 2%; that the slices' current enters in the middle
of each pin, and not along it, adds to the figure at the pins. This is open.

Own checks
----------

On the same layouts (``make check-vt check-clock scan-sim sim-xprop-netlist
flat-timing``, flat timing on the parasitics of these two runs)::

    threshold voltage   slice 24.8% SLVT of 144,050 cells, top 21.7% of 85,850 (at most 28%)
    clock record        slice and top, SS and FF: 0 misses
    scan shift          slice 8 chains, top 40 chains traced and shifted: SCAN PASS
    four-state reset    top netlist: BENCH PASS
    flat timing         func  SS  setup +11.5 ps   hold +19.1 ps
                        shift SS  setup +146.8 ps  hold +19.1 ps
                        func  FF  setup +92.8 ps   hold  +3.3 ps
                        shift FF  setup +435.7 ps  hold  +3.3 ps

Flat timing now meets in both modes at both corners; the worst hold across a
slice boundary is +21.8 ps (``u_slice2/part_exp[2]`` to ``part_exp_q[18]``
at FF).
