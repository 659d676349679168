Eleventh sign-off: saturated rotations keep pace, and the pin gate's tree rebuilt
==================================================================================

A commit whose coefficients saturate in every group has 176 operations on
the AR unit's multipliers against 144. The rotation unit ran one commit at a
time, and queued commits of eight saturated groups started up to 282 cycles
apart, longer than an eight-snapshot epoch, so such traffic settled at 34
cycles a snapshot. The top laid out at 3a73e4e also failed sign-off's clock
check, because the delay that closed ``pred_ready`` into the prediction pin
gate's enable moved the gate's registers 62 ps past the mean arrival. The
unit now builds one commit while it rotates the one before, the top was
laid out again from that RTL with the pin gate's registers one level behind
the gate, and the 1.41 GHz ECO was redone.

The rotation unit
-----------------

The start and column steps of a commit (its build) wait on each other's
results ten cycles a link, and in those cycles the unit had nothing to
issue. ``rtl/cpe_history_rotation.sv`` now has two banks of column registers
(commit 7475614): the build side takes a request into one bank, hands the
bank to the rotation side once ``v[3]`` is issued, and takes the next
request into the other bank. The two sides share the multipliers and the
accumulators, so one result's operations are never split, and otherwise
the build side goes first while the rotated slots fill the cycles in which
it waits. A bank is built again only once its last slot is written. The
unit now shows four busy users, each context's waiting request and the
commit held in each bank, and a context is released once its column steps
are issued (commit c723e21), so the counters' bound in the interface keeps
its form. Each commit's own operations keep their order, so every result
is unchanged bit for bit.

Two checks measure it, both failing on the RTL before and passing after.
The bench's ``rotation_saturated`` run (``make sim-rate``) trains 64 users
for four rounds, sets ``MU_BASE`` 8 and ``FLOOR`` 15, and sends five rounds
of eight-snapshot epochs whose coefficients saturate in every group. It
fails above 32 cycles a snapshot over rounds 2 to 5, and checks that all
320 epochs commit. The timing harness (``make sim-rotation``) now fails when
commits of eight saturated groups start more than 256 cycles apart::

    before  FIGURE rotation_saturated_cycles 33.31            BENCH FAIL
            FIGURE rotation_saturated_commit_cycles 282       ROTATION FAIL
    after   FIGURE rotation_saturated_cycles 32.00            BENCH PASS
            FIGURE rotation_saturated_commit_cycles 251       ROTATION PASS

========================================  ==================  ==================
Harness, cycles from one commit's start   Before              After
to the next, worst at every phase
========================================  ==================  ==================
six, seven, eight groups                  240, 239, 241       201, 205, 213
six, seven, eight groups, all saturated   261, 274, 282       233, 242, 251
========================================  ==================  ==================

``rotation_saturated`` read 31.94, 32.00, 33.25, 34.00 and 34.00 cycles a
snapshot in rounds 1 to 5 before, and 31.94, 32.00, 32.00, 32.00 and 32.00
after. ``rotation_queue`` still reads 32.00, the workload 32 and the
two-user run 48, and the twelve sign-off bench runs pass.

The plan's cycle figures (78 to 89 cycles for the build and 113 for the
rotation in ``one_user``, 89 to 98 and 113 to 145 in ``workload``, up to
327 from start to last write in ``rotation_queue`` and 492 in the harness
with a build beside the rotation, at most 163 from a build's start to the
release of its context) were read from a copy of the RTL with a
``$display`` of the unit's events added, not from the committed bench.

Built with ``LANES`` = 8 and nothing else changed, the workload run read
31.34 cycles a snapshot before and 25.31 after, and both runs failed their
counter check (``COMMITS`` 124 and 126 of 128 at the read, 1,000 cycles
after the last prediction), because the rotations queue up behind epochs
that end every 202 cycles. Eight lanes stay unsupported.

The layout
----------

Laid out with the settings of 3a73e4e, the new RTL's top missed by 14.7 ps
at 0.740 ns on its output paths (our own extraction). The tree builder gives
the pin gate three levels, about 110 ps at SS from its clock pin to its 268
registers, so the gate has to be clocked early, and a delay ahead of it
moves the registers along. The flow now replaces that subtree after the tree
is built (``rebuild_gated_tree`` in ``flow/cts.tcl``): the registers are
grouped by x until the groups settle round their centres, each group hangs
on a BUFx24 at its centre, and the gate stands at the groups' centre. Each
trial below is the whole top flow and the ECO's rounds, our own extraction:

