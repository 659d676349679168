Siliguri-CPE implementation plan
================================

The channel prediction engine tracks, for each of 64 users, a rank-4 basis of
the 64-antenna space of a massive-MIMO radio. Every SRS snapshot is projected
onto the user's basis, the four coefficients are run through an order-4
complex AR filter, and the prediction is expanded back to 64 antennas for the
beam-weight engine. At the end of each epoch the user's accumulated working
columns are re-orthonormalized by modified Gram-Schmidt (MGS) and committed as
the new basis.

The block is one hierarchy: a top level ``cpe_top`` and four copies of one
hardened partition ``cpe_slice``, each owning 16 antennas. This document is the
specification that the reference model, the RTL and the testbench are written
from. The ports, the ring protocol and the register map are in the interface
document (*Siliguri-CPE interface*).

Number formats
--------------

All complex values are pairs of signed integers (I, Q). The following helpers
are used throughout. Every shift is arithmetic.

.. list-table::
   :header-rows: 1

   * - Name
     - Definition
   * - ``rnd(x, s)``
     - ``floor((x + 2^(s-1)) / 2^s)`` for ``s > 0``, and ``x * 2^(-s)`` for ``s <= 0`` (round half up)
   * - ``sat16(x)``
     - ``x`` clamped to [-32767, 32767] (symmetric)
   * - ``mc(x)``
     - magnitude code: ``x`` if ``x >= 0``, else ``-x - 1`` (the bitwise inverse)
   * - ``bitlen(x)``
     - number of bits of the unsigned ``x`` (``bitlen(0) = 0``)
   * - ``norm_shift(v)``
     - ``max(0, bitlen(OR of mc() over every I and Q component of v) - 15)``
   * - ``conj(a) * b``
     - ``(ar*br + ai*bi, ar*bi - ai*br)``
   * - ``a * b``
     - ``(ar*br - ai*bi, ar*bi + ai*br)``

``rnd`` and ``sat16`` apply to I and Q separately. A value written
``sat16(rnd(v, s))`` for a vector ``v`` rounds and saturates each component.

.. list-table:: Stored formats
   :header-rows: 1

   * - Quantity
     - Format
     - Value
   * - sample ``h`` (SRS input)
     - 16-bit I/Q integer
     - ``-32768`` is saturated to ``-32767`` at ingest
   * - basis entry ``q``
     - 16-bit I/Q, Q1.15
     - ``q / 2^15``
   * - coefficient ``c``, prediction coefficient ``p``
     - 16-bit I/Q integer
     - ``(q^H h) / 8`` in sample units
   * - AR tap ``a``
     - 16-bit I/Q, Q2.13
     - ``a / 2^13``; the default is ``a[1] = 8192``, ``a[2..4] = 0``
   * - prediction ``h_pred``
     - 16-bit I/Q integer
     - sample units
   * - epoch accumulator ``y``
     - 40-bit I/Q integer
     - ``h * conj(c)`` units
   * - working column (in MGS)
     - 16-bit I/Q mantissa ``m`` per antenna, one signed exponent ``e`` per slice and column
     - ``m * 2^e``

Algorithm
---------

Epochs
~~~~~~

Snapshots arrive one at a time, each for one user ``u`` and one subband group
``g``. An epoch is a run of snapshots of one user. A snapshot that carries
``srs_epoch_end`` closes its epoch. A snapshot whose user differs from the
previous accepted snapshot's, or whose group already occurred in the open
epoch, closes the open epoch and opens a new one. An epoch therefore holds one
to eight snapshots.

Projection
~~~~~~~~~~

For each basis column ``k``::

    S[k] = sum over n = 0..63 of conj(q[k][n]) * h[n]      (exact)
    c[k] = sat16(rnd(S[k], 18))

Each slice forms the sum over its own 16 antennas. The top adds the four
partials exactly before rounding.

Accumulation
~~~~~~~~~~~~

For the first snapshot of an epoch, for each column ``k`` and antenna ``n``::

    y[k][n] = (q[k][n] << MU) + h[n] * conj(c[k])

