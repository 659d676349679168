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

Slice ``s`` holds antennas ``16s`` to ``16s+15``, which arrive in SRS beats
``4s`` to ``4s+3``, and forms the sum over them. The top adds the four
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

History rotation
~~~~~~~~~~~~~~~~

A history slot holds coefficients on the basis that was current when its
snapshot was projected. When an update of a user commits, every slot of the
user that can still be read (slots ``ptr-1``, ``ptr-2`` and ``ptr-3`` of each
of the eight groups) is rotated onto the new basis, so that the AR filter never
mixes bases. The exact rotation is ``x' = M x`` with ``M = Q_new^H Q_old``.
The top never sees the basis, which lives in the slices, but it holds what
``M`` is made of.

We write ``u[k] = rnd(S[k], 18)`` for a snapshot's projection before it is
saturated, so that ``c = sat16(u)``, and ``d = u - c`` for the part that the
saturation cut off, which is zero unless ``c`` saturated. The epoch's
accumulators are ``Y = 2^MU Q_old + sum of h c^H``, built with the saturated
``c``, and ``Q_old^H h = 8 u`` up to the rounding of ``u``, so
``Q_old^H Y = 8 C`` with::

    C = 2^(MU+12) I + sum over the epoch's snapshots of u c^H

MGS factors ``Y = Q_new R``, so ``M^H = Q_old^H Q_new = 8 C R^-1``. We get it
by taking ``Z = 8 C`` through the same column steps as the working columns,
with the coefficients that the reduction sends to the slices. ``Z`` behaves
as a fifth, four-entry slice of ``Y`` that contributes nothing to the norms
and projections. At the end its columns are ``M^H`` in Q1.15, and the history
is projected onto them like a snapshot onto a basis.

The excess ``d`` is kept in the history. Every AR job writes its snapshot's
``d`` (16-bit I/Q) to slot ``ptr+1`` of its user and group, the slot that it
has just read as ``x4``, before ``ptr`` advances. After the advance that slot
is slot ``ptr``, which neither the AR filter nor the rotation reads, and the
group's next job overwrites it with its ``c``. The slot stays unread after a
dropped update (nothing is rotated), after a core reset (the sweep clears it
with the rest of the history and sets every pointer to 0), in epochs of any
length, and for groups left out of an epoch, whose slots the start does not
read. A job writes
``d`` on every snapshot, zero when nothing saturated, so that the slot never
holds the excess of an older epoch, such as a dropped one. Each epoch also
has a mask ``D``, the groups of the epoch whose ``c`` saturated in any
component.

The inputs are the epoch's ``MU``, the set ``S`` of groups in the epoch, its
mask ``D``, and for each group ``g`` in ``S`` the coefficient vector ``c_g``
in slot ``ptr-1`` and the excess ``d_g`` in slot ``ptr``. Both are the
epoch's own, since no later snapshot of the user has been projected. The
other inputs are the coefficients of the update: ``r1[k]`` and ``G[k]`` of
the normalization of column ``k``, and ``rm[k][j]`` and ``ER[k][j]`` of the
projection of column ``j`` on pivot ``k``. Indices ``k``, ``j`` and ``l`` run
over 0 to 3.

**Start.** For each column ``k``::

    C[l][k] = sum over g in S of c_g[l] * conj(c_g[k])
            + sum over g in D of d_g[l] * conj(c_g[k]),  plus 2^(MU+12) if l == k   (exact)
    z[l]    = 8 * C[l][k]
    e[k]    = norm_shift(z[0..3])
    m[k][l] = sat16(rnd(z[l], e[k]))

``d_g`` is zero for a group outside ``D``, so this is the ``C`` above. A basis
column has unit norm and a snapshot is at most 32767 x sqrt(128) = 370,716
long, so ``|u|`` stays below 46,400 (46,335 for a flat full-scale snapshot on
a column of 2896+2896j). ``u`` therefore fits 17 bits and ``d``, below
13,700 in I or Q, fits 16. Each product in ``C`` is below ``2^31.1`` and the
``MU`` term adds at most ``2^34``, so ``|C| < 2^36`` (37 bits) and ``z`` fits
40 bits. Saturation keeps the sign of each component, so
``u_g[k] * conj(c_g[k])`` has a real part of 0 or more, the real part of
the diagonal of ``C`` is at least ``2^(MU+12)``, and ``e[k]`` is 1 to 24.

**Column steps**, in the order of the MGS::

    for k = 0..3:
        v[k][l] = sat16(rnd(m[k][l] * r1[k], G[k] - e[k]))
        for j = k+1..3:
            s  = max(e[j] - 14, ER[k][j] - 30)
            a  = sat16(rnd(rm[k][j], s - ER[k][j] + 30))              (complex)
            T[l] = m[j][l] * 2^(e[j] - s) - a * v[k][l]               (complex, exact)
            f  = norm_shift(T[0..3])
            m[j][l] = sat16(rnd(T[l], f))
            e[j] = s + f

``m`` is complex with exponent ``e``, and ``v[k]`` is Q1.15. ``e[j] - s``
is 0 to 14 and ``s - ER + 30`` is at least 0. ``G[k] - e[k]`` is 13 or more in
practice, because the column's norm bounds its entries, but ``rnd`` is
defined for a shift of either sign. ``|T| < 2^32``.

**Rotation.** Each of the 24 readable slots ``x`` of the user is replaced by::

    x'[k] = sat16(rnd(sum over l of conj(v[k][l]) * x[l], 15))

Slots are rotated in place, and ``ptr`` does not move. A dropped update
rotates nothing, since the basis stays.

**Accuracy.** The rounding of ``u`` sets the error, not the arithmetic.
Against the exact rotation, taken in floating point from the two committed
bases (``Q_int / 2^15``) and clamped to 32767 in I and Q like the slot
itself, every I and Q component of ``x'`` is within::

    1.5 + |x| * (|c_S| / 2^(MU+10) + 2^-12 + 2 * delta)

where ``|x|`` is the Euclidean norm of the slot's four coefficients, ``|c_S|``
that of all the epoch's ``c_g`` together, as saturated, and ``delta`` the
larger distance of the two bases from orthonormal, that is the largest entry
of ``|Q^H Q - I|`` (see *Modified Gram-Schmidt*). The second term follows from
``Q_old^H Y - 8 C = -8 sum of eps c^H``, where ``eps`` is the rounding of
``u`` (at most 0.5 a component), and from the ``mu`` term, which keeps the
smallest singular value of ``Y`` near ``2^(MU+15)`` or above. The last two
terms cover the two bases themselves. ``2^-12`` is for their Q1.15 entries and
matters for strong channels at a large ``MU``, where the second term is small:
a flat channel at 23,000 with ``MU`` 22 erred by 5.95, against 1.75 without
it. ``2 * delta`` is for a basis that an update committed close to its norm
floor, which can be far from orthonormal, and it applies also when ``CONFIG``
changed between the epoch that committed the old basis and this one. Without
it, rotations erred by up to 1.1 times the bound at the default ``CONFIG``,
and by over 3,000 times on an old basis 0.69 from orthonormal. With it, model
runs over every ``MU_BASE`` and ``FLOOR`` value, also with ``CONFIG`` changed
between epochs, stayed within 0.76 of the bound in about 600,000 commits. In a
model run of 24 users of rank 1 to 4, amplitudes of ``2^9`` to ``2^14.5`` and
95 commits, the largest error was 0.31 of the bound without its last two terms
(125 on a slot whose largest component was 16,806, for a user near full
scale), and with amplitudes of ``2^11`` to ``2^13`` it stayed below 6.

The bound holds whether or not a ``c_g`` saturated. For the flat full-scale
snapshot on a converged column of 2896+2896j (``u[0]`` = 46,335 against
``c[0]`` = 32,767) a rotated slot errs by 3 against a bound of 4,119 at ``MU``
8, and by 6 against 23.7 at ``MU`` 22. A start from ``c c^H`` alone erred by
9,585 and 771 there (*Design review*, section *Review of the history
rotation*). A channel along that column at a modulus of 36,000, with a random
phase in each group so that some groups saturate and others do not, stays
within 0.01 of the bound at ``MU`` 12, where the start from ``c c^H`` reached
2.8 times the bound (2,142 against 759). In a model run of 16 users of rank 1
to 4 at ``2^14.6`` to ``2^15.6``, which clip at ingest, with ``MU`` from 0 to
22 and 476 commits, 20 of them with saturated coefficients, the largest error
was 0.21 of the bound in a saturated epoch and 0.36 in an unsaturated one.