==========================================  ===========  ===========  =============================
Pin gate tree, skew, margins                Base (ps)    ECO (ps)     Own clock check, port offsets
==========================================  ===========  ===========  =============================
4 groups, gate halfway to the pin, BUFx12   +6.8         -15.8        not run
  ahead of it, 20 / 15
4 groups, halfway, no delay, 20 / 15        +14.5        -15.1        not run
4 groups, halfway, no delay, 30 / 25        +5.4         -9.2         not run
4 groups at their centre, no delay,         +14.1        +0.2         -7.9 to +29.7 ps
  30 / 25
the same with BUFx12 ahead of the gate      +9.4         -13.5        -4.7 to +48.9 ps
5 groups, BUFx2 ahead of each renorm2       +13.6        -4.1         -6.6 to +15.7 ps
  register, 30 / 25
the same, 40 / 35                           +12.8        -5.3         not run
==========================================  ===========  ===========  =============================

With the gate pulled toward the pin, its clock wire grew and the enable took
a hold buffer at FF (17 to 42 ps), which the setup side paid for. The ECO's
worst paths were the reduction's chain from the aligned partials through the
four-way sum and the leading-bit count into ``renorm2`` (4 to 16 ps short
of 0.709 ns); ``renorm2``'s own paths had 23 ps to spare, so a BUFx2 ahead
of each of its five registers moves that chain off the list. The row before
the last is commit a1444b8. Its ECO's worst path is ``part_exp_q[24]`` into
``u_reduce.aligned1_q`` at -4.1 ps in our own extraction, which read 5.1 ps
stricter than sign-off's on the reduction in *Tenth sign-off*.

Build
-----

``make build/flow/cpe_top/final.gds cpe_top_eco-views`` at commit a1444b8,
on the slices' build of this round, gave the same DEFs as the trial of the
row before the last (``cpe_top`` ``6e5a6cbdfd63e5fc``, ``cpe_top_eco``
``be069aa5e3604eeb``, SHA-256 prefixes). The slices' DEFs repeat those of
*Tenth sign-off* (``cpe_slice`` ``0415d4b52e5e36b2``, ``cpe_slice_eco``
``9599b411362b67ab``). The ECO touches 1,399 top instances (1.17%) and 882
slice instances (0.59%). SLVT is 15.7% of the top's cells (16.3% after the
ECO), 24.8% of the slice's (25.0%).

Sign-off runs
-------------

Every run went from a checkout of commit 47e36e1 (the slices, whose inputs
are the slice's layout and the top's RTL and bench as they stand since that
commit) or 802c4ad (the top), sharing one build, on 15 cores and 47 GB. The
machine's disk filled during the first top run (the trial builds), and the
tool session that had started the runs was restarted, which ended the
first top and slice ECO runs; the build's files were not touched, and both
were run again from the start. The kernel stopped three slice ECO runs for
memory: beside the slice's run and the trials, at ``-j 8`` beside the top's
run, and when flat timing started beside it.

``cpe_slice``: ``signoff run signoff/cpe_slice.toml -j 6 --record``, 66
minutes::

    SIGNOFF PASS cpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +19.8 ps at SS, hold +6.0 ps at FF, 122.2 mW, IR 0.32% VDD and VSS,
DRC on 85 of 425 windows, mutants 90% and 70% control, as in *Tenth
sign-off*: the layout is the same.

``cpe_top``: ``signoff run signoff/cpe_top.toml -j 6 --record``, 2 h 22 min::

    PASS  clocks       16 of 16 items passed, 7528 s
    SIGNOFF PASS cpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +20.1 ps at SS, on ``pred_ready`` into the pin gate's enable, and hold
