Seventh sign-off: both revisions of both levels from one commit
================================================================

All four configurations ran from one checkout of commit dbc0b22, with the
locked limits beside it, so ``lock`` was compared. The build began empty on
a new machine: ``make -j 2 flow cpe_slice_eco-views cpe_top_eco-views``
rebuilt both levels from synthesis to GDS and both ECO revisions with their
views in under a quarter of an hour, at eight threads a stage. The rebuild
repeats the layouts of the records before it: the synthesized cell counts,
the SLVT shares, the ECO counts and the ECO rounds' change lists are those
of the 3017386 layouts (*Sixth sign-off*) and of the output-path round
(*Top ECO: the output ports that flat timing reads worse*). So that a later build can be compared, the SHA-256 hashes of this
build's final DEFs begin with:

==================  ====================
Level               ``final.def``
==================  ====================
``cpe_slice``       ``0415d4b52e5e36b2``
``cpe_slice_eco``   ``9599b411362b67ab``
``cpe_top``         ``c3ecd46f51e430b6``
``cpe_top_eco``     ``b53b1d8d9d4120bc``
==================  ====================

The SRAM views are typical only, so every slack and power figure is an
estimate. Runs went two at a time on 15 cores and 47 GB, each top only
after its slice had passed, since the top's ``levels`` and ``power`` checks
read the slice's report.

Slice
-----

``signoff run signoff/cpe_slice.toml -j 8 --record``, 51 minutes, with the
slice ECO's run beside it::

    SIGNOFF PASS cpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================  ========  =================================================
Check                 Verdict   Figure
====================  ========  =================================================
lock                  PASS      both locked limits files equal and included
goals                 PASS      die area 39,681 um2 (at most 39,700)
slack                 PASS      setup +19.8 ps at SS, hold +6.0 ps at FF; shift setup +3,458.7 ps
ir                    PASS      0.32% (2.26 mV) against 0.5%, supplies ideal on the 37 M6 pin shapes of each rail
power                 PASS      122.2 mW at the workload (leakage 2.08, clock network 8.33)
coverage              PASS      100% of lines, 99.3% of branches
mutants               PASS      27 of 30 caught (90%), 14 of 20 control mutants (70%, the bar)
drc, lvs              PASS      drc on 85 of 425 windows; 81,806 markers in 11 rules that stock blocks break too
others                PASS      size, design, structure, placement, grid, bench, crossings, equiv, rtl, electrical, parasitics, corners, macros, exceptions, constrained, clocks, sdc, routing, gatesim
====================  ========  =================================================

The figures written to ``signoff.csv`` equal those of the slice's run from
commit 08a7fb4.

Mutant survivors
~~~~~~~~~~~~~~~~

Sign-off listed three survivors of the whole set and six control survivors.
Each mutation was applied by hand to a scratch copy of the RTL (in all four
slices), and the twelve bench runs were made on it with Verilator. Every run
passed for each of the nine, so the top's bench shows none of them. Reading
the RTL gives the reasons:

=====  ==========================================  ===========  ====================================================
No.    Mutation                                    Verdict      Reason
=====  ==========================================  ===========  ====================================================
2      ``cmd_valid_q`` stuck at 1                  in place     the sequencer drives a zero (no-operation) command
                                                                word whenever ``cmd_valid`` is low; the first cycle
                                                                after reset sees the sweep's first word, which the
                                                                sweep writes again one cycle later
7      exponent-table entry 4 enable stuck at 0    in place     entries 0 to 15 are never read (weight loads and
                                                                spills address entries 16 to 47)
19     lane tree ``hold_load`` on every PROJ       equivalent   ``part_data`` loads only one cycle after the held
                                                                value was loaded in both designs
93     lane 3 phase-1 ``m`` load opened            equivalent   phase-1 ``m`` is read only at a PROJ_U's cycle 4,
                                                                and an extra load at cycle 3 needs a lane operation
                                                                in cycle 1, which the slice's rules forbid
95     ``round_load`` on every spill mask          equivalent   ``round_input`` is read only after a spill or update,
                                                                when the original enable was already set
97     coefficient register 6 written when idle    in place     the top holds ``coef_*`` when ``coef_valid`` is low,
                                                                so the rewrite stores the value already there
104    exponent-table entry 63 enable inverted     in place     entry 63 is overwritten but never read
105    lane 0 phase-1 T gate always open           equivalent   phase-1 T is read in the update's mask cycle and
                                                                was loaded a cycle before in both designs