For a static channel that lies in the span of the user's basis, for example
samples on antennas 0 to 3 only after a reset (the span of the canonical
basis), taps ``(2, -1, 0, 0)`` (16384 and -8192) predict the channel itself:
``2c - x2`` is the channel's coefficient vector on the new basis, up to the
rounding of both coefficient vectors and of the rotation. The rule holds for
each user and group separately: from the second snapshot of a user and group
after a reset on, every prediction of that user and group must be within 64 of
the sample, in I and in Q on every antenna. The first snapshot of a user and
group after a reset finds ``x2 = 0`` and predicts ``2c``, twice the channel,
even when it comes in a later epoch of the user. The rule assumes that ``c``
does not saturate, since a saturated ``c`` predicts less than the channel
whatever the rotation does. The rule also needs ``MU_BASE`` of 8 or more, or
``FLOOR`` of 4 or less. Below that ``MU_BASE`` and above that ``FLOOR`` an
update can commit close to its norm floor, and the same channels err by up to
4,625 (``MU_BASE`` 0 with ``FLOOR`` 12 to 15). Within that range the reference
model meets the rule, at every ``CONFIG`` value, for channels of rank 1 to 4
at amplitudes of ``2^11`` and ``2^13`` a sample in eight epochs of eight
groups, but at the default ``CONFIG`` misses it by 86 to 486 at ``2^14``
(ranks 1, 2 and 4) and ``2^14.5`` (every rank), which is still open. Without
the rotation the same runs err by hundreds to thousands for the first few
epochs.

Status: specified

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

A committed basis is orthonormal to within ``2^-9 / sqrt(rho)`` (the largest
entry of ``|Q^H Q - I|``), where ``rho`` is the smallest ratio
``after / before`` over columns 1 to 3. A commit has ``rho`` of at least
``2^(-2*FLOOR)``, so near the default floor a basis can be several hundredths
from orthonormal. In model runs over every ``MU_BASE`` and ``FLOOR`` value,
also with ``CONFIG`` changed between epochs, every committed basis stayed
within 0.79 of this figure, and those committed with ``rho`` between ``2^-16``
and ``2^-15`` reached 0.066.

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

On a drop the user's basis stays as it was, and so does its history, which
is not rotated. The drop counter increments and ``mu_boost[u]`` rises by 2
(at most 8). On a commit, the four new columns
replace the basis together, the user's history is rotated onto them
(*History rotation*), the commit counter increments and ``mu_boost[u]``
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

Floorplan
---------

The RTL is frozen (see *RTL freeze* below), and both outlines are fixed at
the figures that the sizing rule below gave for the frozen RTL: the slice die
is 243.32 x 163.08 um and the top die 572.78 x 434.43 um.

**Slice.** The core is the synthesized cell area over 62% plus the macros
with their 2 um halos, at 1.5:1, and never narrower than the basis row. The
eight basis SRAMs stand in one row along the outer edge (north in the R0
view), SRAM ``l`` above lane ``l``, neighbouring macros facing each other
across four 15 um pin channels. The four working-store SRAMs stand in two
facing stacks near the inner edge (east in R0), where the snapshots enter.
Every slice pin is on the inner edge, on M4, grouped from south to north in
the order of the spine's logic: ``part_*``, ``cmd_*``, ``coef_*``,
``snap_*``, ``expn_*``, then clock, reset and scan, in a band from 10 to
95 um up the edge. The band keeps 8 um clear of the corner that faces the
top's channel, where the channel buses turn into the spine. The slice routes
on M2 to M6, with its supply pins on M6.

At four lanes the synthesis gave 17,988 um2 of cells, so

- core = 17,988 / 0.62 + 9,747 (macros and halos) = 38,760 um2,
- 241.2 x 160.9 um of core, a die of 243.32 x 163.08 um (1.49:1),
- 61.9% starting utilization as placed.

At eight lanes the same rule gave 270.81 x 181.44 um from 23,737 um2.

**Top.** The slices stand 2x2 (NW ``R0``, NE ``MY``, SW ``MX``, SE ``R180``),
each inner edge toward a central spine 78 um wide, with a plain 12 um channel
between the slice rows. The spine holds the reduction, the reciprocal square
root, the sequencer, the slice port registers and the pairing of expansion
beats. The history SRAMs and the tap SRAM stand in one row along the north
edge, centred on the spine. The row opens a bay as wide as the spine (78 um)
between the second history pair and the tap SRAM's channel, right above the
spine, and the AR unit with the history rotation places there, between the
SRAMs whose words it reads. Without the bay that logic crowded the spine's
top and the two ends of the row, where each multiplier was split between
the ends, and global routing overflowed. SRS pins are on the west edge and prediction pins
on the east edge, both where the channel meets the edge; ring, clock, reset
and test pins are on the south edge at the foot of the spine. Macros are
never turned by 90 degrees. The top routes on M1 to M7 and builds its grid on
M8 and M9, with M7 straps down to the slices' M6 supply pins. With the four-lane
slice the outline is 572.78 x 434.43 um (1.32:1): two slices and the spine
across, and two slices, the channel and the 84 um SRAM row up.

Size
----

The sizing parameter is at the end of its range (four lanes), so the planned
size is now the measured one. At four lanes the slice synthesizes to 120,004
standard cells (17,988 um2) and the logic of the top level itself to 64,515
(10,372 um2), so four slices and the top make 544,531 cells against the
estimate of about 310,000 (68,000 a slice and 35,000 for the top). Routed,
with scan, clock trees and repair buffers, they are 144,050 and 86,888 cells,
663,088 in all. Sign-off runs each level apart, and the slice's full run
fits this machine at 144,050 routed cells. The tables
below split both levels by the units of the RTL, for the synthesized netlist
and for the routed one, so that the difference can be read unit by unit.

``make unit-area`` writes the tables to ``build/flow/LEVEL/unit_area.txt``
from ``synth.v`` and ``final.v`` with ``flow/unit_area.py``. The area of a
cell is its LEF size. SRAMs and, at the top, the slices are macros and are
listed apart, outside every figure of the tables. Share is a row's part of the
level's standard-cell area without fill and tap cells. A row in bold is the
sum of the rows below it that carry its name. Registers are flip-flops and
latches, without the clock gates, and their count is the same in both netlists
because the scan swap keeps every flop and its name.

Slice
~~~~~

.. list-table:: Slice cells by unit
   :header-rows: 1
   :widths: 34 9 10 10 7 10 10 7

   * - Unit
     - Registers
     - Synthesized cells
     - Area (um2)
     - Share
     - Routed cells
     - Area (um2)
     - Share
   * - **lanes**
     - 21,168
     - 106,704
     - 15,704.1
     - 87.3%
     - 115,612
     - 18,069.4
     - 81.7%
   * - lanes: epoch accumulators (y)
     - 5,120
     - 20,230
     - 3,245.0
     - 18.0%
     - 22,651
     - 3,816.5
     - 17.3%
   * - lanes: MGS columns and pivots
     - 5,120
     - 25,144
     - 3,482.3
     - 19.4%
     - 27,627
     - 4,147.7
     - 18.7%
   * - lanes: complex multipliers
     - 2,600
     - 29,015
     - 3,908.3
     - 21.7%
     - 30,220
     - 4,217.3
     - 19.1%
   * - lanes: snapshot registers
     - 1,536
     - 2,106
     - 474.8
     - 2.6%
     - 2,249
     - 599.0
     - 2.7%
   * - lanes: operands, update, rounding, beats
     - 6,792
     - 30,209
     - 4,593.7
     - 25.5%
     - 32,865
     - 5,288.9
     - 23.9%
   * - lane adder tree
     - 208
     - 1,174
     - 185.4
     - 1.0%
     - 1,294
     - 211.5
     - 1.0%
   * - basis store
     - 520
     - 3,224
     - 511.3
     - 2.8%
     - 4,752
     - 661.0
     - 3.0%
   * - working store
     - 260
     - 1,321
     - 215.4
     - 1.2%
     - 2,322
     - 311.6
     - 1.4%
   * - snapshot buffers
     - 1,024
     - 1,173
     - 307.5
     - 1.7%
     - 1,245
     - 389.2
     - 1.8%
   * - exponent table
     - 512
     - 683
     - 175.7
     - 1.0%
     - 701
     - 217.2
     - 1.0%
   * - coefficients
     - 576
     - 659
     - 176.1
     - 1.0%
     - 661
     - 225.7
     - 1.0%
   * - MGS exponents
     - 174
     - 926
     - 136.9
     - 0.8%
     - 962
     - 152.7
     - 0.7%
   * - ports and command pipeline
     - 600
     - 4,132
     - 574.7
     - 3.2%
     - 5,757
     - 776.3
     - 3.5%
   * - clock tree
     -
     - 0
     - 0.0
     - 0.0%
     - 1,524
     - 389.5
     - 1.8%
   * - scan chains and scan enable
     -
     - 0
     - 0.0
     - 0.0%
     - 9,220
     - 717.1
     - 3.2%
   * - unattributed
     -
     - 8
     - 0.6
     - 0.0%
     - 0
     - 0.0
     - 0.0%
   * - **total**
     - 25,042
     - 120,004
     - 17,987.8
     - 100.0%
     - 144,050
     - 22,121.2
     - 100.0%
   * - fill and tap (outside the total)
     -
     -
     -
     -
     - 272,868
     - 7,498.1
     -

