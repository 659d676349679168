Ninth sign-off: the 1.41 GHz revision on the repaired RTL, and flat timing in two timers
==========================================================================================

The ECO revision of both levels, laid out on the repaired RTL in *Eighth
sign-off*, is run in full here, and both configurations pass. Flat timing
moves to the timer that sign-off uses: the layout tool's timer reads the
port budgets another way, and that reading was the cause of both
flat-timing misses in *Eighth sign-off*. Flat timing stays open, since the
timer that sign-off uses drops part of the wire of the nets that cross a
slice's edge and then misses hold on one of them.

Build
-----

``make -j 2 flow cpe_slice_eco-views cpe_top_eco-views`` on an empty build
at commit d9f6ec9 took 17 minutes. All four final DEFs repeat those of
*Eighth sign-off*: ``cpe_slice`` ``0415d4b52e5e36b2``, ``cpe_slice_eco``
``9599b411362b67ab``, ``cpe_top`` ``2897794a4874ec8f``, ``cpe_top_eco``
``64566e023ea2305d`` (SHA-256 prefixes). The base revision's passes of
*Eighth sign-off* (``cpe_slice`` from 6832b1b, ``cpe_top`` from 9bf6db1)
are therefore runs of these layouts, and were not repeated.

Sign-off runs
-------------

Both ran from a checkout of commit d9f6ec9 with one build between them, side
by side on 15 cores and 47 GB. The slice ECO's run went first, and the top
ECO's run was started 20 minutes later at the higher OOM score. Used memory
peaked at 45.3 GB while both ran. The kernel stopped neither run, only two
of our own sessions beside them (a flat-timing session and a timing probe),
which ran at the highest OOM score for that reason and were run again.

``cpe_slice_eco``: ``signoff run signoff/cpe_slice_eco.toml -j 8 --record``,
50 minutes::

    SIGNOFF PASS cpe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

====================  ========  =================================================
Check                 Verdict   Figure
====================  ========  =================================================
slack                 PASS      setup +8.5 ps at SS (``round_shift[4]`` into a
                                column register), hold +5.4 ps at FF;
                                outputs +37.2 ps at SS
power                 PASS      126.5 mW at the workload, 0.709 ns
ir                    PASS      0.34% VDD (2.36 mV), 0.33% VSS against 0.5%
drc                   PASS      85 of 425 windows, 81,836 markers in 11 rules that
                                stock blocks break too
mutants               PASS      27 of 30 (90%), 14 of 20 control (70%)
routing               PASS      0 violations, 0 opens of 149,321 signal nets
others                PASS      lock, size, placement, structure, grid, design,
                                bench, coverage, crossings, frozen, lvs, macros,
                                electrical, parasitics, corners, rtl, gatesim,
                                exceptions, clocks, constrained, sdc, goals
====================  ========  =================================================

Its figures in ``signoff.csv`` are those of its run in *Seventh sign-off*
to the last digit, as the layout is.

``cpe_top_eco``: ``signoff run signoff/cpe_top_eco.toml -j 8 --record``,
2 h 9 min, with the slice ECO's report of the run above::

    SIGNOFF PASS cpe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

====================  ========  =================================================
Check                 Verdict   Figure
====================  ========  =================================================
slack                 PASS      setup +0.3 ps at SS (``u_reduce.u_rsqrt``), hold
                                +5.1 ps at FF; ``pred_data[4]`` +27.9 ps at SS;
                                recovery of the new asynchronous clears +334.9 ps
clocks                PASS      ``clk`` port registers within 34.9 ps of the mean
                                at SS (at most 35.45); clock-pin slew 37.9 ps at TT
ir                    PASS      1.70% VDD (11.9 mV), 1.68% VSS against 2.5%
power                 PASS      611.9 mW at the workload, each slice at its run's 126.5 mW
levels                PASS      the slice ECO's report of the same GDS and RTL says PASS
frozen                PASS      0 changes of logic, ports, pins, pin order, outline
                                and clock tree against the base
coverage              PASS      99.3% of lines, 98.1% of branches
mutants               PASS      27 of 30 (90%), 18 of 20 control (90%)
drc, lvs              PASS      drc on 511 of 2,552 windows, 814,113 markers in 17 rules
                                that stock blocks break too
routing               PASS      0 violations, 0 opens of 106,190 signal nets
others                PASS      lock, size, design, structure, bench, equiv, gatesim,
                                rtl, placement, crossings, parasitics, electrical,
                                corners, exceptions, constrained, sdc, grid, macros,
                                goals
