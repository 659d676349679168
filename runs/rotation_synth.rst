Trial synthesis of the history rotation
=======================================

The top with the history rotation (*Siliguri-CPE implementation plan*,
section *History rotation unit*) first synthesized to 77,489 cells and missed
the 740 ps clock by 125 ps by the layout estimate, while the frozen RTL meets
it with 1 ps to spare. When one path is far out of reach, synthesis relaxes
the whole clock and builds every path for the longer period, so the worst
paths that it lists (the reduction's alignment and the reciprocal square
root) were untouched logic and told us nothing.

Diagnosis
---------

We found the cause by cutting one group of paths at a time with false paths
in a constraint file of our own (not part of the flow) and synthesizing
again, which takes under a minute. Cutting every path from and to the
rotation unit's own registers still missed by 100 ps. Cutting the paths into
the AR unit's eight accumulators, the job's four and the rotation's four,
came within 10 ps, while cutting either set alone missed by 75 ps and
108 ps. Both accumulate paths were out of reach. In the reviewed RTL each
product register fed two 36-bit adders of three operands, one for each set
of accumulators, and one register (``stage2_first``) selected the base of all
576 accumulator bits through a buffer tree, since synthesis keeps registers
as written and cannot copy them. Giving each column its own select registers
brought the miss to 33 ps, still a relaxed clock.

Fix
---