The synthesized total is the 17,988 um2 from which the slice outline was sized
(see *Floorplan*). The eight basis SRAMs (``fakeram_256x64``) add 5,617.9 um2
and the four working-store SRAMs (``fakeram7_128x64``) 1,444.6 um2.

Top
~~~

.. list-table:: Top cells by unit, slices excluded
   :header-rows: 1
   :widths: 34 9 10 10 7 10 10 7

   * - Unit
     - Registers
     - Synthesized cells
     - Area (um2)
     - Share
     - Routed cells
     - Area (um2)
     - Share
   * - slice boundary registers
     - 1,737
     - 4,375
     - 734.6
     - 7.1%
     - 5,637
     - 973.1
     - 6.9%
   * - SRS ingest
     - 731
     - 1,639
     - 320.6
     - 3.1%
     - 3,181
     - 496.1
     - 3.5%
   * - **sequencer**
     - 2,381
     - 6,313
     - 1,099.0
     - 10.6%
     - 6,605
     - 1,312.6
     - 9.4%
   * - sequencer: MGS scheduler and contexts
     - 206
     - 899
     - 123.4
     - 1.2%
     - 967
     - 144.0
     - 1.0%
   * - sequencer: epoch tracker
     - 701
     - 902
     - 227.8
     - 2.2%
     - 939
     - 289.8
     - 2.1%
   * - sequencer: spill queue
     - 130
     - 398
     - 65.2
     - 0.6%
     - 406
     - 75.9
     - 0.5%
   * - sequencer: prediction coefficient store
     - 768
     - 918
     - 232.3
     - 2.2%
     - 967
     - 292.8
     - 2.1%
   * - sequencer: schedule and scoreboard
     - 576
     - 3,196
     - 450.2
     - 4.3%
     - 3,326
     - 510.0
     - 3.6%
   * - reciprocal square root
     - 646
     - 5,575
     - 747.7
     - 7.2%
     - 5,856
     - 838.5
     - 6.0%
   * - reduction
     - 1,196
     - 6,795
     - 947.4
     - 9.1%
     - 7,054
     - 1,073.8
     - 7.7%
   * - **AR unit**
     - 4,600
     - 26,472
     - 3,688.6
     - 35.6%
     - 31,268
     - 4,525.7
     - 32.3%
   * - AR unit: complex MACs
     - 1,712
     - 16,080
     - 2,174.4
     - 21.0%
     - 18,049
     - 2,550.2
     - 18.2%
   * - AR unit: history slot pointers
     - 1,024
     - 4,167
     - 538.8
     - 5.2%
     - 4,263
     - 624.6
     - 4.5%
   * - AR unit: history and tap store ports
     - 1,065
     - 3,390
     - 494.8
     - 4.8%
     - 4,576
     - 668.2
     - 4.8%
   * - AR unit: jobs, operands, tap loading
     - 799
     - 2,835
     - 480.6
     - 4.6%
     - 4,380
     - 682.7
     - 4.9%
   * - **prediction output**
     - 6,991
     - 11,596
     - 2,565.4
     - 24.7%
     - 14,420
     - 3,322.1
     - 23.7%
   * - prediction output: prediction buffers
     - 6,144
     - 6,688
     - 1,818.8
     - 17.5%
     - 7,428
     - 2,330.6
     - 16.6%
   * - prediction output: bus, skid and pin registers
     - 847
     - 4,908
     - 746.7
     - 7.2%
     - 6,992
     - 991.5
     - 7.1%
   * - core registers
     - 309
     - 1,178
     - 182.5
     - 1.8%
     - 1,238
     - 210.6
     - 1.5%
   * - ring crossing
     - 6
     - 10
     - 2.0
     - 0.0%
     - 10
     - 2.0
     - 0.0%
   * - ring node
     - 159
     - 546
     - 82.1
     - 0.8%
     - 666
     - 103.7
     - 0.7%
   * - reset synchronizers
     - 4
     - 7
     - 1.6
     - 0.0%
     - 17
     - 2.3
     - 0.0%
   * - clock tree
     -
     - 0
     - 0.0
     - 0.0%
     - 1,492
     - 381.4
     - 2.7%
   * - scan chains and scan enable
     -
     - 1
     - 0.1
     - 0.0%
     - 9,444
     - 775.1
     - 5.5%
   * - unattributed
     -
     - 8
     - 0.6
     - 0.0%
     - 0
     - 0.0
     - 0.0%
   * - **total**
     - 18,760
     - 64,515
     - 10,372.2
     - 100.0%
     - 86,888
     - 14,017.1
     - 100.0%
   * - fill and tap (outside the total)
     -
     -
     -
     -
     - 1,820,254
     - 52,703.6
     -

The eight history SRAMs (``fakeram_256x128``) add 11,235.8 um2, the tap SRAM
(``fakeram7_256x32``) 351.1 um2 and the four slices 158,725.1 um2.

Against the estimate
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Cells against the estimate
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Over the estimate
     - Routed
   * - slice
     - 68,000
     - 120,004
     - 76%
     - 144,050
   * - top, own logic
     - 35,000
     - 64,515
     - 84%
     - 86,888
   * - block, four slices and the top
     - about 310,000
     - 544,531
     - 76%
     - 663,088

Nearly nine tenths of the slice is lanes, and most of a lane is state kept for
every antenna rather than for every MAC unit. The epoch accumulators, the
working columns and pivots of both MGS contexts and the snapshot registers
hold 11,776 of the 25,042 registers and take 47,480 cells with their adders
and selects, which is 40% of the slice before any multiplier is counted. The
eight-lane build came to about 168,000 cells, so we read the part that does
not grow with the lanes as about 72,000 cells, which is already more than the
whole slice was estimated at. At the top, the AR unit (26,472 cells) and the
prediction output (11,596) together exceed the 35,000 estimated for the whole
level. The four complex MACs of the AR unit take 16,080 cells and its 1,024
bits of history slot pointers, with their selects, 4,167. The 6,144 registers
of the prediction buffers take 6,688.

Layout adds 20% to the cells of the slice and 35% to those of the top. About
two fifths of the addition at both levels is the scan
row (9,220 and 9,444 cells), mostly hold buffers on the chains for shift
mode. Most of the rest is repair buffers inside the units, and the clock trees
take 1,524 and 1,492 cells. Scan flops are larger than the flops that
synthesis chose, so register area grows by about a quarter at both levels
(7,308 to 9,179 um2 in the slice, 5,472 to 6,920 um2 at the top).

How cells are attributed
~~~~~~~~~~~~~~~~~~~~~~~~

The netlists are flat. Registers, clock gates and SRAMs keep their RTL
instance paths (for example ``u_exponent_table.g_entry[3].u_gate.u_icg``), so
they are placed in a unit by name, with the array indices of lanes, slots and
entries dropped. Every other cell takes the unit that most of its load pins
belong to: a pin of a register or macro counts for that cell's unit, and a pin
of another cell for the unit that cell was given. A tie goes to the unit
listed first in the table. Clock pins count for the clock tree and scan pins
for the scan row, so a cell that loads mostly these falls in those rows. A
cell that loads no register or macro (an output buffer, say) takes the unit of
its drivers by the same vote, and one with neither loads nor a driving unit is
unattributed (the eight buffers from ``scan_in`` to ``scan_out`` in each
synthesized netlist, which the stitched chains replace). Combinational
instances such as the norm shift of the slice or the rounding in the reduction
hold no register of their own, so their cells appear in the unit that they
feed, and the cells between the boundary registers of the top and the slice
pins are counted with those registers.

The rule decides between units for few cells. In the synthesized slice 4,103
cells (3.4%, 2.3% of the area) reach registers or macros of more than one
unit, and 1,067 (0.9%) are ties. If the parts of the lanes are counted as
units, 15.5% of the cells of the slice reach more than one, so the split
inside the lanes is the least certain figure of the tables. At the top 796
cells (1.2%) reach more than one unit and 207 (0.3%) are ties. Synthesis
itself reports area by module only for modules whose hierarchy it keeps. Built
that way, the top came out with exactly the same cells, grouped into modules
in a way that differs from this table by 673 cells (1.0%) and 50 um2 (0.5%).
The slice came out 6% larger, so its flat netlist can't be checked like this.

RTL freeze
----------

The RTL was frozen at the commit that guards the prediction region and
expansion store reads, after the first routed passes of both levels. Any
later RTL change needs a reason from a report, a review or a failing test,
named in its commit. The outlines above are fixed with it. What the frozen
RTL leaves open (the AR history rotation and the two-user rate) is listed
with the sign-off figures in the README; its size stands corrected under
*Size*.

Four changes followed the freeze. The top's first full sign-off run missed
setup by 33.6 ps at SS on 287 paths, most of them from ``pred_ready`` to the
prediction pin registers: synthesis had folded the registers' select into an
enable with ``pred_valid``, which put an OR gate and a three-level select
ahead of the whole fanout, and hold at FF then asked for buffers on the same
paths. The pin registers now sit behind a clock gate that ``pred_ready``
enables, and the skid's valid bit no longer takes ``pred_ready`` at its
input (*Clocks, ports and budgets*).