+7.9 ps at FF (``u_reduce.u_rsqrt``); outputs +68.8 ps of setup at SS and
+46.4 ps of hold at FF. The port registers stand within 16.6 ps of the
``clk`` mean at SS (``pred_data[153]``, limit 37 ps), 11.7 ps at TT and 8.4
ps at FF; the largest clock slew is 52.2 ps at TT (``pin_toggle``, limit
60). Power 591.4 mW at the workload with each slice's 122.2 mW, IR 1.65%
VDD (11.5 mV) and 1.63% VSS, DRC on 511 of 2,552 windows, LVS, routing and
levels passed. Mutants caught 90% and 90% of the control ones; the control
survivors are the top's ``older`` (``cpe_mgs_scheduler``, stuck at 0) and a
slice's work store ``enable``, and the others a bit of ``commit_count`` in
an MGS context, ``cmd_valid_q[0]`` at the top and a history SRAM's
``read_issued``, as in *Tenth sign-off*. The size check counts 76,012 top
cells, buffers and ties aside.

``cpe_slice_eco``: ``signoff run signoff/cpe_slice_eco.toml -j 6 --record``,
65 minutes, alone::

    SIGNOFF PASS cpe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +8.5 ps at SS, hold +5.4 ps at FF, 126.4 mW, IR 0.34%, frozen 0
changes, mutants 90% and 70% control.

``cpe_top_eco`` has had no full run: it needs the slice ECO's report, and
two top runs do not fit this machine's memory beside each other. Sign-off's
slack and clock checks alone (``signoff run signoff/cpe_top_eco.toml --only
slack,clocks -j 2``, 65 minutes, beside the top's run) passed::

    PASS  slack        45 of 45 items passed, 2270 s
    PASS  clocks       16 of 16 items passed, 3908 s
    SIGNOFF PARTIAL cpe_top_eco (not signed off): 2 passed; not run: lock, design, bench, ...

Setup +4.2 ps at SS (``part_exp_q[24]`` into ``u_reduce.aligned1_q``, which
our own extraction read at -4.1 ps), hold +4.9 ps at FF, outputs +83.0 ps of
setup and +45.3 ps of hold, the pin gate's enable +60.7 ps at TT, shift mode
+99.3 ps. The port registers stand within 13.0 ps of the mean at SS (limit
35.45 ps), and the largest clock slew is 50.2 ps at TT.

The ``cpe_top`` rows of ``signoff.csv`` are those of the base top's run
above, and the ``cpe_top_eco`` rows still those of *Ninth sign-off*.

Own checks
----------

On the layouts above: ``make check-vt`` and the ECO levels' (0 misses, SLVT
at most 25.0% at any level), ``make eco-count`` (slice 0.59%, top 1.17% of
instances touched) with its fault test, ``make check-floorplan`` (0 misses)
and the macro comparison's fault test, ``make equiv`` and the ECO netlists'
equivalence (all four EQUIVALENT), ``make scan-sim`` on both revisions (SCAN
PASS at both levels; the top's chains 32, 33, 35 and 37 hold 3,176 flops,
34, 36 and 38 hold 3,177, chain 39 160, each slice's eight 3,130 and
3,131), the four-state reset simulation on the RTL and on both revisions'
top netlists (BENCH PASS), ``make images`` and ``make handoff`` (a first
hand-off stopped when the disk filled, and passed when run again). The base
and ECO abstracts have the same 564 pins, shape by shape.

``make check-clock`` with sign-off's parasitics read the top in both
revisions with 0 misses of its own::

    cpe_top      SS  clk mean 535.5 ps, port offsets -8.1 to +16.5 ps
    cpe_top      FF  clk mean 367.1 ps, port offsets -6.6 to +8.4 ps
    cpe_top_eco  SS  clk mean 535.5 ps, port offsets -8.2 to +13.0 ps
    cpe_top_eco  FF  clk mean 367.1 ps, port offsets -6.7 to +5.1 ps

The ECO revision's record reads the parasitics of its slack and clock run.
``make flat-timing`` on the base (OpenROAD's timer, both levels' netlists
with sign-off's parasitics and constraints) passed its func sessions at SS
(setup +19.8 ps, hold +19.1 ps) and FF (hold +3.4 ps, from
``u_slice1/part_exp[3]`` into ``part_exp_q[11]`` across the slice's edge,
where the slice's output net carries only its slice SPEF) and its shift
session at FF (hold +3.4 ps). The kernel stopped the shift session at SS for
memory (15 GB, beside the slice ECO's sign-off run), so the target failed,
and the ECO revision was not run. A first start had been stopped to give a
sign-off run the memory. The CI command was not run on this machine in this
round.
