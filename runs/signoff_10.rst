Tenth sign-off: the history rotation keeps pace, and the top laid out again
===========================================================================

Once a history rotation request had to wait for the rotation before it, the
rotation unit ran commits back to back at 249 to 267 cycles each, longer than
the 256 cycles of an eight-snapshot epoch. The queue never drained, and
eight-snapshot traffic that followed a round of six-snapshot epochs settled
at 32.57 cycles a snapshot. The unit now fits a commit of eight groups into
an epoch with 15 cycles to spare, the top was laid out again from that RTL,
the 1.41 GHz ECO was redone on the new base, and all four configurations
were run again.

The rotation unit
-----------------

Three changes in ``rtl/cpe_history_rotation.sv`` (commit 3b0305f) shorten a
commit. The column steps start as soon as their columns are ready, between
the starts of later columns, instead of after the whole start. A result's
exponent is written a cycle ahead of its entries, so each link of the chain
of seven dependent steps takes ten cycles instead of eleven. The next
commit's start may follow the last rotated slot's operation at once, while
that slot is still on its way to the history. The order of every column's
own operations is unchanged, so every result is the same bit for bit, and
the twelve bench runs pass.

Two new checks measure the rate. The bench's ``rotation_queue`` run (users 0
to 63 each send a six-snapshot epoch, then eight rounds of eight-snapshot
epochs, ``make sim-rate``) fails above 32 cycles a snapshot over rounds 3 to
8. The timing harness of the AR unit alone (``make sim-rotation``) queues
commits behind each other at every phase of an AR job in every frame, and
fails when commits of eight unsaturated groups start more than 256 cycles
apart. Both run in CI. Both fail on the RTL before the mend::

    before  FIGURE rotation_queue_cycles 32.57         BENCH FAIL
            FIGURE rotation_commit_cycles 268          ROTATION FAIL
    after   FIGURE rotation_queue_cycles 32.00         BENCH PASS
            FIGURE rotation_commit_cycles 241          ROTATION PASS

========================================  ==========  ==========
Harness, cycles from one commit's start   Before      After
to the next, worst at every phase
========================================  ==========  ==========
six groups                                258         240
seven groups                              264         239
eight groups                              268         241
six, seven, eight groups, all saturated   287, 298,   261, 274,
                                          308         282
eight groups, no AR jobs                  223         194 to 196
========================================  ==========  ==========

The ``rotation_queue`` run before the mend read 34.00, 32.81, 32.56 and
32.57 cycles a snapshot over the six-snapshot round, rounds 1 and 2 and
rounds 3 to 8, and after it 31.92, 32.12, 32.00 and 32.00 (98,272 cycles
over 3,071 intervals). Before the mend its counter check also read 572 of
the 576 commits 1,000 cycles after the last prediction, since the last
commits trailed the queued rotations. The workload run still reads 32 and
the two-user run 48. In all thirteen runs an AR job waited at most six
cycles for a rotated slot's write, as the plan says.

The layout
----------

The top's flow with its settings before gave a base at -1.0 ps at 0.740 ns
and an ECO at -10.7 ps at 0.709 ns, both on ``pred_ready`` into the enable
of ``u_pred_out.u_pin_gate``, which the tree clocked 159 ps before the mean
arrival, and the ECO also left the reduction's carry chains (``aligned1`` to
``renorm2``) at -7.2 ps. The ECO may not move the tree, and its threshold and
size rounds could not close the chains, which kept 9.8 ps at 0.740 ns in the
base. Each trial below is the whole top flow and the ECO's rounds, with
slacks from our own extraction (``pred_data`` ports read the stricter way of
*Ninth sign-off*):

=================================  ===========  ==========================
Pin gate clock, base margins       Base (ps)    ECO, last round (ps)
=================================  ===========  ==========================
BUFx12, 10 / 5                     -1.0         -10.7 (pin gate), -7.2
BUFx12 twice, 10 / 5               +0.3         -10.4 (reduction)
BUFx12 and BUFx4 RVT, 10 / 5       +0.5         -11.9 (output), -8.4
BUFx12 and BUFx4 RVT, 30 / 25      +1.1         -17.0 (output), -9.9
BUFx12 and BUFx4 RVT, 20 / 15      +4.9         +2.0 (output), +3.4
=================================  ===========  ==========================

The second BUFx12 moved the gate's clock 17.8 ps later, but the repair after
the tree then put a buffer on the enable's 92 um of wire and took the gain
back. The last row is commit 3a73e4e: the pin gate's clock comes about 30 ps
later, its enable meets with 12.7 ps at 0.709 ns and 24.4 ps of hold at FF,
and the reduction keeps 13.4 ps at 0.740 ns. The rounds touch 1,466 top
instances (1.22%), and the top has 104,636 standard cells, 11.3% SLVT (11.8%
after the ECO).

Build
-----

``make -j 2 flow cpe_slice_eco-views cpe_top_eco-views`` on an empty build
at commit 3b0305f built all four levels, and ``make flow cpe_top_eco-views``
at 3a73e4e rebuilt the top from its floorplan. The slice's DEFs repeat those
of *Ninth sign-off* (``cpe_slice`` ``0415d4b52e5e36b2``, ``cpe_slice_eco``
``9599b411362b67ab``), and the top's are new: ``cpe_top``
``ba020a1711aff7c1``, ``cpe_top_eco`` ``e3924516bfbb1a35`` (SHA-256
prefixes). A separate run of the top's flow and rounds from the same
settings gave the same base DEF.

