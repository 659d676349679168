Eighth sign-off: resets at the ports, laid out for both revisions
=================================================================

Three faults showed at the ports of ``cpe_top`` against *Siliguri-CPE
interface*, section *Clocks and resets*. Their repair changes the top's RTL,
so the base revision was laid out again from its flow and the 1.41 GHz ECO
rounds were run again on that layout. The slice is unchanged.

Faults and repairs
------------------

=======================================  ============================================  ==============================================
Fault                                    Cause                                         Repair (commits 3ef0f48 and 0c4e7cc)
=======================================  ============================================  ==============================================
``srs_ready`` and ``pred_valid`` stay    both are registers that the synchronized      both registers take an asynchronous clear from
high until the first ``clk`` edge        reset clears synchronously, so a beat         the core reset's synchronizer and fall with
after ``rst_n`` falls                    transfers on each port at that edge           ``rst_n``
``taps_defaulted`` lost when both        the ring node looked for a rising edge of     the sequencer holds ``defaults_pending`` from
resets are applied and ``ring_rst_n``    the synchronized ``core_ready`` after its     the end of each sweep until the ring node
is released last, or set by timing       own reset, which preset the edge detector     acknowledges it through the crossing; only both
when a ring reset meets a sweep's end                                                  resets together clear the bit
a core reset during a ring access can    the response type was taken at the end of     the ring node takes the core reset through its
still answer it OK                       ``SETTLE`` from ``core_ready`` through two    own synchronizer on ``ring_clk``; the header is
                                         ``ring_clk`` flops, and a header waiting in   queued only when it is presented at once, and
                                         the output queue was never revised            it is an error if that reset was asserted at any
                                                                                       time from the request to that edge
=======================================  ============================================  ==============================================

The first repair of the second fault (3ef0f48) still let a ring reset clear
the bit, so a ring reset that began 12 to 60 ns after ``srs_ready`` rose
read 0 while one 3 ns after read 1. The bench's new trials in the
``ring_reset`` run showed it, and 0c4e7cc keeps the bit through either reset
alone.

The bench (commit 6832b1b) has a test for each fault, written from the
interface. Each fails on the RTL before the repairs (aa6e5b9) and passes
after them, in the simulator and in Verilator:

- ``core_reset``: ``rst_n`` falls 100 ps after a ``clk`` edge with a
  prediction beat valid (``pred_ready`` high, then low) and an SRS beat ready
  inside a snapshot; both ports must be low 50 ps later and at the next edge,
  and no beat may transfer there. On aa6e5b9: ``50 ps after rst_n fell
  (pred_ready 1): srs_ready 1 pred_valid 1, expected both 0``. The port
  monitor now also judges the first edge in reset in every run.
- ``both_resets``: both resets at their minimum lengths, ``ring_rst_n``
  released 300 cycles after ``rst_n``, then ``STATUS`` must read
  ``0x00000003``. ``ring_reset``: eight trials, each a core reset and then a
  ring reset at -56 to +80 cycles from the sweep's end, before, across and
  after the rise of ``srs_ready``; ``taps_defaulted`` must read 1 each time.
  On aa6e5b9: ``STATUS reads 00000001 after the initialization sweep,
  expected core_ready and taps_defaulted``.
- ``both_resets``: a core reset alone during a ``CONFIG`` write and read,
  asserted every 2.5 ns from the request's header to past the presentation
  of the response header, with ``ring_out_ready`` high and again with it held
  low. An assertion before the presentation must give an error with data
  zero, one after it the OK answer. On aa6e5b9: ``CONFIG write answered OK,
  although the core reset was asserted at 113868.184 ns, 8.750 ns before its
  response header 80210002 was presented``. The test replaces the loop that
  accepted an OK or an error.

All twelve runs pass on the repaired RTL. The bench's simulated time fell
by 6.4 us (the new access sweep replaces a longer loop of read trials).

Layout
------

``make -j 2 flow cpe_slice_eco-views cpe_top_eco-views`` at commit 6832b1b.
The slice's layouts repeat those of *Seventh sign-off* exactly, and the top
is new:

==================  ====================  ========================================
Level               ``final.def``         Note
==================  ====================  ========================================
``cpe_slice``       ``0415d4b52e5e36b2``  as before
``cpe_slice_eco``   ``9599b411362b67ab``  as before
``cpe_top``         ``2897794a4874ec8f``  101,279 standard cells, 11.3% SLVT
``cpe_top_eco``     ``64566e023ea2305d``  1,372 instances touched (1.17%), 12.1% SLVT
==================  ====================  ========================================

Our own extraction after detailed routing read the top at -8.6 ps, on one
path alone: ``pred_data[4]``, whose pin register global placement had left
195 um inside the east edge, between its input logic and the pin. The next
path read -1.0 ps. Sign-off's timer passes that output (below). Four
trials that moved far prediction registers to the edge were all worse, and
none was kept:

==================================================  ===========  ===========
Trial (top, detailed route, our extraction)         WNS (ps)     TNS (ps)
==================================================  ===========  ===========
flow as committed                                   -8.6         -9.6
83 SRS and prediction registers further than 60 um  -24.1        -2,476.7
from their pins moved to them before legalization
21 registers further than 100 um inside the edge    -34.5        -4,077.8
moved in x only
2 registers further than 150 um inside the edge     -23.8        -1,913.5
moved in x only
``pred_data[4]`` moved after the tree and clocked   -58.2        -149.1
from a leaf at the edge
==================================================  ===========  ===========

Moved before the placement repairs, even two registers changed what the
repairs and the tree did, and the AR unit's multiplier paths lost 20 to 40
ps. Moved after the tree, the register left its output buffers where the
repairs had put them, so the path ran back west and east again.

The ECO rounds are the same scripts as on the earlier base, and every one of
them still changes cells, so none is left unused. On our extraction at 0.709
ns they end at -20.6 ps, again on ``pred_data[4]``, and at +5.3 ps hold at
FF.

Sign-off runs
-------------

Runs went at most two at a time on 15 cores and 47 GB, with the slice ECO's
run at the higher OOM score. Each sign-off run's own process held 13 to 15
GB. The kernel stopped the slice ECO's run four times: beside the slice's
run and two layout trials, beside the slice's run and two timing trials,
beside the top's run and our own scan and four-state simulations, and beside
the top's run alone during its routing check. Next time the slice ECO's run
should go alone, before or after the top's.

``cpe_slice``: ``signoff run signoff/cpe_slice.toml -j 6 --record`` from
commit 6832b1b, 59 minutes::

    SIGNOFF PASS cpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +19.8 ps at SS, hold +6.0 ps at FF, 122.2 mW, the figures of the
earlier runs of this layout. The bench with the new tests passed on the RTL
and on the netlists there.