107    lane 1 phase-0 A enable on phase 0          in place     a difference needs two PROJ_U two cycles apart; the
                                                                top's MGS slots put them at least four apart
=====  ==========================================  ===========  ====================================================

"Equivalent" means no input at the slice's ports shows the mutation.
"In place" means an input at the slice's own ports shows it (a scratch
harness driving one slice showed each of 2, 7, 97, 104 and 107), but the top
never drives the slice that way. Only a bench of the slice alone could catch
those five, and the slice is tested where it stands, by the top's bench,
whose twelve runs are all that sign-off allows. That stays an open weakness;
no bench run was added.

Slice, 1.41 GHz revision
------------------------

The first run, at ``-j 6`` beside the slice's, was ended about ten
minutes in by the machine's memory limit. Both runs together held 48 GB,
and the kernel killed this run's processes, which had been marked to go
first. The second, ``signoff run
signoff/cpe_slice_eco.toml -j 3 --record``, took 109 minutes beside the
slice's and the top's runs::

    SIGNOFF PASS cpe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

This is the first run of the slice's ECO that passes every check in one
run.

====================  ========  =================================================
Check                 Verdict   Figure
====================  ========  =================================================
lock                  PASS      the base's locked limits file, included unchanged
frozen                PASS      logic, ports, pins, pin order, outline and clock tree unchanged; 46 cells added, 836 resized, 30 moved, 1,931 nets rerouted
goals                 PASS      period 0.709 ns (at most 0.709), die area 39,681 um2
slack                 PASS      setup +8.5 ps at SS, hold +5.4 ps at FF
ir                    PASS      0.34% (2.36 mV) against 0.5%
power                 PASS      126.5 mW at the workload run at 0.709 ns (leakage 2.08, clock network 8.69)
coverage              PASS      100% of lines, 99.3% of branches
mutants               PASS      27 of 30 (90%), 14 of 20 control (70%); the same nine survivors as the base
others                PASS      size, design, structure, placement, grid, bench, crossings, equiv, rtl, electrical, parasitics, corners, macros, exceptions, constrained, clocks, sdc, routing, gatesim, drc, lvs
====================  ========  =================================================

Top
---

``signoff run signoff/cpe_top.toml -j 8 --record``, started once the
slice's run had passed, 2 h 32 min beside the two ECO runs::

    SIGNOFF PASS cpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the slice's run above, both levels of the base revision pass in full
from one commit under the current lock.

====================  ========  =================================================
Check                 Verdict   Figure
====================  ========  =================================================
lock                  PASS      both locked limits files equal and included
goals                 PASS      die area 248,830 um2 (at most 248,900); 128 lane-cycles a snapshot
slack                 PASS      setup +20.4 ps at SS, hold +7.3 ps at FF; shift setup +153.8 ps at SS
ir                    PASS      1.65% VDD (11.5 mV) and 1.63% VSS against 2.5%, from the bump array
power                 PASS      591.7 mW at the workload, each slice at its run's 122.2 mW
levels                PASS      the slice's report of the same GDS and RTL says PASS; 554,927 cells in all
coverage              PASS      99.3% of lines, 98.1% of branches
mutants               PASS      27 of 30 (90%), 18 of 20 control (90%)
drc, lvs              PASS      drc on 511 of 2,552 windows, 809,369 markers in 17 rules that stock blocks break too
others                PASS      size, structure, design, bench, equiv, placement, gatesim, rtl, crossings, electrical, parasitics, corners, constrained, exceptions, clocks, sdc, grid, macros, routing
====================  ========  =================================================