The job's and the rotation's accumulators now share one adder per column.
Only one set loads in a cycle, so the base of the sum is chosen by three
select bits per column (job accumulator, rotation accumulator, or the
rotation's ``2^(MU+12)`` seed), each column with its own copy. The product
registers drive one adder again, as in the frozen RTL. That met the clock
with 6 ps.

The next path then ran inside the rotation unit, from its step counter
through the choice of ``e[j]`` and ``ER``, ``s = max(e[j] - 14, ER - 30)`` and
``e[j] - s`` into the shift register of an update, at 6 ps. The update's first
operation now keeps ``e[j]`` and ``ER``, and the shifts are formed from them in
the next cycle. They are needed two cycles later at the earliest, so no
cycle of the unit's schedule moved.

Results
-------

.. list-table:: Top, synthesized at 740 ps (slack by the layout estimate)
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Cell area (um2)
     - Slack (ps)
     - Worst path
   * - frozen
     - 64,515
     - 18,760
     - 10,372
     - +0.6
     - reduction alignment
   * - history rotation, as reviewed
     - 77,489
     - 21,399
     - 12,218
     - -125.4
     - reduction alignment (clock relaxed)
   * - select registers per column
     - 78,890
     - 21,406
     - 12,336
     - -32.5
     - AR multiplier, second stage (clock relaxed)
   * - shared accumulator adder
     - 77,558
     - 21,406
     - 12,197
     - +5.8
     - reduction renormalization
   * - shared adder, exponents over two cycles
     - 77,297
     - 21,414
     - 12,179
     - +1.7
     - AR multiplier, first stage (frozen logic)

Every bench run passes bit for bit on the last RTL, with the same figures as
before (``snapshot_cycles`` 32, ``two_user_cycles`` 48).

Not checked
-----------

Only the estimate of synthesis was run. The top with the rotation has not
been placed or routed, and its netlist has not been proved equivalent to the
RTL. A margin of 2 ps is no more than the frozen RTL has, and the estimate
moves by a few picoseconds with small changes of the text, so the first
placement of the top is the real test. The top gains 2,654 registers and
1,807 um2 of cells (17%) inside the fixed outline.

First layout
------------

The branch's RTL at commit 711e792 was taken through the whole flow of both
levels (a build of its own, from synthesis, with the grid of the base). The
top placed at +26.0 ps of setup, but global routing found 6% of the die
asking for more tracks than detailed routing can fill, up to 146% near
(221.2, 179.0) um, where the channel meets the spine, and setup fell to
-537.5 ps (history SRAM read data and the AR multiplier operands). After
detailed routing the flow read -124.4 ps (``u_ar.rotation_accumulator_q`` to
``u_ar.history_wdata``, the AR multipliers' operand taps, and the prediction
output's bus words), with hold at +5.2 ps. The AR unit and the rotation need
a placement region in the north band beside the history SRAMs before this
layout can close.

Saturated coefficients
----------------------

Review finding 35 was then built into the RTL: the reduction forms the
unsaturated projection ``u`` and the excess ``d = u - c`` beside ``c``, every
AR job writes ``d`` to history slot ``ptr+1``, each epoch carries a mask of
its saturated groups through the spill queue and the MGS context, and the
rotation's start adds ``d_g c_g^H`` for the groups in the mask. The rotation
accumulators grew from 36 to 37 bits for the larger sums. The
``history_rotation`` case, which failed at prediction 133 before, now passes
bit for bit, and so does every other bench run, with the same figures
(``snapshot_cycles`` 32, ``two_user_cycles`` 48).

The extra history write first went after the job's write of ``c``, as a
sixth step. Every bench run but one passed. The workload failed on its
counters, 1,000 cycles after its last prediction::

    ERROR at 27221.587 ns [workload]: ring access 00210005 answered OK with 0000007d, expected 00000080 under mask ffffffff

``COMMITS`` read 125 of 128. The rotation unit has no margin in the workload
(*Siliguri-CPE implementation plan*, section *History rotation unit*), and
the sixth step took one more cycle a job from the rotation's history reads,
so more epochs were still waiting at the end. Moving the write of ``c`` to
step 1 kept the port busy for five steps, but then a rotated slot's write in
step 1 held the job back, and the rotation's slot ends waited in turn for
the pending job. Rotations in the workload averaged 269 cycles against 260,
and ``COMMITS`` still read 125. The job now writes ``c`` in its start cycle,
where the rotation issues nothing, and ``d`` in step 5. The pointer is
looked up when the coefficients arrive, so that the start cycle has it. With
that, the rotation's cycle counts in the workload are those of the branch
before this change (222 to 264 cycles, 259.9 on average, last commit in the
same cycle), and jobs wait at most six cycles for rotated writes, as before.
The counts come from a monitor bound into a build of our own, outside the
project.

Two new assertions check when a saturated group joins its epoch's mask. On a
copy of the RTL that held the sequencer's flag back by a number of cycles
given at run time, ``test=taps`` passed at 0, 6 and 7 cycles, failed the
spill queue's assertion (mark after a context could take the entry) at 8 to
12, and failed the sequencer's (flag outside its accumulation frame) at 23
and 24.

Trial synthesis of both of these versions missed the clock, by 322.6 and
361 ps, and the relaxed clock again hid the cause (the AR multiplier's
first stage and the reduction's alignment). For the second, each of the AR
unit, the reduction and the sequencer met 740 ps when synthesized alone, and
the top met with every path from and to the AR unit cut, so the miss was
inside the AR unit at the top's figures. With the output ports cut
instead, the relaxed run named the rotation's choice of operands
(``operand_line`` to ``operand_x``). There the operation on ``d_g`` took its
tap operand back from the rotation's operand register, one more input on the
path from the history words through the conjugate into that register. That
operation now leaves the register as the operation on ``c_g`` before it
loaded it, behind a clock gate of its own, so the path is as before. The
next build met by 2.5 ps by the estimate, which points at that path but
does not prove it, since each change of the text draws the cells anew. Its
timing of the whole netlist missed by 15 ps at the ``pred_data`` output
registers, which this change does not touch. The final RTL, with the write
of ``c`` in the job's start cycle, meets by 0.8 ps.

.. list-table:: Top, synthesized at 740 ps (slack by the layout estimate)
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Cell area (um2)
     - Slack (ps)
     - Worst path
   * - history rotation, as on the branch (synthesized again)
     - 77,297
     - 21,414
     - 12,179
     - +1.7
     - AR multiplier, first stage
   * - finding 35, ``d`` written in step 6
     - 75,073
     - 21,806
     - 12,074
     - -322.6
     - AR multiplier, first stage (clock relaxed)
   * - ``d`` operation keeps the tap register, ``c`` written in step 1
     - 78,773
     - 21,806
     - 12,427
     - +2.5, whole netlist -15
     - ``pred_data`` output port
   * - final: ``c`` written in the job's start cycle
     - 78,893
     - 21,806
     - 12,453
     - +0.8
     - AR multiplier, first stage (frozen logic)

The top gains 392 registers and 273 um2 of cells over the branch: the
excess ``d`` in the AR unit's collection and job registers (224) and at the
top (32), the masks, and the wider accumulators. SLVT is 3.1% of the
cells (2.7% before).

Not checked
~~~~~~~~~~~

As before, only the estimate of synthesis was run, and 0.8 ps is less margin
than the branch had. The netlist has not been placed, routed or proved
equivalent to the RTL. No bench run holds eight saturated groups in one
epoch, so the cycle counts for that case remain estimates. The rotation's
seed ``2^(MU+12)`` was formed with a 5-bit shift amount, which wraps for
``MU`` of 20 to 22. This is now 6 bits wide. No bench run rotates history at
such an ``MU`` with taps that read the history, so neither version was
seen to differ in the bench.