The second is the history rotation (*History rotation* and *History
rotation unit*), for review finding 21 and the ``history_rotation`` bench
run, where the AR filter mixed coefficients of two bases after every
commit. It changes the top alone: the AR unit gains the rotation unit, the
spill queue and the MGS contexts carry each epoch's ``MU``, groups and mask
of saturated groups, the scheduler holds a context while its coefficients
are in use, and the reduction marks its reciprocal square roots and sends
the excess ``d`` of every projection with its ``c``. The slice's RTL,
netlist and layout are unchanged.

The third is the pace of the history rotation unit, so that commits that
queue up drain in eight-snapshot traffic (*History rotation unit*, *Rate*,
and the ``rotation_queue`` bench run). It changes that unit alone, at commit
3b0305f. The top was laid out again from it at commit 3a73e4e, with the
prediction pin gate's clock delayed further and wider setup margins in the
top's repairs. The slice's RTL, netlist and layout are unchanged.

The fourth is the history rotation unit's second bank of column registers,
so that commits of eight groups keep up with eight-snapshot epochs also when
every group saturates (*History rotation unit*, *Rate*, and the
``rotation_saturated`` bench run). It changes that unit and the busy entries
that it gives the sequencer and the AR unit, at commits 7475614 and c723e21.
The top was laid out again from it at commit a1444b8, with the prediction pin
gate's registers one level behind the gate and useful skew on the
reduction's ``renorm2`` registers. The slice's RTL, netlist and layout are
unchanged.

Both levels' netlists are frozen for the ECO: the top's as the flow of
commit a1444b8 builds it, with the history rotation, its pace and its second
bank, the AR bay and the resets that take effect at the ports on assertion,
and the slice's as it has stood since commit 6c7a6ae. From then on the base
revision changes neither, and the 1.41 GHz revision only resizes, swaps
threshold voltages, buffers or moves cells on the base layouts
(``flow/eco.mk``).

Clocks, ports and budgets
-------------------------

``clk`` runs at 0.740 ns (0.709 ns after the ECO) and ``ring_clk`` at 5.0 ns,
asynchronous. Setup uncertainty is 3% of the period (22.2 ps) and hold
uncertainty 8 ps. Every path is timed with 5% derates, early and late, and
the SRAMs' typical-only views carry 10%.

.. list-table:: Port budgets (share of the period outside the block)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside at 0.740 ns
   * - SRS input and ``srs_ready``
     - ``clk``
     - 40%
     - 444 ps
   * - prediction output and ``pred_ready``
     - ``clk``
     - 65%
     - 259 ps
   * - ring
     - ``ring_clk``
     - 40%
     - 3,000 ps
   * - slice ports
     - ``clk``
     - 60%
     - 296 ps

Every SRS and prediction port meets a register with no logic between. Inside
the 259 ps of the prediction ports (248 ps after the ECO, about 197 ps after
uncertainty and port-register skew) ``pred_ready`` drives only the enable
of the prediction pin registers' clock gate, and the pin registers stand
within about 60 um of the east pins. The rest of the load condition (no beat
held, or reset) goes to the gate's test enable, which the cell ORs with its
enable, so the port passes no gate of its own. The skid's valid bit reads
whether the pin registers held at the last edge from a bit that toggles on
their gated clock, so ``pred_ready`` reaches no register input. The gate is
clocked about 120 ps before its registers, by the depth of the tree behind
it, so it takes the SLVT cell, whose setup time at SS is about 25 ps shorter
than the RVT cell's.

Every slice port is flop to flop, a register on each side and no logic
between, so the slice gives 60% of the period to the wire and the top's
register and keeps 40% for itself.

Each reset pin clears its synchronizers at once (``rst_n`` has one on each
clock, ``ring_rst_n`` one on ``ring_clk``), and their outputs reach every
register of their domain within the cycle: ``srs_ready`` and ``pred_valid``
through asynchronous clears, so that no beat transfers at the first edge
after the assertion, and the rest through their data inputs. The ring to
core requests and acknowledges cross through two-flop synchronizers with
their data held. The assertion paths from the reset pins and the crossings
are each bounded by one core period without clock latency and have no hold
check. The ring crossing is a
four-phase request and acknowledge: the ring side raises ``req`` with the
access held, the core answers by raising ``ack`` with its data held, the ring
side lowers ``req`` once it has captured the answer, and the core lowers
``ack``. Each side sees the other's reset through the crossing: the ring side
answers with an error while the synchronized ``core_ready`` is low, and after
a ring reset it raises a new ``req`` only when it sees ``ack`` low. The
synchronized ``core_ready`` lags the core reset by up to three ``ring_clk``
cycles, so the ring node also takes the core reset through its own
synchronizer on ``ring_clk``, and an access answers with an error if that
reset is asserted at any time from its request until the edge that presents
its response header. The header is queued only when the output queue will
present it at once, so its type is final when it appears. The end of each
sweep is passed to the ring side as a flag that the sequencer holds until the
ring node acknowledges it through the same synchronizers, so ``taps_defaulted``
is set even when the sweep ends during a ring reset. Only both resets together
clear the bit, so a ring reset after the sweep cannot hide it either.

Power and IR drop
-----------------

Static IR drop is held to 3% of the supply per rail, shared 2.5% to the top
and 0.5% to each slice, because the drops of the levels add. The slice
measured 0.32% at 122.2 mW with its own supply pins ideal, so the top's grid
has to carry the rest. Sign-off judges the drop at the typical corner, where
the supply is 0.70 V, so the top may lose 17.5 mV from bump to pin. IR analysis takes the specification's SRAM power in place of the macros'
placeholder views: 2.0 mW per 256x64 and 1.2 mW per 128x64, so 20.8 mW of
SRAM in each slice, and 3.5 mW per 256x128 and 1.0 mW per 256x32, so 29.0 mW
at the top.

Current budget
~~~~~~~~~~~~~~

The grid is sized for the 1.41 GHz revision, because the ECO can't change it.
Dynamic power rises 4.4% with the clock, so a slice draws about 127.6 mW
(122.2 mW at 1.35 GHz) and the top's own cells and SRAMs about 95 mW
(90.6 mW at 1.35 GHz). Leakage at the typical corner is a small part of this
(see the power record in the sign-off runs), and the ECO's Vt swaps touch
at most 4% of the cells, so we keep a margin of a few percent on top rather
than a figure of its own. That gives about 605 mW, or 0.86 A on each rail.

.. list-table:: Current budget at 1.41 GHz
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current a rail (mA)
   * - one slice
     - 127.6
     - 182
   * - four slices
     - 510
     - 729
   * - top cells and SRAMs
     - 95
     - 136
   * - total
     - 605
     - 864

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The bump array is modelled as sign-off power sources on M9. Bumps are 16 um
pads on a square grid, VDD and VSS alternating like a checkerboard. The
columns run through the vertical centre lines of the two slice columns,
which lie 321.35 um apart, with eight pitches between them, so the pitch is
40.169 um. That gives 11 rows by 13 columns, 72 VDD and 71 VSS bumps, about
12 mA a bump on average. Each pad feeds every M9 strap of its own net that runs
under it (two or three) at four points along the pad, so no single point
carries a bump's current. ``flow/bumps.py`` writes the sources from the
routed grid (``make bumps``).

The columns go through the slices' centre lines for a reason of the
analysis. Sign-off takes each slice supply pin's current at the middle of the
pin, and every pin of a slice spans its width, so a slice's 182 mA enters
the top's grid along one vertical line through its centre. A bump column on
that line feeds it through M9 straps that run along it.

Straps
~~~~~~

ASAP7's upper metals are thin: sign-off takes 0.401 ohm a square on M7 to
M9. M8 and M9 are therefore a dense mesh of 1.6 um straps at 5.4 um for
each net (1.0 um apart, the spacing rule for wide metal), which conducts
like a sheet of 1.35 ohm a square in each direction. The mesh carries no
signals, since the top routes on M1 to M7.

M7 is the top's top signal layer, and the spine is its most congested
area, so over the top's own logic M7 keeps 0.544 um straps at 10.8 um. Over
the slices no top signal runs on M7, so the slices get M7 straps of their
own, 0.544 um at 5.4 um, with one VDD and VSS pair astride each slice's
centre line. Those straps meet the slices' M6 pins (0.288 um at 4.32 um)
with V6 arrays and the M8 mesh with V7 arrays. M5 and M6 feed the top's own
rows as before.

Drop
~~~~

With the slices at 127.6 mW, sign-off's ir check on the routed layout
(``runs/grid_1.rst``) read 1.72% on VDD and 1.69% on VSS, against 2.5%. The
worst nodes are the slices' pins on their centre lines; the top's own cells
see at most 0.8%. The first grid, with M8 and M9 at 21.6 um and a 43.2 um
bump array, read 9.31% and 10.79% at the same load.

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
cycle ``t`` is seen by commands in cycle ``t`` and later.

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