Power by group at the workload, in mW: macros 551.87 (the four slices and
the top's SRAMs), clock network 12.73, registers 17.35, combinational 9.80,
leakage 1.45 of the total. Every figure written to ``signoff.csv`` equals
that of the run from commit 587de25. The mutant survivors are the three of
*Sixth sign-off* (``commit_count`` of an MGS context, ``cmd_valid_q[0]``, a
history SRAM's ``read_issued`` after a write) and two control mutants, the
working store's enable in a slice and ``u_sequencer.u_mgs.older`` stuck at 0.
The last has not been worked through, and no test was added for it.

Top, 1.41 GHz revision
----------------------

``signoff run signoff/cpe_top_eco.toml -j 6 --record``, started once the
slice ECO's run had passed, 2 h 40 min, beside the base top's run for its
first 75 minutes::

    SIGNOFF PASS cpe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

This is the top ECO's first full run, and the first on the layout of the
output-path round (*Top ECO: the output ports that flat timing reads worse*).

====================  ========  =================================================
Check                 Verdict   Figure
====================  ========  =================================================
lock                  PASS      the base's locked limits file, included unchanged
frozen                PASS      logic, ports, pins, pin order, outline and clock tree unchanged; 326 cells resized, 5 moved, 863 nets rerouted
goals                 PASS      period 0.709 ns (at most 0.709), die area 248,830 um2, 128 lane-cycles a snapshot
slack                 PASS      setup +12.2 ps at SS, hold +7.3 ps at FF; ``pred_data[140]`` +57.4 ps; shift setup +122.8 ps at SS
ir                    PASS      1.70% VDD (11.9 mV) and 1.68% VSS against 2.5%, on the base's grid and bumps
power                 PASS      611.9 mW at the workload run at 0.709 ns, each slice at its run's 126.5 mW
levels                PASS      the slice ECO's report of the same GDS and RTL says PASS
coverage, mutants     PASS      as the base top (the RTL and bench are the same)
drc, lvs              PASS      drc on 511 of 2,552 windows, 0 violations; 809,690 markers in 17 rules that stock blocks break too
others                PASS      size, structure, design, bench, equiv, placement, gatesim, rtl, crossings, electrical, parasitics, corners, constrained, exceptions, clocks, sdc, grid, macros, routing
====================  ========  =================================================

Power by group at the workload, in mW: macros 570.35 (the four slices and
the top's SRAMs), clock network 13.27, registers 18.10, combinational
10.19, leakage 1.45 of the total. The 611.9 mW are 3.4% above the base's
591.7 mW and above the plan's estimate of about 605 mW. The grid carries
them within the top's share of the rail budget (1.70% against 2.5%).

The project's own checks
------------------------

Run on the same build, each from the checkout of dbc0b22, while the
sign-off runs went on. Flat timing and the clock records read the
parasitics and constraints of the four runs of this record.

==============================================  ==================================================
Target                                          Result
==============================================  ==================================================
``make check-vt-*`` (four levels)               SLVT 24.8% slice, 17.2% top; ECO 25.0% slice,
                                                17.3% top (at most 28%)
``make eco-count``                              slice 882 instances (0.59%), top 330 (0.28%),
                                                at most 4%
``make eco-count-fault check-macros-fault``     every planted fault fails, as it must
``make check-floorplan``                        0 misses at both levels, placed and ECO; every
                                                macro and slice of the ECO as the base
``make equiv equiv-cpe_slice_eco                EQUIVALENT (exit 0) for all four routed
equiv-cpe_top_eco``                             netlists, 26 to 57 s each
``make scan-sim sim-xprop-netlist``, both       SCAN PASS, 8 slice chains and 40 top chains;
revisions                                       four-state reset run on the top's netlist
                                                BENCH PASS
``make sim-xprop``                              BENCH PASS (RTL)
``make check-clock-*`` (final, sign-off         0 misses; ``clk`` skew at SS 27.6 ps slice
parasitics)                                     (27.5 ECO), 44.9 ps top (both); 94.5% of the
                                                slice's and 68.6% of the top's registers
                                                behind a clock gate
``make flat-timing``                            0 misses: setup +3.2 ps at SS, hold +6.0 ps at
                                                FF (func); shift +153.8 / +6.0 ps
``make flat-timing FLAT_REVISION=_eco``         0 misses: setup +8.2 ps at SS, hold +5.5 ps at
                                                FF (func); shift +122.8 / +5.5 ps
==============================================  ==================================================

Flat timing of the ECO revision passes for the first time. Its worst path
is now ``pred_data[140]`` at +8.2 ps. That output missed by 7.7 ps before
the output-path round, and the round's record (*Top ECO: the output ports
that flat timing reads worse*) estimated +6.1 ps after it. Next come the
slices' ``round_shift`` paths at +8.5 ps.

CI
--

CI on commit add52b1 ended with exit 1 after 2,025 s. Sign-off's routing
check stopped with ``OSError: [Errno 28] No space left
on device``, because the machine's disk was full. No project file was at
fault, and nothing was changed for it. An idle-machine CI time has still
not been taken.
