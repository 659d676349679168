Design review
=============

The plan was reviewed twice before the RTL by readers who had only the
requirements and the plan. Each row below is a fault that a reviewer showed
with a concrete case, the fix now in the specification (*Siliguri-CPE
implementation plan*) or the reason for none, and the bench run, assertion or
flow run that covers it. Bench runs are named by their plusargs (see the
testbench's README).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The basis is rewritten while a snapshot of the same user sits between projection and expansion (two epochs of one user back to back, or a ``pred_ready`` stall at an epoch end), so the output depends on stall timing.
     - serious
     - New columns are built apart (MGS context registers) and committed together, only when no snapshot of that user is in the pipeline. The next epoch of that user waits for the commit.
     - ``test=one_user``, ``test=long_stalls``, ``test=stalls``
   * - 2
     - One history pointer per user: one-snapshot epochs alternating groups read slots that the group never wrote.
     - serious
     - A 2-bit pointer per user and group. A repeated group closes the epoch.
     - ``test=short_epochs``
   * - 3
     - A registered ``pred_ready`` cannot carry valid/ready: a beat is lost or duplicated when ready toggles.
     - serious
     - ``pred_ready`` drives only the enable of the pin registers, with a skid buffer behind.
     - ``test=stalls``, ``test=long_stalls``; port timing at sign-off
   * - 4
     - The per-column norm fallback leaves a non-orthogonal basis for a line-of-sight user.
     - serious
     - A column that falls below the floor drops the user's whole update (counted).
     - ``test=rank1_unequal``; the model's orthonormality check after every commit
   * - 5
     - One spill shift across four slices with nothing to agree it tilts ``q0`` for a user strong on one slice.
     - serious
     - Each slice keeps its own exponent per column, partials carry it, the reduction aligns them.
     - ``test=rank1_unequal``
   * - 6
     - The MGS return pass has no lane slot, so steps exceed 20 and 28 cycles and two contexts fall behind the epoch rate.
     - serious
     - MGS slots at fixed positions every fourth slot; the sequencer's frame schedule.
     - RTL assertions on step latency; ``FIGURE snapshot_cycles`` of ``test=workload``
   * - 7
     - The crossing of two 12 um arms cannot hold the spine logic (144 um2 against 2,000 to 3,000 um2).
     - serious
     - A vertical spine about 78 um wide.
     - top floorplan script and placement density map
   * - 8
     - A 1.12:1 top outline relaxed the required 1.3:1.
     - serious
     - 478 x 368 um (1.30:1).
     - floorplan target check in CI
   * - 9
     - The 256-bit working-store port takes two cycles a column, so step latencies were understated and adjacent MGS slots collided on the port.
     - moderate
     - MGS columns are held in context registers, so MGS passes do not use the port; step table recounted.
     - RTL assertions on step latency
   * - 10
     - The 16-cycle rate holds only for epochs of six or more snapshots with two or more users.
     - moderate
     - The specification states the traffic for which the rate holds; shorter epochs are back-pressured.
     - ``test=workload`` for the figure; ``test=short_epochs`` for correctness
   * - 11
     - Ten macros in the slice's row leave too little pin channel for 1,664 M4 pins.
     - moderate
     - Only the eight basis SRAMs in the row, with four 15 um shared channels; the working store stands apart.
     - slice global route (not yet run)
   * - 12
     - A core-only reset loses tap writes acknowledged during initialization, and a short core reset may never reach the ring side.
     - moderate
     - ``core_ready`` low from reset until the sweep ends, synchronized to ``ring_clk``; core accesses answer with an error while it is low; sticky ``taps_defaulted``; minimum reset lengths.
     - ``test=core_reset``, ``test=both_resets``
   * - 13
     - Taps written one at a time over several frames give a prediction 6 dB high in between.
     - moderate
     - A user's four taps are staged and written back to back, never inside a read burst.
     - ``test=taps``
   * - 14
     - A clock gate blocks the synchronous reset of the registers behind it.
     - moderate
     - Every clock gate's enable includes its domain's reset.
     - four-state reset simulation
   * - 15
     - Six or seven lanes take two cycles a column, like four.
     - minor
     - Only ``LANES`` = 4 or 8.
     - the throughput goal
   * - 16
     - A complex product at -32768 overflows 32 bits.
     - minor
     - Symmetric saturation at ingest.
     - ``test=rank1_unequal``
   * - 17
     - "One user at a time" against two interleaved MGS contexts.
     - minor
     - Read as each user's basis being orthonormalized on its own columns.
     - none needed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A slice that chose its exponent for a weak share of a column saturates when a projection round adds a strong correction there (``y1`` strong on 48 antennas and 1/1024 on the rest), and a non-orthogonal basis is committed.
     - serious
     - Each projection update picks a new exponent per slice from the exact difference, with eight guard bits.
     - ``test=rank1_unequal``
   * - 19
     - Dropping the whole update keeps a strong line-of-sight user on its reset basis for ever.
     - serious
     - A boost of ``mu`` per user: up by 2 after a drop, down by 1 after a commit.
     - ``test=rank1_unequal``
   * - 20
     - Two users in rotation with eight-snapshot epochs cannot sustain 16 cycles a snapshot, because the MGS chain is longer than the other user's epoch.
     - moderate
     - None yet. The rate is stated for three or more users in rotation; two users are back-pressured.
     - ``test=two_users`` prints its figure
   * - 21
     - The AR filter mixes coefficients measured on different bases after a commit.
     - serious
     - None yet: the history is not rotated into the new basis at commit. Listed as open.
     - open
   * - 22
     - The working-store port is oversubscribed for six-snapshot epochs.
     - moderate
     - MGS columns stay in context registers; the port then carries 4 cycles a snapshot plus 32 an epoch.
     - ``test=short_epochs``; frame schedule
   * - 23
     - A core reset during a ring read returns cleared data with an OK.
     - moderate
     - The ring node waits three ring cycles after capturing read data and answers with an error if the synchronized ``core_ready`` fell, or if the core reset, taken through the node's own synchronizer, was asserted at any time before the response header is presented.
     - ``test=both_resets`` (writes and reads, the core reset alone swept over the whole answer)

Review of the revised plan
--------------------------

The plan was reviewed again after the first synthesis, which moved the MGS
columns into context registers, added per-update exponents and the ``mu``
boost, grew the outlines and moved the lane count to four.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - Sign-off capacity: a level fits one sign-off run up to about 110,000 synthesized cells. The slice is about 120,000 at four lanes and 168,000 at eight, and two lanes would break both step limits (24 and 32 cycles), so no lane count both fits and meets the steps.
     - serious
     - None yet. The context registers with their pivots (about 5,100 flops) and the accumulators (5,120 flops) are the area to cut. Listed as open.
     - synthesis cell count, ``runs/runs.rst``
   * - 25
     - The sequencer was specified for eight lanes only; at four lanes a commit eight cycles after ``NORM_S`` reads the column before the scale is written and commits unscaled mantissas.
     - serious
     - The sequencer is generic in the slot length; commits wait ``LAT_UPDATE`` + 1 cycles, updates are reserved by cycle.
     - all bench runs at four lanes; RTL assertions on commit and update spacing
   * - 26
     - Floorplan, clocking, port budgets and the IR split were missing from the plan.
     - serious
     - Sections *Floorplan*, *Clocks, ports and budgets* and *Power and IR drop*.
     - floorplan target check in CI
   * - 27
     - The outline was sized for eight lanes, so four lanes would start at 44% to 57% utilization.
     - moderate
     - The flow sizes the outline from the synthesized area until the RTL is frozen.
     - floorplan target check (utilization within 2 points of 62%)
   * - 28
     - A toggle handshake across the ring crossing answers OK with cleared data after a core reset, and with stale data after a ring reset.
     - moderate
     - A four-phase request and acknowledge, stated in the plan; the ring side errors while the synchronized ``core_ready`` is low and waits for ``ack`` low after its own reset.
     - ``test=core_reset``, ``test=ring_reset``, ``test=both_resets``
   * - 29
     - The rate depends on the traffic, and the interface did not say so.
     - moderate
     - The interface states the traffic for which the rate holds.
     - ``test=workload``; ``test=two_users`` prints its figure
   * - 30
     - ``FLOOR`` had two sources: the plan sampled it per epoch, the interface at normalization.
     - minor
     - The interface now says an epoch's MGS uses the ``CONFIG`` sampled when the epoch opened.
     - ``test=rank1_unequal`` (its configuration case)
   * - 31
     - The MGS chain is 176 cycles, not 172, when a ``PROJ_U`` takes the slot where a column first becomes readable.
     - minor
     - Figure corrected in the plan; the rate is measured in the sustained run.
     - ``test=workload``
   * - 32
     - The cycle in which ``core_ready`` rises after reset was not exact.
     - minor
     - The interface gives the range, 256 to 288 cycles after ``rst_n`` rises.
     - ``test=core_reset`` (checks the window)
   * - 33
     - The plan quoted step budgets of 18 and 25 beside limits of 20 and 28; at four lanes both steps sit exactly at the limits.
     - minor
     - Wording corrected. No register may be added on the ``part_*`` and ``coef_*`` paths; placement must meet timing without one.
     - step-latency assertions in every bench run

Review of the history rotation
------------------------------

The history rotation (design review, finding 21) was reviewed before it
joined the design by a reader who had only the requirements and the revised
plan, with a bit-level model written from the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - The operand table of *History rotation unit* is transposed (``conj(v[l][l'])`` for output ``l'``), so the unit as tabled computes ``M^T x``: a rank-2 channel at 8,000 from a reset basis gives an error of 807 against a bound of 46.
     - serious
     - The table now gives multiplier ``i`` the operand ``conj(v[i][l])``, with an example. The RTL and the model already followed the formula of *History rotation* and met the bound against the exact rotation over 469 model commits.
     - ``test=taps`` (plays ``history_rotation``); model ``test_rotation_follows_basis``, ``test_rotation_check_rejects_wrong_rotations``
   * - 35
     - A saturated coefficient breaks ``Q_old^H Y = 8 C``: a converged column ``2896+2896j`` and one full-scale snapshot give ``u[0] = 46,335`` against ``c[0] = 32,767``, and a rotated slot errs by 9,585 against a bound of 4,097 (771 against 1.7 at MU 22).
     - serious
     - The start is built from the unsaturated projection: ``C`` adds ``d_g c_g^H`` for every group whose ``c`` saturated, with ``d = u - c`` formed in the reduction, written by every AR job to history slot ``ptr+1`` and read back from slot ``ptr``, and a mask of saturated groups carried with each epoch to the rotation. In the model the failing case now errs by 3 against a bound of 4,105, and the bound of *History rotation* holds for saturated epochs.
     - ``test=taps`` (plays ``history_rotation``: six commits of a full-scale user with saturated coefficients, predictions bit for bit against the model); model ``test_rotation_with_saturated_coefficients``, ``test_rotation_in_clipping_traffic``; assertions in the sequencer and the spill queue on when a saturated group joins its epoch's mask
   * - 36
     - The bound leaves out that the rounded old basis is not exactly orthonormal: an unsaturated flat channel at 23,000 and MU 22 gives 5.95 against 1.75.
     - minor
     - The bound gains the term ``|x| / 2^12`` for the two bases' own rounding.
     - model tests of the bound (to follow the new term)
   * - 37
     - The static-channel rule (within 64 from the user's second epoch on) fails for a group first seen in a later epoch, where ``x2 = 0`` and ``p = 2c``.
     - moderate
     - The rule is stated per user and group, from the group's second snapshot after a reset.
     - case generator's check applies it where both bases hold the channel
   * - 38
     - At four lanes the unit needs about 243 and 248 cycles for six- and seven-snapshot epochs that last 192 and 224 cycles, so those traffic mixes fall to about 40 and 35 cycles a snapshot.
     - moderate
     - Rates restated: one snapshot every 32 cycles needs eight-snapshot epochs on average. The unit issues column steps between the starts of later columns, and builds the next commit in a second bank of column registers while the one before rotates (*History rotation unit*), so commits of six, seven and eight groups start at most 201, 205 and 213 cycles apart, and 233, 242 and 251 when every group saturates. Six-snapshot epochs take at most 33.5 cycles a snapshot, seven-snapshot epochs 34.6 when every group saturates (bounds).
     - ``test=workload`` gives 32 cycles a snapshot for eight-snapshot epochs, ``test=rotation_queue`` 32 after a round of six-snapshot epochs, ``test=rotation_saturated`` 32 with every group saturated; ``make sim-rotation`` gives the cycles a commit and fails above 256 for eight groups
   * - 39
     - Each user's turnaround grows by about 235 cycles, so three users with eight-snapshot epochs miss the projection decision about once in 25 frames, and two users run at about 50 cycles a snapshot.
     - moderate
     - Rates restated in the plan and the interface: a user's epochs must start about 24 frames apart, three users sit at that limit, two users take 48 cycles a snapshot (measured, 34 before).
     - ``test=two_users`` prints its figure
   * - 40
     - At eight lanes the rate of one snapshot every 16 cycles is no longer met (at least 27 cycles a snapshot).
     - moderate
     - The rotation limits the lane count to four, as stated in the plan and the interface. An eight-lane build takes the workload at 25.31 cycles a snapshot, faster than the rotation unit's commits, so its rotations queue up and its counters fall behind.
     - none; only four lanes are built
   * - 41
     - The scoreboard may compare a new epoch's user only with the running rotation, not with a queued request.
     - moderate
     - The scoreboard already compares the running rotation and both queued requests. An assertion in the sequencer fails any projection for a user whose rotation is queued or running, and it fired in ``test=short_epochs`` on a copy of the RTL that left the queued requests out of the comparison.
     - sequencer assertion in every bench run
   * - 42
     - The interface's timing of ``COMMITS`` and ``DROPS`` no longer holds when a rotation holds a context (about 370 cycles).
     - minor
     - The interface restates when the counters move: a context stays held until its rotation's column steps end (up to 272 cycles after the request in the bench runs, not 370), and each further waiting epoch adds about one rotation time.
     - counter checks of every bench run
   * - 43
     - The rotation is a second change after the RTL freeze, adds about 1,700 flops to a fixed outline, and has to land before the ECO's reference is fixed.
     - moderate
     - Trial synthesis meets 740 ps by the estimate (2 ps to spare, 1 ps for the frozen RTL) since the job's and the rotation's accumulators share one adder and the update's exponent arithmetic takes a second cycle. The top grows from 18,760 to 21,414 registers and from 10,372 to 12,179 um2 of cells. With finding 35 it has 21,806 registers and 12,453 um2 and meets by 0.8 ps.
     - trial synthesis
