Siliguri-CPE interface
======================

This document gives what is seen at the ports of ``cpe_top`` and over the
register ring, fully enough to verify the block from. The arithmetic is in
*Siliguri-CPE implementation plan*, section *Algorithm*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 0.740 ns (1.35 GHz base revision, 0.709 ns after the ECO)
   * - ``ring_clk``
     - in
     - register-ring clock, 5.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - core reset, asynchronous, active low; at least 32 cycles of ``clk`` and 4 of ``ring_clk``
   * - ``ring_rst_n``
     - in
     - ring reset, asynchronous, active low; at least 4 cycles of ``ring_clk``
   * - ``scan_en``
     - in
     - scan shift enable; 0 in functional mode
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - scan chains: 8 in each slice (chains ``8s`` to ``8s+7``), 7 core chains and 1 ring chain (39) in the top

Each reset input has its own synchronizer. Assertion takes effect
asynchronously and release is synchronized to the domain's clock. The minimum
lengths cover the synchronizers, the ``core_ready`` crossing and the longest
pipeline flush. The ring node sees ``core_ready`` through a two-flop
synchronizer, so an access to a core register whose last word enters the node
at the first rising edge of ``ring_clk`` after ``srs_ready`` rises answers
with an error, one that enters at the second edge may, and one that enters
later is answered normally.

**Core reset alone** (``rst_n`` low, ``ring_rst_n`` high). Every core register
returns to its reset value: snapshots and predictions in flight are lost, the
basis, history, taps and boosts are reinitialized by the sweep, and the
counters clear. ``srs_ready`` and ``pred_valid`` are low from the assertion
until the sweep ends (``pred_valid`` stays low until a new snapshot has been
expanded). ``core_ready`` falls with the reset and rises when the sweep ends,
which is at least 256 and at most 288 ``clk`` cycles after the rising edge
of ``rst_n`` (the synchronizer, the command registers and the 256-command
sweep). ``srs_ready`` rises with it. The ring keeps running: packets for
other nodes pass, and every access to a core register answers with an error.
An access that was being answered when the reset arrived answers with an
error, never with cleared data and an OK. An answer ends when its response
header is presented on ``ring_out``: a core reset asserted before that edge
makes it an error (data word zero), and a response already presented stands.

**Ring reset alone** (``ring_rst_n`` low, ``rst_n`` high). The ring node and
its side of the crossings reset: ``ring_in_ready`` and ``ring_out_valid`` are
low until release. A packet in flight is lost, and a core access in flight may
or may not take effect in the core, but at most once. The core keeps running,
with its basis, history, taps and configuration. ``taps_defaulted`` keeps
its value, and a sweep that ends during the ring reset sets it at the
release.

**Both together**, from any state: every register reaches its reset value
(``taps_defaulted`` clears while both are asserted). The sweep starts at the
release of ``rst_n`` as for a core reset alone, also while ``ring_rst_n`` is
still low, and ``STATUS`` reads ``0x00000003`` once both resets are released
and the sweep has ended.