====================  ========  =================================================

With *Eighth sign-off*'s two runs of the base revision, all four
configurations now pass on the repaired RTL. The ``cpe_top_eco`` rows of
``signoff.csv`` now come from this run (synthesized cells 78,141, the
repaired netlist's).

Flat timing in sign-off's timer
-------------------------------

Flat timing reads the constraints that sign-off wrote back, in which every
SRS and prediction port's budget counts from a named reference pin. Timed
in the layout tool, the ECO top alone (no slices linked) read
``pred_data[4]`` at -19.6 ps on sign-off's parasitics, the same figure as
flat timing, while sign-off's own item for that port read +27.9 ps. The same
script in OpenROAD read +27.9 ps. The two timers take different arrivals at
the reference pin ``u_pred_out.g_region[2].g_beat[0].entry[252]``:

=============  ======================  ==================  ===========
Timer          Reference pin arrival   Common-path credit  Slack
=============  ======================  ==================  ===========
layout tool    538.8 ps (early)        31.0 ps             -19.6 ps
OpenROAD       617.2 ps (late)         0                   +27.9 ps
=============  ======================  ==================  ===========

``pred_valid`` read +1.2 and +48.7 ps, 47.5 ps apart in the same way. With
the slices linked and the same constraints, the layout tool read both ports
exactly as it did for the top alone, so the slices' netlists change nothing
on these paths. The base revision's miss of *Eighth sign-off* (-11.2 ps
against sign-off's +35.4 ps) is the same 46.6 ps.

*Eighth sign-off* named the ECO revision's miss wrongly: its flat-timing log
gives ``pred_data[4]`` at -19.6 ps as the worst path, and
``coef_data_q[124]`` into ``u_slice3`` at +91.0 ps as the worst path across
a slice boundary, from a register that is an ``SDFHx1``.

``make flat-timing`` now runs in OpenROAD (``tools/README.rst``, section
*Flat timing*). Its first shift-mode session read 585.3 ps of setup slack at
SS where sign-off reads +124.9 ps: with the kit's sequential views, OpenROAD
passes no clock edge through a clock gate whose test enable is held at 1,
and left every gated register untimed in shift mode. The script now reads
the copies of those views that sign-off timed with, from its run folder
(commit 6ab44a7), and fails if one is missing (seen on a missing folder).
With them it read the +124.9 ps that sign-off reads.

Each OpenROAD flat session held 13 to 15 GB and took 10 to 17 minutes.
Four side by side took more than the machine's memory, and the kernel
stopped two of them; those were run again, two at a time. The ECO's
shift-mode session at FF was stopped after it had printed its worst
slacks and before its path reports were written.

Flat timing in OpenROAD, on sign-off's parasitics and written-back
constraints, functional (func) and shift mode, worst setup and hold:

=================  ==============  ==================  ================  ===================
Revision           func, SS        func, FF            shift, SS         shift, FF
=================  ==============  ==================  ================  ===================
base (0.740 ns)    +7.6 / +19.1    +94.0 / **-3.7**    +124.9 / +19.1    +438.4 / **-3.7**
ECO (0.709 ns)     +0.3 / +19.2    +83.6 / **-3.6**    +93.9 / +19.2     +407.4 / **-3.6**
=================  ==============  ==================  ================  ===================

Setup now reads as sign-off does: the base's +7.6 ps and the ECO's +0.3 ps
are the top's own worst paths, and the prediction outputs pass (the base's
``pred_data[4]`` at +107.8 ps at FF). Hold misses at FF, on two paths from
a slice's output register into the top: ``u_slice1/part_exp[5]`` to
``part_exp_q[13]`` at -3.7 ps and ``part_exp[4]`` to ``part_exp_q[12]`` at
-2.2 ps in the base, -3.6 and -2.6 ps in the ECO revision. That reading is
wrong. The slice's output buffer
``output25619`` (``BUFx2``) drives the top's net ``_022166_``, whose 11.5 fF
of wire sign-off's top SPEF holds; flat, OpenROAD loads the buffer with
0.6 fF, the register's pin alone. It annotates a net that crosses a slice's
edge from one level's SPEF only, so such a net loses the other level's
wire: the top's part for the slices' outputs, and the slice's part for its
inputs. It lists 1,907 drivers without parasitics (1,820 of them unloaded
outputs inside the slices, mostly adder carries, and 87 top drivers whose
loads are all inside slices) and 910 top drivers that are annotated only up
to the slice pins.