and for every later snapshot of the epoch::

    y[k][n] = y[k][n] + h[n] * conj(c[k])

``MU = min(MU_BASE + mu_boost[u], 22)``. ``MU_BASE`` is the configuration
register field (default 8) and ``mu_boost[u]`` is the user's boost, described
under *Dropped updates*. The bound of 22 and the eight-snapshot epoch keep
``y`` inside 40 bits, because ``32767 * 2^22 + 8 * 2^31 < 2^39``.

AR prediction
~~~~~~~~~~~~~

The history store keeps, for each user and group, the last four coefficient
vectors in four slots, with a 2-bit pointer ``ptr[u][g]`` to the oldest slot.
For a snapshot with coefficients ``c``::

    x1 = c
    x2, x3, x4 = slots ptr-1, ptr-2, ptr-3 (mod 4) of (u, g)
    P[k] = sum over i = 1..4 of a[u][i] * xi[k]                (exact)
    p[k] = sat16(rnd(P[k], 13))

``c`` is then written to slot ``ptr`` and ``ptr`` advances by one. After a core
reset the history is zero and every pointer is 0.

Expansion
~~~~~~~~~

For each antenna ``n``::

    E[n] = sum over k = 0..3 of q[k][n] * p[k]                 (exact)
    h_pred[n] = sat16(rnd(E[n], 12))

The basis ``q`` used by a snapshot's projection, accumulation and expansion is
the same: the basis after every update of the user's earlier epochs was
committed or dropped. The next epoch of a user therefore waits for the MGS of
its previous epoch before its first projection.

Spill
~~~~~

When an epoch closes, each slice converts its accumulators to working
columns. For slice ``s`` and column ``k``, with ``Y`` the slice's 16 antennas
of ``y[k]``::

    e[s][k] = norm_shift(Y)            (0 to 24)
    m[s][k] = sat16(rnd(Y, e[s][k]))

Modified Gram-Schmidt
~~~~~~~~~~~~~~~~~~~~~

MGS runs in right-looking order on the working columns ``w0..w3`` (``wk`` is
the spilled ``y[k]``)::

    for k = 1..3: before[k] = norm2(wk)
    for k = 0..3:
        after = norm2(wk)
        if after == 0, or k >= 1 and after * 2^(2*FLOOR) < before[k]: drop
        qk = scale(wk, after)
        for j = k+1..3: wj = wj - project(qk, wj) * qk

``FLOOR`` is the configuration register field (default 8). The comparison is
exact on the values that the block-floating-point pairs below represent.

**Norm.** Each slice sends ``Ns = sum over its antennas of mI^2 + mQ^2`` with
exponent ``2*e[s]``. The top aligns and adds::

    E = max over s of 2*e[s]
    N = sum over s of (Ns >> (E - 2*e[s]))          (floor)
    norm2 = N * 2^E

**Reciprocal square root.** With ``z = bitlen(N) - 1`` and ``j = floor(z / 2)``::

    xq  = N * 2^(22 - 2j)   (floor when 2j > 22; xq lies in [2^22, 2^24))
    idx = xq >> 17          (32 to 127)
    r0  = RSQRT_TABLE[idx]  = floor(2^15 / sqrt((idx + 0.5) / 32) + 0.5), at most 32767
    y0  = r0 * r0
    w   = (xq * y0) >> 22
    d   = 3 * 2^30 - w
    r1  = min(max((r0 * d) >> 31, 1), 32767)
    G   = j + E/2

``1 / sqrt(norm2)`` is ``r1 * 2^-(15 + G)``. The top sends ``r1`` and ``G``.

**Scale.** Slice ``s`` forms the new basis column from its mantissas::

    qk[n] = sat16(rnd(m[n] * r1, G - e[s]))

``G - e[s]`` is never negative. The result is Q1.15 and replaces the working
column, with exponent 0.