``cpe_slice_eco``: ``signoff run signoff/cpe_slice_eco.toml --record`` did
not finish. Its fourth start (``-j 4``, from 9bf6db1, beside the top's run)
passed 25 checks in 70 minutes (lock, size, design, structure, placement,
grid, crossings, frozen, equiv, coverage, lvs, bench, electrical,
parasitics, slack at +8.5 ps setup and +5.4 ps hold, corners, rtl, macros,
power, exceptions, clocks, constrained, sdc and ir) before the kernel
stopped it for memory, while the top's routing check ran. Gatesim,
mutants, drc, routing and goals were not reached. Its layout is that of
*Seventh sign-off*, whose full run of it passed.

``cpe_top``: ``signoff run signoff/cpe_top.toml -j 8 --record`` from commit
9bf6db1, started once the slice's run had passed and with its report, 2 h
41 min::

    SIGNOFF PASS cpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================  ========  =================================================
Check                 Verdict   Figure
====================  ========  =================================================
slack                 PASS      setup +7.6 ps at SS (an AR multiplier), hold +8.5 ps at FF;
                                ``pred_data[4]`` +35.4 ps; recovery of the new
                                asynchronous clears +368.6 ps
ir                    PASS      1.65% VDD (11.5 mV) and 1.63% VSS against 2.5%
power                 PASS      591.5 mW at the workload, each slice at its run's 122.2 mW
levels                PASS      the slice's report of the same GDS and RTL says PASS
coverage              PASS      99.3% of lines, 98.1% of branches
mutants               PASS      27 of 30 (90%), 18 of 20 control (90%), the survivors of
                                *Seventh sign-off*
drc, lvs              PASS      drc on 511 of 2,552 windows, 814,017 markers in 17 rules
                                that stock blocks break too
others                PASS      lock, size, structure, design, bench, equiv, placement,
                                gatesim, rtl, crossings, electrical, parasitics, corners,
                                constrained, exceptions, clocks, sdc, grid, macros, routing,
                                goals
====================  ========  =================================================

With the slice's run above, both levels of the base revision pass in full
on the repaired RTL.

``cpe_top_eco`` was not run in full, since its run needs the slice ECO's.
``signoff run signoff/cpe_top_eco.toml --only timing -j 4`` on this layout
passed electrical, parasitics, slack (setup +0.3 ps at SS, hold +5.1 ps at
FF) and corners. It was stopped before clocks, sdc, constrained and
exceptions ended. The ``cpe_top_eco`` rows of ``signoff.csv`` still hold
the figures of its run in *Seventh sign-off*.

The project's own checks
------------------------

Run on the same build from a checkout of 9bf6db1, except the slices'
SLVT shares, which were read on the first rebuild of this session (commit
aa6e5b9), whose slice DEFs are byte-identical to these.

==============================================  ==================================================
Target                                          Result
==============================================  ==================================================
``make check-vt-*`` (four levels)               SLVT 24.8% slice, 11.3% top; ECO 25.0% slice,
                                                12.1% top (at most 28%)
``make eco-count``                              slice 882 instances (0.59%), top 1,372 (1.17%),
                                                at most 4%
``make eco-count-fault check-macros-fault``     every planted fault fails, as it must
``make check-floorplan``                        0 misses at both levels, placed and ECO; every
                                                macro and slice of the ECO as the base
``make equiv`` and its two ECO targets          EQUIVALENT (exit 0) for all four routed
                                                netlists, 27 to 55 s each
``make scan-sim sim-xprop-netlist``, both       SCAN PASS, 8 slice chains and 40 top chains;
revisions                                       four-state reset run on the top's netlist
                                                BENCH PASS
``make sim-xprop``                              BENCH PASS (RTL)
``make check-clock`` (final, sign-off           0 misses; ``clk`` skew at SS 27.6 ps slice,
parasitics, base)                               51.8 ps top
``make flat-timing``                            **1 miss**: setup -11.2 ps at SS on
                                                ``pred_data[4]`` (func); shift and FF pass
``make flat-timing FLAT_REVISION=_eco``,        **1 miss**: setup -19.6 ps at SS on
top parasitics of the timing trial below        ``pred_data[4]`` (func); shift and FF pass
                                                (corrected, see below)
==============================================  ==================================================

Flat timing fails on both revisions, on the same path, the prediction
output ``pred_data[4]``, whose register placement left far inside the edge.

**Correction** (*Ninth sign-off*). This record first named the ECO
revision's miss as ``coef_data_q[124]`` into ``u_slice3``, through an
``SDFHx2``, and explained both misses by the reference register that each
timer picks. Both were wrong. The flat-timing log of the ECO revision gives
``pred_data[4]`` as its only miss, and ``coef_data_q[124]`` (an ``SDFHx1``)
at +91.0 ps. Flat timing reads the reference pins that sign-off wrote back,
so both timers use the same register. The two misses come from the layout
tool's timer, in which flat timing ran: it reads these outputs' budgets
46.6 and 47.5 ps more strictly than sign-off's timer on the same inputs.
In sign-off's timer both revisions pass flat timing (*Ninth sign-off*).

The clock record of the ECO revision was not run, since it reads the ECO
top's sign-off parasitics, and no full run of it exists.