The layout tool keeps both parts of those nets: on the same inputs it read
hold at FF at +6.0 ps (base, *Eighth sign-off*) and +5.1 ps (ECO, in this
record's first flat run), and the worst setup path across a slice's edge at
+122.1 ps (base) and +91.0 ps (ECO). But it reads the output budgets as
above. So each path passes flat in the timer that reads it whole: port
paths in OpenROAD, nets across a slice's edge in the layout tool, and the
paths inside a level in both. No single flat run passes, and flat timing
stays open until one timer reads both right: a SPEF of the whole design,
stitched at the slice pins, would let OpenROAD do it.

The layout tool's reading of the output budgets stays in the flow's reports
and in the ECO rounds, where it errs to the safe side. An SoC whose timer
takes a reference pin's early arrival with a common-path credit reads the
prediction outputs about 47 ps worse than sign-off does, and then sees
``pred_data[4]`` at -11.2 ps in the base revision and -19.6 ps in the ECO
revision.

The project's own checks
------------------------

The layouts are byte-identical to those of *Eighth sign-off*, so its
results for the SLVT shares, the ECO counts and their fault tests, the
floorplan and macro checks, equivalence of the four netlists, and scan and
four-state simulation stand; they were not run again, except those below.

==============================================  ==================================================
Target                                          Result
==============================================  ==================================================
``make flat-timing``, in OpenROAD, on the       **2 misses** (hold at FF, func and shift), on a
base timing runs below                          slice-to-top net that OpenROAD reads without its
                                                top wire; setup passes (above)
``make flat-timing FLAT_REVISION=_eco``, in     **2 misses** (hold at FF, func and shift), on
OpenROAD, on the two runs above                 the same path; setup passes (above)
``make check-clock-*_eco`` (final,              0 misses at SS and FF; ``clk`` mean at SS 278.1 ps,
sign-off parasitics of the runs above)          skew 27.5 ps (slice), mean 578.0 ps, skew 51.7 ps,
                                                port registers -14.0 to +35.0 ps off the mean (top)
``make check-clock`` (final, parasitics of the  0 misses at SS and FF; the same means, skew 27.6
base timing runs below)                         and 51.8 ps, port registers -13.9 to +35.1 ps
``make scan-sim`` (base)                        SCAN PASS, 8 slice chains and 40 top chains; top
                                                chain 32 holds 3,090 flops, 33 to 38 hold 3,091,
                                                the ring chain 160
``make handoff``                                both revisions' folders rebuilt from these layouts
==============================================  ==================================================

The base revision's flat timing and clock record read sign-off's
parasitics and written-back constraints, and those of the base layouts
were not kept after *Eighth sign-off*. They were made again by
``signoff run signoff/cpe_slice.toml --only slack -j 4`` (18 minutes) and
``signoff run signoff/cpe_top.toml --only slack -j 4`` (32 minutes), each
with its own ``--out``, from the same checkout. Both end ``SIGNOFF
PARTIAL``, as a run with ``--only`` must, and repeat the slack figures of
their full runs in *Eighth sign-off* to the tenth of a picosecond: setup
+19.8 ps and hold +6.0 ps in the slice, setup +7.6 ps, hold +8.5 ps and
``pred_data[4]`` +35.4 ps at the top.

In OpenROAD's flat run 1,907 drivers have no parasitics. 1,820 of them are
inside the slices (455 in each), outputs with no load, adder carries most
of them. The other 87 are top drivers whose loads all lie inside slices, and
910 more top drivers are annotated only as far as the slice pins. So the
nets that cross a slice's edge are timed flat without the slice-side part
of their wire, and those 87 without their top wire too. The top's sign-off
times all of them up to the slice pins against the slices' timing views.
This is a limit of reading one SPEF a level, and it was there when flat
timing ran in the layout tool too.

After these runs only comments changed in the top ECO's settings and round
scripts (``flow/cpe_top_eco.tcl``, ``flow/eco_output_paths.tcl``,
``flow/eco_outputs.tcl``), which are inputs of its rounds. ``make -j 2 flow
cpe_slice_eco-views cpe_top_eco-views`` into an empty build with those
comments repeats all four final DEFs above, so the runs of this record are
runs of the head's layouts too.