Frame schedule
--------------

The sequencer works in frames of 16 slots. At eight lanes a slot is one cycle
and a frame 16 cycles, the time one snapshot takes to arrive. Frame cycles
are counted at the top's boundary registers: in frame cycle ``f`` a command
and a coefficient leave the top together, and the slices hold them in their
input registers in ``f+1``, their cycle 0. A coefficient and the command that
uses it may therefore leave in the same frame cycle (*Slice pipeline*).

Every cycle has a fixed role for the lanes, for the working-store port and
for the coefficient port. Each snapshot spends one frame in projection, the
next in accumulation and a later one in expansion, so in a full pipeline the
three lane slots of a frame belong to three different snapshots.

.. list-table:: Frame at eight lanes
   :header-rows: 1

   * - Cycle
     - Lane operation
     - Port operation
     - Coefficient
   * - 0
     - ``PROJ`` col 0, with ``hshift``
     - ``SNAP_WR`` half 0
     - ``C[1]`` of the previous frame's projection
   * - 1
     - ``ACC`` or ``SPILL`` col 0
     - ``SPILL_WR`` half 0 of col 2 (previous frame's spill)
     - ``P[0]``
   * - 2
     - ``EXP`` col 0
     - ``SPILL_WR`` half 1 of col 2 (previous frame's spill)
     -
   * - 3
     - MGS operation, commit
     - ``WLOAD``
     - ``MGS`` coefficient of this cycle's ``NORM_S`` or ``PROJ_U``
   * - 4
     - ``PROJ`` col 1
     - ``SNAP_WR`` half 1
     - ``C[2]`` of the previous frame's projection
   * - 5
     - ``ACC`` or ``SPILL`` col 1
     - ``SPILL_WR`` half 0 of col 3 (previous frame's spill)
     - ``P[1]``
   * - 6
     - ``EXP`` col 1
     - ``SPILL_WR`` half 1 of col 3 (previous frame's spill)
     -
   * - 7
     - MGS operation, commit
     - ``WLOAD``
     - ``MGS``
   * - 8
     - ``PROJ`` col 2
     - ``H_RD`` half 0
     - ``C[3]`` of the previous frame's projection
   * - 9
     - ``ACC`` or ``SPILL`` col 2
     - ``SPILL_WR`` half 0 of col 0
     - ``P[2]``
   * - 10
     - ``EXP`` col 2
     - ``SPILL_WR`` half 1 of col 0
     -
   * - 11
     - MGS operation, commit
     - ``WLOAD``
     - ``MGS``
   * - 12
     - ``PROJ`` col 3
     - ``H_RD`` half 1
     - ``C[0]``
   * - 13
     - ``ACC`` or ``SPILL`` col 3
     - ``SPILL_WR`` half 0 of col 1
     - ``P[3]``
   * - 14
     - ``EXP`` col 3
     - ``SPILL_WR`` half 1 of col 1
     -
   * - 15
     - MGS operation, commit
     - ``WLOAD``
     - ``MGS``

The roles follow from the latencies. ``C[k]`` of a projection in cycle ``4k``
comes back twelve cycles later (see *MGS step latencies*, the projection
path is the same) and is used by the ``ACC`` of column ``k`` one frame after
the projection. It overwrites ``C[k]`` ten cycles after the previous
snapshot's ``ACC`` of that column read it. An ``ACC`` with ``last`` or a
``SPILL`` in cycle ``4k+1`` fills the spill register eight cycles later, and
its two halves are written out in cycles ``4k+9`` and ``4k+10``, before the
next column's spill arrives in ``4k+13``. Columns 2 and 3 of a spill are
therefore written early in the following frame. ``P[k]`` is written one
cycle before its ``EXP``, well after the previous frame's ``EXP`` of column
``k`` read it. The ``H_RD`` pair has filled ``H_next`` three cycles after
cycle 12 (``LAT_HRD``), in time for the ``hshift`` in cycle 0 of the next
frame. ``WLOAD`` shares the MGS cycles, where no other port operation can
occur.

A frame's plan is fixed in cycle 14 of the frame before, from registered
state: whether ``hshift`` is sent, which snapshot is projected, accumulated
(with ``first``, ``last`` and ``mu``) or spilled, which is expanded, and which
snapshot is written into or read out of the ring. MGS operations, commits and
``WLOAD`` are chosen cycle by cycle (see *Sequencer*).

Working store
~~~~~~~~~~~~~

The working store holds the snapshot ring and the spill queue. A snapshot
with sequence number ``n`` (see *Sequencer*) uses ring slot ``n mod 16``.

.. list-table:: Working-store map
   :header-rows: 1

   * - Addresses
     - Contents
   * - 0 to 31
     - snapshot ring, slot ``i`` at ``2i`` (antennas 0 to 7 of each slice) and ``2i+1`` (8 to 15)
   * - 32 to 95
     - spill queue, entry ``e`` column ``k`` half ``h`` at ``32 + 8e + 2k + h``; its exponent in table entry ``16 + 4e + k``
   * - 96 to 127
     - unused

.. list-table:: Port use per frame at eight lanes
   :header-rows: 1

   * - Operation
     - Cycles available
     - Use
   * - ``SNAP_WR``
     - 2
     - 2 per snapshot, one snapshot a frame
   * - ``H_RD``
     - 2
     - 2 per snapshot, finished before the frame's last cycle
   * - ``SPILL_WR``
     - 8
     - 8 per closed epoch, 1 a frame on average for 8-snapshot epochs
   * - ``WLOAD``
     - 4
     - 8 per MGS user, 1 a frame on average

All 16 cycles can be busy in a frame, and on average 6 are.

Epoch-end spill
~~~~~~~~~~~~~~~

An epoch ends in the lane accumulators in one of two ways. Normally the
snapshot that closes it is known when the epoch's last snapshot is
accumulated, and the ``ACC`` commands of cycles 1, 5, 9 and 13 carry
``last``. ``SPILL_WR`` then writes columns 0 to 3 to the queue entry in cycles
9 and 10, 13 and 14, and 1 and 2, 5 and 6 of the next frame.
When the closing snapshot arrives only after that ``ACC`` (a gap in the
traffic), or the spill queue is full, the columns stay in the accumulators
and a later frame sends ``SPILL`` in the four ``ACC`` slots, with the same
write pattern. That frame's ``ACC`` slots are always free, because the
snapshot that would use them is the closing one, and it is projected in that
frame at the earliest. Either way every accumulator column is in the spill
register before the next epoch's first ``ACC`` overwrites it.

Four lanes
~~~~~~~~~~

At four lanes a slot takes two cycles and the frame 32. Every lane operation
leaves the top in an even cycle, so the odd cycles carry none, as the slice
requires, and they take most of the port operations and returning
coefficients instead. The MGS slots cannot simply be every fourth slot. Being
eight cycles apart, they would make a ``PROJ_U`` wait until sixteen cycles
after its ``PROJ_R``, and the step would take 24 cycles. The four-lane frame
therefore places its MGS slots at cycles 0, 8, 12 and 20. A ``PROJ_R`` may
start in 0, 8 and 20, because its ``PROJ_U`` twelve cycles later lands in
12, 20 and 0, and a ``NORM_R`` that is followed by a ``NORM_S`` may start in
0, 12 and 20, because twenty cycles later is 20, 0 and 8. A "before"
``NORM_R`` has no update and may take any MGS slot.

.. list-table:: Frame at four lanes
   :header-rows: 1

   * - Cycle
     - Lane operation
     - Port operation
     - Coefficient
   * - 0
     - MGS operation, commit
     - ``WLOAD``
     -
   * - 1
     -
     - ``SPILL_WR`` half 1 of col 2 (previous frame's spill)
     - ``MGS`` of the update in cycle 0
   * - 2
     - ``PROJ`` col 0, with ``hshift``
     -
     -
   * - 3
     -
     - ``SNAP_WR`` half 0
     -
   * - 4
     - ``ACC`` or ``SPILL`` col 0
     -
     -
   * - 5
     -
     - ``SPILL_WR`` half 0 of col 3 (previous frame's spill)
     -
   * - 6
     - ``EXP`` col 0
     -
     - ``P[0]``
   * - 7
     -
     - ``SPILL_WR`` half 1 of col 3 (previous frame's spill)
     - ``C[3]`` of the previous frame's projection
   * - 8
     - MGS operation, commit
     - ``WLOAD``
     -
   * - 9
     -
     - ``SNAP_WR`` half 1
     - ``MGS`` of the update in cycle 8
   * - 10
     - ``PROJ`` col 1
     -
     -
   * - 12
     - MGS operation, commit
     - ``WLOAD``
     -
   * - 13
     -
     - ``SPILL_WR`` half 0 of col 0
     - ``MGS`` of the update in cycle 12
   * - 14
     - ``ACC`` or ``SPILL`` col 1
     -
     -
   * - 15
     -
     - ``SPILL_WR`` half 1 of col 0
     - ``C[0]``
   * - 16
     - ``EXP`` col 1
     -
     - ``P[1]``
   * - 17
     -
     - ``H_RD`` half 0
     -
   * - 18
     - ``PROJ`` col 2
     -
     -
   * - 19
     -
     - ``H_RD`` half 1
     -
   * - 20
     - MGS operation, commit
     - ``WLOAD``
     -
   * - 21
     -
     -
     - ``MGS`` of the update in cycle 20
   * - 22
     - ``ACC`` or ``SPILL`` col 2
     -
     -
   * - 23
     -
     - ``SPILL_WR`` half 0 of col 1
     - ``C[1]``
   * - 24
     - ``EXP`` col 2
     -
     - ``P[2]``
   * - 25
     -
     - ``SPILL_WR`` half 1 of col 1
     -
   * - 26
     - ``PROJ`` col 3
     -
     -
   * - 28
     - ``ACC`` or ``SPILL`` col 3
     -
     -
   * - 30
     - ``EXP`` col 3
     -
     - ``P[3]``
   * - 31
     -
     - ``SPILL_WR`` half 0 of col 2
     - ``C[2]``

Cycles 11, 27 and 29 carry nothing. An update's ``MGS`` coefficient comes one
cycle after its command (``COEF_LEAD``), and ``C[k]`` thirteen cycles after
its ``PROJ``. Each ``C[k]`` therefore arrives after this frame's ``ACC`` of
column ``k`` has read the old value and before the next frame's reads the new
one. ``P[k]`` goes with its ``EXP``, because ``C[0]`` and ``C[1]`` already hold
the cycles before the ``EXP`` of columns 1 and 2.
A spill issued in cycle ``t`` must be written between ``t+9`` and eight
cycles after the next spill, so each column's halves are written nine and
eleven cycles after its ``ACC`` slot, the last three columns' partly in the
next frame. The ``H_RD`` pair has filled ``H_next`` by cycle 22, well before
the ``hshift`` in cycle 2 of the next frame. The port is busy in at most 16
of the 32 cycles, and on average in about 6, as at eight lanes. The frame's
plan is fixed in cycle 30 of the frame before. The norm-floor result of a
``NORM_R`` reaches the sequencer 16 cycles after it (in cycle 16, 28 or 4),
never in an MGS slot.

The sequencer checks the frame map with assertions: at most one port
operation a cycle, MGS operations, commits and ``WLOAD`` only in MGS slots,
every reserved update in an MGS slot, MGS slots at least ``LAT_WLOAD``
cycles apart, and both step limits.

MGS step latencies
------------------

One MGS step crosses the hierarchy twice: partials go from the slices to the
top's reduction, and a coefficient comes back to every slice. The table
counts each register from the reduction command in the slices' command
registers (cycle 0) to the cycle in which the updated column can be read by
the next lane operation. At four lanes the slices add a cycle to each pass
through the lanes (``LAT_PART`` = 8, ``LAT_UPDATE`` = 8), and the update
leaves one cycle ahead of its coefficient (``COEF_LEAD`` = 1).

.. list-table:: MGS steps at eight and four lanes
   :header-rows: 1

   * - Stage
     - Projection, 8 lanes
     - Projection, 4 lanes
     - Normalization, 8 lanes
     - Normalization, 4 lanes
   * - command in the slice's command register
     - 0
     - 0
     - 0
     - 0
   * - slice pipeline to the ``part_*`` output register (``LAT_PART``)
     - 7
     - 8
     - 7
     - 8
   * - top capture register
     - 8
     - 9
     - 8
     - 9
   * - reduction stage 1: largest exponent, partials aligned to it
     - 9
     - 10
     - 9
     - 10
   * - reduction stage 2: four-way sum (and ``f`` of a projection coefficient)
     - 10
     - 11
     - 10 (``N``)
     - 11 (``N``)
   * - rounding to ``rm``, ``ER`` into the top's coefficient register
     - 11
     - 12
     -
     -
   * - reciprocal square root: ``j``, ``xq``, table, products, pair sums, ``w``, ``r0 * w`` pieces, Newton step
     -
     -
     - 11 to 18
     - 12 to 19
   * - clamp of ``r1`` into the top's coefficient register
     -
     -
     - 19
     - 20
   * - ``PROJ_U`` or ``NORM_S`` in the command register
     - 12
     - 12
     - 20
     - 20
   * - coefficient in the slice's coefficient register
     - 12
     - 13
     - 20
     - 21
   * - updated column readable (``LAT_UPDATE``)
     - 19
     - 20
     - 27
     - 28
   * - limit
     - 20
     - 20
     - 28
     - 28

The floor test of a normalization takes three stages after ``N`` and is known
in cycle 13 (14 at four lanes), well before ``NORM_S`` would leave the top.

The sequencer places the updates by cycle. A context may issue a ``PROJ_R``
only if the cycle ``MGS_UPDATE_CYCLES`` (12) later is an MGS slot that no
other update holds, and a ``NORM_R`` followed by a ``NORM_S`` only if the
cycle ``MGS_SCALE_CYCLES`` (20) later is. That cycle is then reserved for
the update, so no step ever waits for a slot. At eight lanes the MGS slots
are four cycles apart and 12 and 20 are multiples of four, so every MGS slot
qualifies. At four lanes the slot grid of *Frame schedule* admits a
``PROJ_R`` in three of the four slots and a ``NORM_R`` in three, and both
steps then take exactly their limits of 20 and 28 cycles. The next operation
on a column can go ``LAT_UPDATE`` cycles after its update and a commit of it
one cycle later, in the first MGS slot at or after that point. For example,
at four lanes a ``NORM_S`` in cycle 20 is seen by lane operations from cycle
28, so the next ``PROJ_R`` of that pivot goes in cycle 0 of the next frame.
The sequencer checks both limits on every step with assertions.

Against the stage table of the architecture (18 and 25 cycles at eight
lanes), the slices spend one cycle more on their operand register, the reduction two stages on
alignment and sum and one on rounding, and the reciprocal square root eight
stages, because its two products are each split over two stages to fit the
clock.

Sequencer
---------

Snapshots
~~~~~~~~~

Every well-formed snapshot gets a sequence number (modulo 32) when the ingest
reports it complete, and a descriptor of it is kept under that number: user,
group, ``srs_epoch_end``, its ingest buffer, and whether it opens an epoch.
``MU_BASE`` and ``FLOOR`` are sampled into the descriptor at the same moment,
so that a ``CONFIG`` write applies to epochs that open after it. Snapshots
then move in order through the ring, ``H_next``, projection, accumulation and
expansion. At most 2 are in the ingest buffers, 16 in the ring, 2 in
``H_next`` and ``H_proj`` waiting for projection and 6 between projection
and the end of expansion, which is why 32 numbers suffice.

.. list-table:: Sequencer sizes
   :header-rows: 1

   * - Item
     - Size
   * - snapshot descriptors
     - 32
   * - snapshot ring
     - 16 slots
   * - snapshots between projection and the end of expansion, and stored ``p``
     - 6
   * - spill queue
     - 8 epochs
   * - MGS contexts
     - 2
   * - update reservations
     - 21 cycles

The oldest complete snapshot is copied into the ring in cycles 0 and 4 (3
and 9 at four lanes) once its last beat has had four cycles to reach the
slice buffers and the ring has a free slot, and its ingest buffer is released
with the second write. The next snapshot is read into ``H_next`` in cycles 8
and 12 (17 and 19) when ``H_next`` is free after the frame's ``hshift``. ``hshift`` is sent when ``H_proj``
holds a snapshot projected in the frame before (which then accumulates) or
holds nothing while ``H_next`` is full.

Epochs
~~~~~~

A snapshot opens an epoch when no epoch is open, when its user differs from
the open epoch's, or when its group already occurred in it. A snapshot with
``srs_epoch_end`` closes its epoch. The accumulation of a snapshot carries
``first`` if it opens an epoch, with ``mu = min(MU_BASE + mu_boost[u], 22)``,
``MU_BASE`` as sampled for the epoch and ``mu_boost[u]`` as it stands then.
It carries ``last`` if the epoch is known to be closed by then (its own
``srs_epoch_end``, or a later snapshot that opens an epoch has arrived) and
the spill queue has room. Otherwise the epoch stays in the accumulators and
is spilled by ``SPILL`` in a later frame, as described under *Epoch-end
spill*. An epoch still open when traffic stops is never spilled.

Scoreboard and projection
~~~~~~~~~~~~~~~~~~~~~~~~~

A snapshot is projected in a frame when fewer than 6 snapshots lie between
projection and the end of expansion, and, if it opens an epoch, when two
conditions hold. No earlier epoch of its user may be unfinished: the
sequencer compares the user with the epoch in the accumulators, the
snapshot accumulated in the same frame, the spill queue, both MGS
contexts and the history rotation unit, both the rotation it runs and the
requests queued for it (*History rotation unit*). And the
accumulators must be empty by its accumulation, that is, the epoch in them
is spilled in this frame (by a last ``ACC`` or by ``SPILL``) or before. A
snapshot that continues an epoch is never held back by the scoreboard. The
next epoch of a user is therefore projected only after the MGS of the
previous one has dropped, or has committed and its history rotation has
written its last slot, and ``mu_boost`` is up to date when its first
accumulation reads it. An assertion in the sequencer fails any projection,
of an opening or a continuing snapshot, whose user has a rotation queued or
running.

Expansion
~~~~~~~~~

The oldest projected snapshot is expanded in a frame when its ``p`` has
arrived from the AR unit and the prediction output reports ``space``.
``meta_valid`` leaves in cycle 0 of that frame, ``P[0..3]`` in cycles 1, 5,
9 and 13, and the slices' expansion beats reach the prediction output in
cycles 24 to 27. Since a prediction is reserved in the frame decision and
its buffer is free again about eight cycles after its last beat arrives, a
reservation lives some 37 cycles. One expansion a frame therefore needs
room for three predictions in the prediction output; with two, expansions
run two frames in three. At four lanes ``P[0..3]`` leave in cycles 6, 16, 24
and 30, the beats arrive in cycles 9 to 12 of the next frame, and a
reservation lives some 53 cycles, less than two frames.

MGS contexts
~~~~~~~~~~~~

A closed epoch takes the next spill queue entry, in order. An idle context
takes the oldest entry once column 0 has been written, and loads the entry's
eight halves with ``WLOAD``, each column as soon as its spill is written; only
one context loads at a time, and the entry is freed after its last load. The
context then issues the thirteen reduction operations of the algorithm in
this order: ``NORM_R`` of column 0, the "before" ``NORM_R`` of columns 1 to
3, ``PROJ_R`` of columns 1 to 3, ``NORM_R`` of column 1, ``PROJ_R`` of columns
2 and 3, ``NORM_R`` of column 2, ``PROJ_R`` of column 3 and ``NORM_R`` of
column 3. An operation waits until the columns it reads (the column, and for
``PROJ_R`` the pivot) are loaded and their last update can be read.

Every MGS slot carries one operation. A reserved update (``NORM_S`` or
``PROJ_U``) takes the slot first. Otherwise a context may issue its next
reduction operation if the cycle where its update will fall (12 cycles on
for ``PROJ_R``, 20 for ``NORM_R`` after the "before" norms) is an MGS slot
and still free, and that cycle is then reserved. The older context is served first, and the
younger takes the slots that are left, so the two users' rounds interleave.

The norm-floor test of each normalization returns before its ``NORM_S``. On a
drop the context gives back its reserved ``NORM_S`` slot and becomes idle (if
it was still loading, its entry is freed), ``DROPS`` counts one and
``mu_boost[u]`` rises by 2, to at most 8. Once the test of column 3 has
passed, the context commits its columns, one per MGS slot, column 3 last and
at least ``LAT_UPDATE`` + 1 cycles (8, or 9 at four lanes) after its
``NORM_S``, as soon as no snapshot of the user
lies between projection and the end of its expansion frame. After the fourth
commit ``COMMITS`` counts one, ``mu_boost[u]`` falls by 1 (not below 0), and
the user's next epoch may be projected once the history rotation of the
update has finished. The rotation is requested when the floor test of
column 3 passes, so it runs while the commits wait. At eight lanes a user's MGS takes about 200 cycles
from its last accumulation to its last commit. The chain of four
normalization and three projection steps alone is at least 172 cycles, and
176 when a ``PROJ_U`` takes the slot in which a column would first be
readable, which is the usual case. At four lanes an operation
that becomes ready between MGS slots waits for the next one more often, and
in the workload run a context takes 256 cycles (eight frames) from its first
``NORM_R`` to its last commit, against 176 to 188 cycles at eight lanes.

*Siliguri-CPE interface* (section *Registers*) bounds when ``COMMITS`` and
``DROPS`` count an epoch from the last beat of the epoch's last prediction,
after which no snapshot of the user holds up a commit. At any time at most two
commits are in the rotation unit, one building and one rotating, and a
context with an outstanding rotation is held until its column steps have been
issued, at most 163 cycles after its build starts (a probe of the unit's
events in the timing harness). Commits start at most 251 cycles apart
(*Rate*), and an update's MGS takes at most 300 cycles once its context is
free.
Epochs closed later never hold an epoch up, because the older context goes
first, entries are taken in order and only earlier rotations free a context.
The first epoch not yet counted therefore finishes within 163 + 300 cycles,
and each further one within another 251.

History rotation unit
~~~~~~~~~~~~~~~~~~~~~

The rotation of *History rotation* runs in the AR unit, beside the history
SRAMs, on the AR unit's four complex multipliers. An AR job uses them for
four cycles a snapshot, so at four lanes they are free in 28 cycles of 32.
The unit owns four more complex accumulators, two banks of column registers
(each ``m`` or ``v`` with ``e``, 16 complex entries and four exponents) and,
for each MGS context, the coefficients of its update. Its accumulators share
the AR filters' adders, because an AR job and the rotation never accumulate in
the same cycle. The shared accumulators are 37 bits wide, because the sums
of the start can pass ``2^35``.

**Coefficients.** Every MGS coefficient that the reduction sends to the
slices is also captured for its context: ``r1`` and ``G`` of each
normalization, and ``rm`` and ``ER`` of each projection, whose pivot is the
column that the context normalized last. That is 332 bits a context. A
context that has committed keeps its coefficients until the column steps of
its rotation have been issued, and takes no new spill entry before.

**Excess and mask.** The reduction rounds each projection to ``u`` in 17
bits, in the stage that forms ``c``. It sends ``c = sat16(u)`` to the slices
as before, and ``d = u - c`` (16-bit I/Q) to the AR unit together with ``c``,
through one more 32-bit register at the top. ``d`` is taken from the
rounding's half-step value ``h = floor(S / 2^17)`` as ``(h - 65533) >> 1``
above the clamp and ``(h + 65535) >> 1`` below it, so that it needs one adder
beside the clamp rather than one after the rounding.

An AR job therefore makes five history accesses instead of four. It writes
``c`` to slot ``ptr`` in the cycle in which it starts, reads ``x2``, ``x3``
and ``x4`` in steps 2 to 4 as before, and writes ``d`` to slot ``ptr+1`` in
step 5. The write of ``d`` must not come before the read of ``x4``, because
both use the same slot. The write of ``c`` can go first because the job
reads no slot ``ptr``, and the job looks ``ptr`` up when its coefficients
arrive so that its first cycle can write. Both writes fall in cycles in which
the rotation may not read anyway (see below), so the fifth access costs the
rotation no cycle and the unit's cycle counts below are those of four
accesses. Other placements of the two writes made the workload's rotations
longer than an eight-snapshot epoch (*Trial synthesis of the history
rotation*, section *Saturated coefficients*).

A snapshot whose ``d`` is not zero sets its group's bit in the mask ``D`` of
its epoch. The reduction flags every ``c`` that it clamped, and the sequencer
knows a snapshot's flag when its column 3 returns, in cycle 8 of the
snapshot's accumulation frame at four lanes. The bit goes to the epoch in the
accumulators, or, when that accumulation carries ``last``, to the spill
queue entry that the frame decision has already given the epoch. A context
can take that entry only once column 0 is spilled, from cycle 16, so the mask
is complete when a context copies it. It travels with the epoch's ``MU`` and
groups through the spill queue, the MGS context and the rotation request (8
bits each). Assertions fail a flag that arrives outside its accumulation
frame, or after a context could have taken the entry.

**Request.** When the floor test of column 3 passes, the context hands its
user, the epoch's ``MU``, its set of groups and its mask to the unit, which
starts once ``r1`` of column 3 has arrived, five cycles later. A second
request waits until the column steps of the first have been issued and a
bank is free. A dropped update makes no request.

**Operations.** The unit issues at most one operation a cycle, each one cycle
of the four multipliers. Multiplier ``i`` forms entry ``i`` of the result:
``C[i][k]`` of a start, entry ``i`` of a column in a column step, and
``x'[i]`` of a rotated slot.

.. list-table::
   :header-rows: 1

   * - Work
     - Operations
     - Operand of all four multipliers
     - Operand of multiplier ``i``
   * - start, column ``k``
     - one per group in ``S``
     - ``conj(c_g[k])`` read from the history
     - ``c_g[i]``
   * - start, column ``k``, excess
     - one per group in ``D``
     - ``conj(c_g[k])`` of the operation before
     - ``d_g[i]`` read from the history
   * - column step ``v[k]``
     - 1
     - ``r1[k]``
     - ``m[k][i]``
   * - column step on ``m[j]``
     - 2
     - ``2^(e[j] - s)``, then ``-a``
     - ``m[j][i]``, then ``v[k][i]``
   * - rotation of a slot
     - 4, one for each ``l``
     - ``x[l]`` read from the history
     - ``conj(v[i][l])``

For example, the rotation's operation for ``l = 2`` multiplies ``x[2]`` by
``conj(v[0][2])`` in multiplier 0 and by ``conj(v[3][2])`` in multiplier 3,
so that after the four operations multiplier ``i`` holds
``sum over l of conj(v[i][l]) * x[l]``, as *History rotation* requires.

In each column of the start, the operation on ``d_g`` of a group in ``D``
follows the operation on ``c_g`` and reads ``d_g`` from slot ``ptr``. Its
operand for all four multipliers is ``conj(c_g[k])``, which stays in the
unit's operand register from the operation before, because the operation on
``d_g`` loads only the four multiplier operands. ``d_g`` is read again in
every column, so a group in ``D`` costs four reads and four operations.
Reading it once would mean holding up to eight words (1,024 flops) through
the whole start, because the accumulators hold one column at a time.

An operation issued in cycle ``t`` reads the history SRAM in ``t`` (if it
reads), chooses its operands in ``t+3`` and loads the multipliers' operand
registers in ``t+4``. The accumulators are final in ``t+8``. There the last
operation of a rotated slot is rounded into the history write register, and
the slot is written to its SRAM in ``t+9``, in a cycle that the unit keeps
free of its own reads. Any other result chooses its shift in ``t+8``, is
shifted in ``t+9`` and rounded into the column registers in ``t+10``. Its
exponent is final after the shift and is written in ``t+9``, so that a step
on the same column can be issued in ``t+10``: a step needs the exponent when
it is issued but reads the column's entries only three cycles later. A
result that ends in the column registers is followed by one idle cycle, so
that the next accumulation starts after the shift has read the
accumulators. A slot's word is kept in a register of the unit from its read
on, because an AR job's reads replace the SRAM's output register before the
slot's other three operations.

An AR job has priority. The unit issues nothing in the cycle in which a job
starts or while its step counter is 1 to 3, because the job loads its
operands in steps 4 to 7, and nothing that reads the history while the
counter is 4 or 5, the last being the write of ``d``. The operation that
ends a slot is not issued while a job is pending, and a job is not started
while a rotated slot's write would meet its history accesses (its first
cycle and steps 2 to 5), so that the writes drain. That delays a job by at
most six cycles in the bench runs, within the nine cycles by which its
prediction precedes the frame decision at four lanes.

**Order.** Each column takes its updates on pivots 0 to ``j-1`` in order
and is then scaled, and its start must be over before its first step. The
column steps depend on each other's results, ten cycles apart, in a chain of
seven (``v[0]``, ``m[1]``, ``v[1]``, ``m[2]``, ``v[2]``, ``m[3]``,
``v[3]``). The unit does not wait for the whole start before that chain.
Between the starts of two columns, which run without a break, it issues the
next step of the lowest column whose operands are ready, and it starts the
next column only when no step is ready. A column's own operations keep their
order, so the results are those of the plain order bit for bit.

The start and the column steps of a commit (its build) run in one bank of
column registers. After ``v[3]`` the bank passes to the rotation side, which
issues the 96 operations of the rotated slots from it, and the next request
builds in the other bank meanwhile. Both sides use the multipliers and the
accumulators, so the operations of one result (a column's start, a step, a
rotated slot) are never split by the other side. Apart from that the build
goes first, and the rotated slots take the cycles in which the column steps
wait on each other's results. Without the second bank those cycles stayed
empty and a commit of eight saturated groups took longer than an
eight-snapshot epoch. A bank is built again only once its last slot has been
written, and the slots are written for the user of their bank. A user stays
busy for the scoreboard from its request until its last slot is written,
first in its context's entry and then in its bank's.

**Cycles.** The build starts seven cycles after the floor test. The table
gives the cycles measured in the testbench for eight-group epochs at four
lanes, from the start to the last slot's write, when no other commit is
built beside the rotation. They were read from a probe of the unit's events
added to a copy of the RTL, since the bench prints no such figure.

.. list-table::
   :header-rows: 1

   * - Work
     - Operations
     - Cycles, no snapshot in flight (``one_user``)
     - Cycles, one snapshot every 32 cycles (``workload``)
   * - start and column steps
     - 48
     - 78 to 89
     - 89 to 98
   * - rotation, to the last write
     - 96
     - 113
     - 113 to 145
   * - total
     - 144
     - 191 to 202
     - 202 to 243

Commits that queue up overlap, one building while the one before rotates,
and what sets the rate is how far apart their builds start. The timing
harness of the AR unit alone (``make sim-rotation``), with an AR job in every
frame at every phase and every commit queued behind another, measures at
most 213 cycles from one start to the next for eight unsaturated groups, so
a queue of requests drains in eight-snapshot traffic. While the next commit
builds beside it, a rotation's last slot is written up to 492 cycles after
its own build started (the same probe in the harness, eight saturated
groups), against 243 with nothing beside it.

An epoch with saturated coefficients adds four operations to the start for
each group in ``D``, up to 32 for eight groups, or 176 operations a commit
in all. The harness measures at most 251 cycles from start to start when all
eight groups saturate, so such traffic keeps up with eight-snapshot epochs
too. A coefficient saturates only for a channel near full scale that lies
along one basis column, so ordinary traffic, the workload included, adds
nothing. In the ``history_rotation`` run six commits rotate
an epoch with saturated coefficients, with two of its three groups in ``D``
or with its one group in ``D``.

**What waits.** The user's next epoch is not projected until the last
rotated slot has been written (*Scoreboard and projection*), so its first AR
job reads rotated history. Its predictions wait only through that
projection. Other users are not held, and their AR jobs start on time apart
from the delay above. A core reset abandons a rotation in progress together
with the history, which the initialization sweep clears.

Rate
~~~~

The block runs at four lanes, and eight lanes are not a supported
configuration. Built with ``LANES`` = 8 and nothing else changed, the block
takes the workload at 25.31 cycles a snapshot, so an eight-snapshot epoch
lasts about 202 cycles, less than the history rotation unit's 213 a commit.
Rotations then queue up, and that run fails its counter check: ``COMMITS``
reads 126 of 128 when the bench reads it, 1,000 cycles after the last
prediction.

One snapshot every 32 cycles is absorbed when three things hold: the
prediction output takes one prediction a frame, epochs hold eight snapshots
on average, and a user's epochs start at least 26 frames (832 cycles) apart.
The workload run (64 users, eight-snapshot epochs) measures 32 cycles a
snapshot. The figures below marked as bounds assume ``pred_ready`` high and
no tap loads during the traffic.

The epoch length matters because the history rotation unit must keep up with
the commits. Its timing harness (``make sim-rotation``: the AR unit alone, an
AR job in every frame at every phase, each commit queued behind another)
measures commits of six, seven and eight groups starting at most 201, 205 and
213 cycles apart, and 233, 242 and 251 apart when every group saturated. An
eight-snapshot epoch lasts 256 cycles, so in eight-snapshot traffic the unit
keeps up, saturated or not, and a queue of requests left by shorter epochs
drains (``rotation_queue`` run: 32 cycles a snapshot from the third round of
eight-snapshot epochs on; ``rotation_saturated`` run, every group of every
epoch saturated: 32 from the second round on). Epochs of seven snapshots last
224 cycles, so the unit sets their pace only when every group saturates, at
most 242 / 7 = 34.6 cycles a snapshot with four or more users (bound).
Epochs of six snapshots last 192 cycles, and the block takes at most 201 / 6
= 33.5 cycles a snapshot, or 233 / 6 = 38.8 when every group saturates
(bounds).

The spacing matters because a user's next epoch waits for the MGS of its
previous one and then for that update's history rotation. An eight-snapshot
epoch requests its rotation 272 cycles after the start of the frame that
accumulates its last snapshot, the build starts seven cycles later when the
unit is free, and with no commit built beside it the last slot is written
at most 243 cycles after that (``workload`` run). The next epoch of the user
is then projected in the first frame that starts at least six cycles after
that write, so a user's epochs start at most 26 frames apart while the
request waits no more than 48 cycles. Four or more users in rotation keep
that spacing at the full rate. Two users with eight-snapshot epochs take 48
cycles a snapshot (``two_users`` run). Three users start a user's epochs 24
frames apart, closer than that spacing, and take at most 32 x 26 / 24 =
34.67 cycles a snapshot on average (bound). Three users' commits, at most
213 cycles apart, fit in a round of three epochs (768 cycles) with 129
cycles to spare, so waits do not build up from one round to the next.

Shorter epochs and a single user are slower still, and back-pressure absorbs
the difference: the projection waits, ``H_next`` and the ring fill, the
ingest buffers are not released, and ``srs_ready`` falls.

Initialization
~~~~~~~~~~~~~~

After a core reset the sequencer sends 256 ``INIT`` commands, one a cycle,
for users 0 to 63 and columns 0 to 3 (``INIT_ONE`` to slice 0, ``INIT_ZERO`` to
the others), while the AR unit clears its history and loads the default
taps. ``core_ready`` and the ingest's enable rise when both have finished, and
every ``mu_boost`` is 0.