**Projection coefficient.** With ``qk`` in each slice, each slice sends
``Ps = sum over its antennas of conj(qk[n]) * mj[n]`` with exponent ``e[s]`` of
``wj``. The top aligns, adds and renormalizes::

    E  = max over s of e[s]
    R  = sum over s of (Ps >> (E - e[s]))           (floor, I and Q)
    f  = norm_shift(R)
    rm = sat16(rnd(R, f))
    ER = E + f

The coefficient's value is ``rm * 2^(ER - 15)``; the top sends ``rm`` and ``ER``.

**Update.** Slice ``s`` rewrites ``wj`` with a new exponent of its own, so that
the result is representable whatever the slice's share of the column was
before the update::

    P  = rm * qk[n]                  (complex, exact; value P * 2^(ER - 30))
    eB = ER - 14
    w  = max(e, eB) - 8
    A  = m << (e - w)  if e >= w, else m >> (w - e)          (floor)
    B  = P >> (w - ER + 30)                                  (floor; the shift is at least 8)
    T  = A - B
    f' = norm_shift(T over the slice's 16 antennas)
    m' = sat16(rnd(T, f'))
    e' = w + f'

Exponents are signed and fit eight bits.

Dropped updates
~~~~~~~~~~~~~~~

On a drop the user's basis stays as it was, the drop counter increments and
``mu_boost[u]`` rises by 2 (at most 8). On a commit, the four new columns
replace the basis together, the commit counter increments and ``mu_boost[u]``
falls by 1 (not below 0). A larger ``mu`` keeps the columns of a rank-deficient
channel apart, so that after a few dropped epochs the floor passes and the
basis moves toward the channel.

Reset state
-----------

After a core reset the sequencer writes the canonical basis
(``q[k][n] = 32767`` for ``n == k``, else 0), clears the history store and
every pointer, loads the default taps for every user and clears every
``mu_boost``. ``srs_ready`` stays low and ``core_ready`` stays low until this
initialization sweep ends; it takes 256 cycles of ``clk``.

Slice command interface
-----------------------

The four slices run in lockstep. Each cycle the sequencer sends every slice
one command word (``cmd_data``, type ``slice_cmd_t`` in ``cpe_pkg``) through a
register on each side of the boundary. A command carries three independent
fields: a lane operation, a working-store port operation and a basis commit.
Slice 0 gets ``INIT_ONE`` during the initialization sweep where the others get
``INIT_ZERO``; otherwise all four commands are equal.

Cycle 0 below is the cycle in which the command sits in the slice's input
register. Latencies are the ``LAT_*`` parameters of ``cpe_pkg``.

.. list-table:: Lane operations
   :header-rows: 1

   * - Operation
     - Reads
     - Effect
   * - ``PROJ`` (user, col)
     - basis ``user*4+col``, ``H_proj``
     - partial ``conj(q) * h`` on ``part_*`` in cycle ``LAT_PART``, exponent 0
   * - ``ACC`` (user, col, first, last, mu)
     - basis ``user*4+col`` if first, ``H_acc``, coefficient ``C[col]``
     - ``y[col] = (first ? q << mu : y[col]) + h * conj(C[col])``; if last, the spill register takes the spilled column and its exponent in cycle ``LAT_SPILL``
   * - ``SPILL`` (col)
     - ``y[col]``
     - the spill register takes the spilled column in cycle ``LAT_SPILL``
   * - ``EXP`` (user, col)
     - basis ``user*4+col``, coefficient ``P[col]``
     - ``X = (col == 0 ? 0 : X) + q * P[col]``; after col 3 the four expansion beats leave on ``expn_*`` in cycles ``LAT_EXPN`` to ``LAT_EXPN+3`` (antennas 0-3, 4-7, 8-11, 12-15 of the slice)
   * - ``NORM_R`` (ctx, col)
     - context column
     - partial ``sum(mI^2 + mQ^2)`` (in the I half of ``part_data``), exponent ``2e``, in cycle ``LAT_PART``
   * - ``NORM_S`` (ctx, col)
     - context column, coefficient ``MGS[ctx][col]`` (``r1``, ``G``)
     - column becomes ``q`` with exponent 0, and so does the context's pivot; visible to operations issued ``LAT_UPDATE`` cycles later
   * - ``PROJ_R`` (ctx, col)
     - context column, pivot
     - partial ``conj(pivot) * m``, exponent ``e``, in cycle ``LAT_PART``
   * - ``PROJ_U`` (ctx, col)
     - context column, pivot, coefficient ``MGS[ctx][col]`` (``rm``, ``ER``)
     - column updated with its new exponent; visible ``LAT_UPDATE`` cycles later
   * - ``INIT_ONE``, ``INIT_ZERO`` (user, col)
     - none
     - basis ``user*4+col`` written with the canonical column (slice 0) or zero

