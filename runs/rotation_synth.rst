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