SRS input (west, ``clk``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``srs_valid``, ``srs_ready``
     - in, out
     - handshake; a beat transfers on a rising edge of ``clk`` with both high
   * - ``srs_data[127:0]``
     - in
     - four antennas a beat: antenna ``4b+i`` of beat ``b`` in bits ``[32i+31:32i]``, I in the low half, Q in the high half
   * - ``srs_user[5:0]``, ``srs_group[2:0]``
     - in
     - the snapshot's user and subband group, the same on all 16 beats
   * - ``srs_last``
     - in
     - high on beat 15 only
   * - ``srs_epoch_end``
     - in
     - on beat 15: this snapshot closes its epoch; ignored on other beats

A snapshot is 16 beats. ``srs_valid`` may fall, and ``srs_*`` change, before a
beat transfers. ``srs_ready`` leaves a register, so it may fall one cycle
after the block can take no more, and the skid buffer absorbs the beat.
``srs_ready`` is low while the core is in reset or initializing.

**Rate.** The block is built with four lanes, the only supported
configuration. It takes one snapshot every 32 cycles when ``pred_ready`` keeps
up, epochs hold eight snapshots on average, and each user's epochs start at
least 26 frames (832 cycles) apart, for example with four or more users in
rotation. That holds too once shorter epochs have left history rotations
waiting, since the rotations of eight-snapshot epochs catch up, and when
coefficients saturate in every group. Other traffic runs slower (table), and
``srs_ready`` absorbs the difference. Figures marked as bounds are derived in
*Siliguri-CPE implementation plan*, section *Rate*:

.. list-table::
   :header-rows: 1

   * - Traffic (eight-snapshot epochs unless stated)
     - Cycles a snapshot
   * - 64 users in rotation (``workload`` run)
     - 32, measured
   * - 64 users, one round of six-snapshot epochs, then eight-snapshot epochs
       (``rotation_queue`` run)
     - 32 from the third round of eight-snapshot epochs, measured
   * - 64 users, every group of every epoch saturated
       (``rotation_saturated`` run)
     - 32 from the second round, measured
   * - three users in rotation
     - at most 34.67 (bound)
   * - two users in rotation (``two_users`` run)
     - 48, measured
   * - four or more users, epochs of seven or six snapshots
     - at most 32 or 33.5, and 34.6 or 38.8 when every group saturates (bounds)

A user's next epoch waits for the MGS of its previous one and, after a commit,
for the rotation of the user's AR history onto the new basis. The rotation
unit builds the next commit's columns while it rotates the history of the
one before. For eight groups, commits that wait for each other start at most
213 cycles apart in sustained traffic, and 251 when every group saturates,
within the 256 cycles of an eight-snapshot epoch. Epochs shorter than eight
snapshots can end faster than the unit rotates them. Built with eight lanes,
the block ends eight-snapshot epochs about every 202 cycles, faster than the
unit's commits, so rotations queue up and the counters fall behind
(*Siliguri-CPE implementation plan*, section *Rate*).

**Malformed snapshots.** A snapshot is malformed when ``srs_last`` is high on a
beat other than 15, or low on beat 15, or when the user or group of a beat
differs from beat 0's. A malformed snapshot is discarded whole and counted in
``MALFORMED``. The beat that ends it is the last beat of the malformed
snapshot: after ``srs_last`` on an early beat, the next beat is beat 0 of a new
snapshot; after beat 15 without ``srs_last``, beats are discarded up to and
including the next beat that carries ``srs_last``, and the beat after that is
beat 0. A user or group mismatch discards beats up to and including beat 15.
When a user or group mismatch and a misplaced ``srs_last`` occur in one
snapshot, the ``srs_last`` rules decide where it ends. A discarded snapshot
does not close or open an epoch.

Prediction output (east, ``clk``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``pred_valid``, ``pred_ready``
     - out, in
     - handshake; a beat transfers on a rising edge of ``clk`` with both high
   * - ``pred_data[255:0]``
     - out
     - eight antennas a beat: antenna ``8b+i`` of beat ``b`` in bits ``[32i+31:32i]``, I low, Q high
   * - ``pred_user[5:0]``, ``pred_group[2:0]``
     - out
     - the user and group of the snapshot that this prediction answers
   * - ``pred_last``
     - out
     - high on beat 7

Every accepted, well-formed snapshot yields exactly one prediction of eight
beats, in the order the snapshots were accepted. ``pred_valid`` never falls
while a beat waits for ``pred_ready``, and data do not change while it waits.
Back-pressure on ``pred_ready`` propagates back to ``srs_ready`` without loss.

Register ring (south, ``ring_clk``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[31:0]``
     - in, out, in
     - words from the previous node
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data[31:0]``
     - out, in, out
     - words to the next node

A packet is one or two words. The first word is the header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:30]``
     - type: 0 read request, 1 write request, 2 response OK, 3 response error
   * - ``[29:24]``
     - zero
   * - ``[23:16]``
     - node: 0x21 for this block
   * - ``[15:0]``
     - register address

A write request is followed by its data word. A read request has no second
word. A response is a header (type 2 or 3, this block's node, the request's
address) followed by a data word: the register's value for a read, zero for a
write or an error.

Requests for other nodes and every response are forwarded unchanged, both
words. A request for this node is consumed, and its response is sent when the
access completes. Requests are handled one at a time in arrival order; words
behind a pending request wait. A forwarded packet and a response are never
interleaved. Outside a ring reset ``ring_out_valid`` never falls while a word
waits for ``ring_out_ready``, and ``ring_out_data`` does not change while it
waits.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Description
   * - 0x00
     - ``ID``
     - ring
     - RO
     - 0x43504531
   * - 0x01
     - ``STATUS``
     - ring
     - RW1C
     - bit 0 ``core_ready`` (RO); bit 1 ``taps_defaulted``, set when a sweep that loads the default taps ends (if the ring is in reset then, at its release), kept through either reset alone, cleared by writing 1 and by both resets together
   * - 0x02
     - ``CONFIG``
     - core
     - RW
     - bits [4:0] ``MU_BASE`` (reset 8), bits [11:8] ``FLOOR`` (reset 8); other bits read 0
   * - 0x03
     - ``SNAPSHOTS``
     - core
     - RO
     - well-formed snapshots accepted, modulo 2^32
   * - 0x04
     - ``MALFORMED``
     - core
     - RO
     - malformed snapshots discarded
   * - 0x05
     - ``COMMITS``
     - core
     - RO
     - basis updates committed
   * - 0x06
     - ``DROPS``
     - core
     - RO
     - basis updates dropped by the norm floor
   * - 0x08 to 0x0B
     - ``TAP_STAGE0`` to ``TAP_STAGE3``
     - core
     - RW
     - staged taps ``a[1]`` to ``a[4]``: Q in [31:16], I in [15:0], Q2.13 (reset 0)
   * - 0x0C
     - ``TAP_LOAD``
     - core
     - WO
     - bits [5:0]: user, bits [31:6] are ignored; copies the four staged taps to that user (reads 0)

Any other address, a write to a read-only register, and any access to a core
register while ``core_ready`` is low answer with an error and have no effect.
Taps are used as written, ``-32768`` included. Counters are 32 bits and wrap.

``SNAPSHOTS`` counts a snapshot at the third rising edge of ``clk`` after its
last beat transfers. ``MALFORMED`` counts one at the third edge after the beat
that ends it, or after beat 15 when that beat lacks ``srs_last``. A malformed
snapshot that ends on one of its first three beats may be counted later, by as
long as its first beat waits for a free snapshot buffer under back-pressure.
``COMMITS`` and ``DROPS`` count an epoch when its MGS ends, at most
``470 + 310 * n`` cycles after the last beat of the prediction of its last
snapshot. Here ``n`` is the number of closed epochs (*Siliguri-CPE
implementation plan*, section *Epochs*) up to and including this one that the
two counters had not counted at that beat. With no snapshot offered after the
last prediction, the counters are likewise final at most ``470 + 310 * n``
cycles after its last beat, ``n`` counting every closed epoch not yet counted
then. A counter read returns every count made up to the second rising edge of
``clk`` after the ``ring_clk`` edge at which the request's last word entered
the node, and none made after the third.

A change to ``CONFIG`` applies to epochs that open after the write has been
answered: an epoch's accumulation and its MGS use the ``MU_BASE`` and
``FLOOR`` sampled when its first snapshot completed.

**Tap loading.** The four taps of a user are written back to back into the
tap store, never between the reads of one snapshot's AR filter. A snapshot
uses one whole set: every snapshot of that user accepted after the
``TAP_LOAD`` response left ``ring_out`` uses the new taps, and a snapshot in
flight at that time uses either the old set or the new one.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``TAP_LOAD`` against the AR reads of a snapshot of the same user
     - the snapshot uses the old or the new set whole (order free)
   * - the next epoch of a user against that user's pending MGS
     - the projection waits for the drop, or for the commit and the rotation of the user's history; results are as if the epochs were processed one after the other
   * - a ring access while the core is in reset or initializing
     - error response, no effect
   * - a core reset asserted while a ring access is being answered, up to the edge that presents its response header
     - error response (data word zero); a response already presented stands
   * - ``CONFIG`` write against an open epoch
     - the open epoch keeps the values it opened with
   * - an epoch that opens while a ``CONFIG`` write is in flight (request entered, response not yet left)
     - the old or the new values (order free)