Sign-off runs
-------------

All runs that ended went from checkouts of commit 837fc4f (a first slice
run, stopped, from 6f0f6b8), sharing one build, on 15 cores and 47 GB. Two runs side by
side at ``-j 6`` took more than the machine's memory during their timing
checks, and the kernel stopped the slice ECO's run twice (at 03:37 and
04:32, beside the slice's run and, the first time, the top's build). A
first slice run failed its routing check on a time-out of one tile
(``openroad had not finished after 30 minutes``) while the machine also ran
the top's layout trials, and was stopped and run again.

``cpe_slice``: ``signoff run signoff/cpe_slice.toml -j 6 --record``, 74
minutes::

    SIGNOFF PASS cpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +19.8 ps at SS, hold +6.0 ps at FF, 122.2 mW (122.185 against
122.202 before, since the workload's activity in the top changed), IR 0.32%
VDD and VSS, DRC on 85 of 425 windows, mutants 90% and 70% control.

``cpe_slice_eco``: ``signoff run signoff/cpe_slice_eco.toml -j 3 --record``,
2 h 16 min beside the top's run::

    SIGNOFF PASS cpe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +8.5 ps at SS, hold +5.4 ps at FF, 126.4 mW, IR 0.34%, frozen 0
changes. The slices' timing, IR and DRC figures are those of their earlier
runs, as the layouts are.

``cpe_top``: ``signoff run signoff/cpe_top.toml -j 6 --record``, started
once the slice's run had passed, beside the slice ECO's run. Every check
that ended passed except the clock check::

    FAIL  clocks       14 of 16 items passed, 7546 s
            fail port_skew/func/SS/clk: 0.062198 ns (at most 0.037), u_pred_out.pred_data[77]$_DFF_P_/CLK at 0.6504, mean 0.5882; 267 of 421 port registers over
            fail port_skew/func/TT/clk: 0.044013 ns (at most 0.037), u_pred_out.pred_data[77]$_DFF_P_/CLK at 0.5097, mean 0.4656; 267 of 421 port registers over

It ended, 2 h 36 min after its start::

    SIGNOFF FAIL cpe_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Power 592.4 mW at the workload with each slice's 122.2 mW, IR 1.65% VDD
(11.5 mV) and 1.62% VSS, DRC on 511 of 2,552 windows, routing, levels
(the slice's report of the same GDS and RTL) and LVS passed.

Setup passed at +16.8 ps at SS (``u_reduce.u_rsqrt``) and hold at +7.1 ps
at FF, shift mode at +102.1 ps of setup. Mutants caught 90% and 90% of the
control ones. The survivors are the top's ``older`` (``cpe_mgs_scheduler``,
stuck at 0) and ``enable`` of a slice's work store among the control
mutants, and three others: a bit of ``commit_count`` in an MGS context,
``cmd_valid_q[0]`` at the top and a history SRAM's ``read_issued``.

The clock check's miss is the layout's, not the rotation's: the second
buffer ahead of the pin gate's clock pin moves the gate's registers with
it, and 267 of the prediction pin and info registers stand more than 37 ps
after the mean, up to 62.2 ps at SS (``make check-clock`` reads the same
+62.2 ps). The layout before, with one buffer, held them within 34.9 ps but
missed the gate's enable at 0.709 ns. So the pin gate needs a clock later
than its registers' by more than one buffer can give, which the next layout
must build (a faster tree behind the gate, or the gate deeper in the tree),
before both top configurations are run again.

``cpe_top_eco`` was not run in full: its run needs the slice ECO's report,
which came at 07:07, and it takes over two hours. Sign-off's slack check
alone (``signoff run signoff/cpe_top_eco.toml --only slack -j 2``) passed
on this layout: setup +8.5 ps at SS (``part_exp_q[16]`` into
``u_reduce.aligned1_q``), hold +5.0 ps at FF, outputs +40.6 ps
(``pred_data[77]``), the pin gate's enable +62.8 ps at TT, shift mode +71.1
ps. A clock check of the ECO top alone (``--only clocks -j 3``) was stopped
after 40 minutes, before it ended, to land this change; the ECO keeps the
base's tree, and its limit is 35.45 ps.

The ``cpe_top`` rows of ``signoff.csv`` are those of the base top's run
above, and the ``cpe_top_eco`` rows still those of *Ninth sign-off*.

Own checks
----------

On the layouts above: ``make check-vt`` (0 misses, SLVT at most 25.0% at any
level), ``make eco-count`` (slice 0.59%, top 1.22% of instances touched),
``make check-floorplan`` (0 misses), ``make equiv`` and the ECO netlists'
equivalence (all four EQUIVALENT), ``make scan-sim`` on both revisions (SCAN
PASS at both levels; the top's chains 32 to 38 hold 3,092 and 3,093 flops,
chain 39 160, each slice's eight 3,130 and 3,131), the four-state reset
simulation on the RTL and on both revisions' top netlists (BENCH PASS), and
``make handoff``.

``make check-clock`` with sign-off's parasitics read the slice (both
revisions) and the base top with 0 misses of its own: ``clk`` mean 278.1 ps
at SS and 187.7 ps at FF in the slice, 588.1 ps and 401.3 ps in the top,
where the port registers run from -12.8 ps to +62.2 ps of the mean at SS
(the clock check's miss above). The ECO top's clock record was not taken.
Flat timing was not run on the new top. The CI command was not run on this
machine in this round.