``hshift`` moves ``H_proj`` to ``H_acc`` and ``H_next`` to ``H_proj``. Lane
operations issued in the same cycle or later see the moved values, and
earlier ones the old values.

.. list-table:: Port operations (one 256-bit working-store access in cycle 0)
   :header-rows: 1

   * - Operation
     - Effect
   * - ``SNAP_WR`` (buffer, half, waddr)
     - writes beats ``2*half`` and ``2*half+1`` of snapshot buffer ``buffer`` to ``waddr``
   * - ``H_RD`` (half, waddr)
     - reads ``waddr`` into half ``half`` of ``H_next``, complete ``LAT_HRD`` cycles later
   * - ``WLOAD`` (ctx, col, half, waddr)
     - reads ``waddr`` into half ``half`` of context column ``col``; the exponent comes from the slice's exponent table entry ``waddr[6:1]``; visible ``LAT_WLOAD`` cycles later
   * - ``SPILL_WR`` (half, waddr)
     - writes half ``half`` of the spill register to ``waddr``; half 0 also writes its exponent to table entry ``waddr[6:1]``

A commit writes context column ``commit_col`` of context ``commit_ctx`` to
basis ``user*4+commit_col`` in cycle 0. It may only share a command with a
lane operation that does not use the basis store.

Coefficients reach the slice on ``coef_*``: ``C[0..3]`` (``coef_sel`` 0 to
3), ``P[0..3]`` (4 to 7) and ``MGS[ctx][col]`` (``8 + 4*ctx + col``), 32 bits
(Q in the high half) with a signed 8-bit exponent. A coefficient written in
cycle ``t`` is seen by commands in cycle ``t+1`` and later.

Slice pipeline
~~~~~~~~~~~~~~

Every slice operation has a fixed latency, so the sequencer schedules the
slices by counting cycles and no handshake crosses the boundary. Cycles are
counted from the command's input register (cycle 0), as above. A register
written in cycle ``n`` takes its new value at the clock edge that ends cycle
``n``. Lane operations read their registers (context columns, pivots,
exponents, coefficients, ``H_proj`` and ``H_acc``) in their cycle 1, while
commits, ``hshift`` and port operations read in cycle 0. A value written in
cycle ``n`` is therefore seen by lane operations issued in cycle ``n`` or
later and by commits, ``hshift`` and port operations issued in ``n+1`` or
later. The tables below are for ``LANES`` = 8; four lanes follow at the end.

.. list-table:: Lane pipeline stages
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - decode; basis and working-store access; commit read of the context column; ``hshift``
   * - 1
     - register reads; operands chosen among registers
   * - 2
     - basis word from the SRAM register; operand registers; a first ``ACC`` replaces ``y[col]`` with ``q << mu``; ``H_RD`` and ``WLOAD`` data written
   * - 3, 4
     - complex multiply (byte products, then their sum)
   * - 5
     - accumulation into ``y`` or the expansion sum; first level of the adder tree; update difference ``T = A - B``
   * - 6
     - second level of the adder tree into the ``part_*`` register; magnitude mask and norm shift over the slice; expansion beats saturated
   * - 7
     - rounding and saturation into the spill register or the context column

.. list-table:: Operation timing
   :header-rows: 1

   * - Operation
     - Reads (cycle)
     - Result
   * - ``PROJ``
     - basis (0), ``H_proj`` (1)
     - ``part_*`` in cycle 7, exponent 0
   * - ``ACC``
     - basis if first (0), ``C[col]`` and ``H_acc`` (1)
     - ``y[col]`` written in 2 (first) and in 5; with last, as ``SPILL``
   * - ``SPILL``
     - ``y[col]`` (6 and 7)
     - spill register (column and exponent) written in 7, used by ``SPILL_WR`` from cycle 8
   * - ``EXP``
     - basis (0), ``P[col]`` (1)
     - expansion sum written in 5; after col 3, ``expn_*`` beats 0 to 3 in cycles 8 to 11
   * - ``NORM_R``
     - column and ``e`` (1)
     - ``part_*`` in cycle 7, exponent ``2e``
   * - ``PROJ_R``
     - column, pivot and ``e`` (1)
     - ``part_*`` in cycle 7, exponent ``e``
   * - ``NORM_S``
     - column, ``e``, ``MGS[ctx][col]`` (1)
     - column and pivot written in 7, exponent 0
   * - ``PROJ_U``
     - column, ``e``, pivot, ``MGS[ctx][col]`` (1)
     - column and exponent written in 7
   * - ``INIT_ONE``, ``INIT_ZERO``
     - none
     - basis written in 0
   * - ``H_RD``
     - working store (0)
     - ``H_next`` half written in 2
   * - ``WLOAD``
     - working store (0), exponent table (2)
     - context half and exponent written in 2
   * - ``SPILL_WR``
     - spill register (0)
     - working store written in 0; exponent table written in 0 (half 0)
   * - ``SNAP_WR``
     - snapshot buffer (0)
     - working store written in 0
   * - commit
     - context column (0)
     - basis written in 0

The ``LAT_*`` parameters follow from this table. A column update is seen by
lane operations ``LAT_UPDATE`` = 7 cycles later and by a commit one cycle
after that, at 8. A ``WLOAD`` is seen by lane operations 2 cycles later and by
a commit at ``LAT_WLOAD`` = 3. An ``hshift`` moves the data of an ``H_RD``
issued ``LAT_HRD`` = 3 or more cycles before it. A snapshot beat in the
slice's ``snap_*`` input register in cycle ``a`` can be written by a
``SNAP_WR`` from cycle ``a+1``. A coefficient in the ``coef_*`` input register
in cycle ``t`` is written in ``t``, so it may reach the slice together with
the command that uses it, and commands issued before ``t`` read the old
value. ``r1`` and ``rm`` are taken from the I half and the complex word of
``coef_data``, ``G`` and ``ER`` from ``coef_exp``, and the exponents of
``C`` and ``P`` are not used.

For example, a ``PROJ_R`` issued in cycle 0 has its partial in the ``part_*``
register in cycle 7. If its coefficient reaches the slice in cycle 12
together with the ``PROJ_U``, the updated column is written in cycle 19 and
the next ``PROJ_R`` or ``NORM_R`` of it can be issued in cycle 19. A
``NORM_R`` in cycle 0 with its ``NORM_S`` in cycle 20 gives the scaled column
in cycle 27.

Some registers are read a few cycles after a later command could overwrite
them, so the sequencer keeps the spacings below. The slice checks the rules
for ``NORM_S`` and ``PROJ_U``, for ``EXP`` and for ``WLOAD`` with assertions.

.. list-table:: Command spacing
   :header-rows: 1

   * - Commands
     - Rule
   * - ``NORM_S``, ``PROJ_U``
     - at least 2 cycles apart, in any context
   * - ``ACC`` first of column ``k``
     - at least 4 cycles after an ``ACC`` of column ``k``, and 5 after a ``SPILL`` or last ``ACC`` of column ``k``
   * - other ``ACC`` of column ``k``
     - at least 2 cycles after a ``SPILL`` or last ``ACC`` of column ``k``
   * - ``SPILL_WR``
     - both halves of a spill issued in cycle ``t`` between ``t+8`` and ``t'+7``, where ``t'`` is the next ``SPILL`` or last ``ACC``
   * - ``EXP`` of col 3
     - at least 4 cycles apart
   * - ``WLOAD``, ``NORM_S``, ``PROJ_U``
     - never written into the same context column in the same cycle

At four lanes (``LANES`` = 4, ``SLOT_CYCLES`` = 2) lane ``l`` serves antennas
``4l`` to ``4l+3`` and basis SRAMs ``2l`` and ``2l+1``, both read in cycle 0.
A lane operation occupies two cycles, so the command after it carries no lane
operation (``INIT_ONE`` and ``INIT_ZERO`` do not count, because they never
enter the lanes). That command may still carry a port operation, a commit, an
``hshift`` and a coefficient, and none of them changes what the lane operation
before it reads, apart from the MGS coefficient described below. Every register is still read in cycle 1 for all four
antennas. Phase 0 (antennas ``4l`` and ``4l+1``) then passes the two MAC units
in the cycles of the eight-lane table, and phase 1 (``4l+2`` and ``4l+3``)
follows one cycle behind. The partial is summed over both phases, so it is
produced once per operation, and every stage from there on comes one cycle
later than at eight lanes.

.. list-table:: Operation timing at four lanes (where it differs)
   :header-rows: 1

   * - Operation
     - Reads (cycle)
     - Result
   * - ``PROJ``, ``NORM_R``, ``PROJ_R``
     - as at eight lanes
     - ``part_*`` in cycle 8
   * - ``ACC``
     - as at eight lanes
     - ``y[col]`` written in 2 and 3 (first) and in 5 and 6; with last, as ``SPILL``
   * - ``SPILL``
     - ``y[col]`` (7)
     - spill register written in 8, used by ``SPILL_WR`` from cycle 9
   * - ``EXP``
     - as at eight lanes
     - expansion sum written in 5 and 6; after col 3, ``expn_*`` beats 0 to 3 in cycles 9 to 12
   * - ``NORM_S``
     - as at eight lanes, ``MGS[ctx][col]`` also from the ``coef_*`` input register (1)
     - column and pivot written in 8, exponent 0
   * - ``PROJ_U``
     - as ``NORM_S``, but phase 1 of the column in cycle 2
     - column and exponent written in 8

This gives ``LAT_PART`` = 8, ``LAT_EXPN`` = 9, ``LAT_SPILL`` = 9 and
``LAT_UPDATE`` = 8, while ``LAT_WLOAD`` and ``LAT_HRD`` stay at 3. A commit
sees a column update 9 cycles after it. ``PROJ_U`` takes the column of phase 1
a cycle late, because the next update may reload the phase 0 copy before
phase 1 has used it. The difference is never visible, since no command
changes a column in the cycle after a lane operation on it. Port operations
and commits keep their eight-lane timing, and ``H_RD`` and ``WLOAD`` of half
``h`` fill lanes ``2h`` and ``2h+1``.

Two passes through the lanes would put one step of MGS one cycle over its
limit at four lanes, because the eight-lane slice already spends one cycle
more than the budget of 18, on the operand register of cycle 2. To win it
back, ``NORM_S`` and ``PROJ_U`` take their ``MGS[ctx][col]`` coefficient
straight from the ``coef_*`` input register when it holds that coefficient in
their cycle 1. At four lanes the coefficient may therefore reach the slice in
the cycle of its command or in the cycle after (``COEF_LEAD`` = 1, 0 at eight
lanes), and ``C`` and ``P`` keep the eight-lane rule. A ``PROJ_R`` in cycle 0
then has its partial in cycle 8 and its coefficient back in cycle 13, so the
``PROJ_U`` is issued in cycle 12 and the next ``PROJ_R`` or ``NORM_R`` of the
column in cycle 20. A ``NORM_R`` in cycle 0 has its ``NORM_S`` in cycle 20
(coefficient in 21) and the scaled column in cycle 28. Both steps are exactly
at their limits of 20 and 28.

The spacing rules keep their form. Updates may still be 2 cycles apart, a
first ``ACC`` of column ``k`` needs 4 cycles after an ``ACC`` of ``k`` and 5
after a ``SPILL`` or last ``ACC`` of ``k``, and both halves of a spill issued
in cycle ``t`` are written between ``t+9`` and ``t'+8``.
