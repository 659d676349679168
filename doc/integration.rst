Siliguri-CPE integration
========================

``cpe_top`` is the channel prediction engine as the SoC places it: one hard
block of 572.78 x 434.43 um in ASAP7. It holds four hardened antenna slices
``cpe_slice`` of 243.32 x 163.08 um, standing 2x2 round a central spine, and
57 SRAMs, twelve in each slice and nine in the top (eight history SRAMs and
the tap SRAM in a row along the north edge). The floorplan is in
*Siliguri-CPE implementation plan*, section *Floorplan*, and the ports and
their protocol in *Siliguri-CPE interface*.

The block is delivered in two revisions. The base revision runs ``clk`` at
0.740 ns (1.35 GHz). The ECO revision is the same layout after a timing ECO
that only swaps threshold voltages, resizes, buffers or moves cells, and runs
``clk`` at 0.709 ns (1.41 GHz). Both netlists were frozen for the ECO as
the flow of commit a1444b8 builds them (*implementation plan*, section *RTL
freeze*), so the two
revisions have the same function, pins, outline, macros and clock tree. We
deliver both because the SoC's clock plan at 1.41 GHz is not approved yet.
The sign-off state of each revision is given at the end (*Sign-off state*).

Pins
----

Signal pins are on the west, east and south edges, and the north edge has
none. West and east pins are on M4 and M6, south pins on M5, at least two
tracks apart. Each group may take a stretch of its edge that is set from two
anchors: the centre of the channel between the slice rows (y = 173.13 um,
that is the 4.05 um slice margin, one slice height and half the 12 um
channel) and the spine's centre line (x = 286.39 um). SRS and prediction pins
therefore meet the block where the channel runs out to the edge, and the rest
sit at the foot of the spine.

.. list-table:: Pins (stretch from the floorplan settings, placed range from the routed abstract)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Stretch (um)
     - Placed (um)
   * - west
     - ``srs_*``
     - 141
     - M4, M6
     - y 159.13 to 187.13
     - y 169.1 to 187.1
   * - east
     - ``pred_*``
     - 268
     - M4, M6
     - y 153.13 to 193.13
     - y 153.2 to 193.1
   * - south
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - 85
     - M5
     - x 251.39 to 285.39
     - x 251.5 to 285.4
   * - south
     - ``ring_in_*``, ``ring_out_*``
     - 68
     - M5
     - x 287.39 to 321.39
     - x 302.1 to 314.1

On the south edge ``clk`` is at x = 266.36 um, ``rst_n`` at 285.18 um,
``ring_rst_n`` at 285.28 um and ``ring_clk`` at 285.37 um. The placed ranges
are read from the routed abstract of the ECO revision on the base of commit
a1444b8, in the build of that commit. The ECO freezes pins, pin order and
outline, and the base abstract of that build has the same 564 pins with the
same shapes (compared shape by shape; sign-off's ``frozen`` check of the
ECO top has not been run on this layout).

``VDD`` and ``VSS`` are pins on M9 only: 106 vertical straps of each net,
1.6 um wide at 5.4 um, over the full height (y = 1.07 to 433.36 um). The
bumps land on them (see *Power*). The abstract obstructs M1 to M9 over the
whole outline, so no SoC wire may cross the block. The top routes signals on
M1 to M7 and carries its grid on M8 and M9.

Clocks
------

Clocks of the committed constraints of each revision:

=====================  ========  ========  =====================  ==============================
Clock                  Base      ECO       Setup, hold            Drives
                                           uncertainty
=====================  ========  ========  =====================  ==============================
``clk``                0.740 ns  0.709 ns  22.2 ps, 8 ps          core and slices
``ring_clk``           5.0 ns    5.0 ns    150 ps, 8 ps           register ring, asynchronous
shift, both pins       10 ns     10 ns     300 ps, 8 ps           ``clk`` and ``ring_clk``,
                                                                  each from its own tester pin
=====================  ========  ========  =====================  ==============================

``clk`` and ``ring_clk`` meet only in the block's two-flop synchronizers, so
the SoC needs no timing relation between them. Every path is timed with 5%
derates, early and late, and the SRAM cells with 10%.

The insertion delay below is the mean clock arrival at the top's own
registers, from the clock pin, on the base top of commit a1444b8 with
sign-off's parasitics: SS and FF from the clock record (``make check-clock``,
arrivals midway between early and late), TT from the clock check of the
base's sign-off run (*Eleventh sign-off*). The slices' registers are left out
of that mean, and the Liberty views carry their arcs. The ECO keeps the
base's clock tree.

=======  ===========  ================
Corner   ``clk``      ``ring_clk``
=======  ===========  ================
SS       0.536 ns     0.140 ns
TT       0.425 ns     not taken
FF       0.367 ns     0.093 ns
=======  ===========  ================

The registers on ``clk`` port paths should stand within 5% of the period of
that mean (sign-off's limit). On this layout they stand from 8.1 ps before
it to 16.5 ps after it at SS in the base revision (the prediction pin
registers, one buffer behind their clock gate, are the latest), and from
8.2 ps before to 13.0 ps after it in the ECO revision. The ``ring_clk``
port registers stand within 2.0 ps of their mean.
SS is the slow corner at 0.63 V and 100 C (*Runs*), TT is 0.70 V.

Port budgets
------------

Each port group leaves a fixed share of its clock's period to the SoC. The
SRS estimator sits next to the block and gets 40%. The beam-weight engine is
across the die, so the prediction ports leave 65% outside (the top's sign-off
limits). The shares are the same in both revisions, and the time inside
follows the period.

Port budgets in functional mode, in ps outside and inside the block:

===================================  ============  =======  ================  ================
Ports                                Clock         Outside  Base, 0.740 ns    ECO, 0.709 ns
===================================  ============  =======  ================  ================
``srs_*`` inputs, ``srs_ready``      ``clk``       40%      296.0 and 444.0   283.6 and 425.4
``pred_*`` outputs, ``pred_ready``   ``clk``       65%      481.0 and 259.0   460.9 and 248.2
``ring_in_*``, ``ring_out_*``        ``ring_clk``  40%      2,000 and 3,000   2,000 and 3,000
``scan_in``, ``scan_out`` 0 to 38    ``clk``       40%      296.0 and 444.0   283.6 and 425.4
``scan_in``, ``scan_out`` 39         ``ring_clk``  40%      2,000 and 3,000   2,000 and 3,000
===================================  ============  =======  ================  ================

In shift mode every port, the scan ports included, leaves 40% of the 10 ns
shift period outside (4,000 ps). Hold is checked with 0 ps outside at every
port. Inputs are timed as driven by ``BUFx2_ASAP7_75t_R`` and outputs with a
4 fF load, so a heavier load on the SoC side comes out of the SoC's share.
Every SRS and prediction port meets a register with no logic between
(*implementation plan*, section *Clocks, ports and budgets*).

Three exceptions matter to the SoC. The resets are bounded by one core period
(740 ps, or 709 ps in the ECO revision) from the pin and have no hold check.
In functional mode setup is false from ``scan_in[31:0]`` and to
``scan_out[31:0]``, because these chains run straight into the slices, where
``scan_en`` at 0 deselects them, and hold stays checked. The crossings
between ``ring_clk`` and ``clk`` are inside the block and bounded there.

**Reference.** The budgets count from the clock pin of one top register: the
one whose arrival is nearest the mean clock arrival of the top's own
registers at the corner timed. The constraints find it through sign-off's
procedure ``at_mean_arrival`` when they are read after the clock tree is
built.
The reference is another register at each corner and in each revision, and
it moves whenever the top is laid out again. In SoC terms the
outside share starts when the edge reaches the block's registers, one
insertion delay after it reaches the ``clk`` pin. An SoC register whose clock
is balanced to that arrival has the outside share for its path to or from
the pin.

A flat run that takes the mean over every sink, the slices' registers
included, picks another reference register and moves every budget. On the
layout of commit 7b3fa12 that register was about 46 ps earlier (*Flat timing
against sign-off's port reference*). The hand-off constraints name their
reference register, and an SoC run should keep it.

Timers also differ in the arrival they take at a reference pin. For an
output's setup check, OpenROAD's timer, which sign-off runs, takes the pin's
late arrival and credits no common clock path; the layout tool's timer
takes its early arrival and credits the path that the pin shares with the
launching register. On the prediction outputs the second reading is about
47 ps stricter: on the layouts before commit 3a73e4e ``pred_data[4]`` read
+35.4 ps (base) and +27.9 ps (ECO) in the first and -11.2 and -19.6 ps in
the second (*Ninth sign-off*). The block meets its budgets in sign-off's
reading only.

Resets
------

Both resets are asynchronous and active low. Assertion takes effect at once,
and release is synchronized inside the block to the domain's own clock, so
the SoC need not synchronize the release.

.. list-table:: Resets (*Siliguri-CPE interface*, section *Clocks and resets*)
   :header-rows: 1

   * - Port
     - Minimum length
     - After release
   * - ``rst_n``
     - 32 cycles of ``clk`` and 4 of ``ring_clk`` (23.7 ns at 0.740 ns, 22.7 ns at 0.709 ns, with ``ring_clk`` at 5.0 ns)
     - ``core_ready`` and ``srs_ready`` rise 256 to 288 ``clk`` cycles after the release, when the initialization sweep ends
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk`` (20 ns)
     - ``ring_in_ready`` and ``ring_out_valid`` are low until the release

Each reset may be applied alone. A core reset keeps the ring running, and
core register accesses answer with an error until the sweep ends. A ring
reset keeps the core running with its state and configuration. In shift mode
``scan_en`` holds both synchronized resets inactive.

Power
-----

The block has one supply, 0.70 V at the typical corner, where sign-off judges
power and IR drop. Power is taken at the bench's workload run (64 users in
rotation, one snapshot every 32 cycles), and the current is the power over
0.70 V.

=================  ========================  =========================  ==================================
Revision           Power                     Current a rail             Source
=================  ========================  =========================  ==================================
base, 1.35 GHz     591.5 mW                  845 mA                     *Eighth sign-off*, ``cpe_top``
ECO, 1.41 GHz      611.9 mW                  874 mA                     *Ninth sign-off*, ``cpe_top_eco``
=================  ========================  =========================  ==================================

These figures are of the top laid out before commit 3a73e4e, on the same
grid. The base run of the top laid out at commit a1444b8 (*Eleventh
sign-off*) gives 591.4 mW and 1.65% VDD (11.5 mV), 1.63% VSS, close to the
base figures of the table; its ECO revision has had no power run. Of
the base figure, 488.8 mW are the four slices at the 122.2 mW of the
slice's own sign-off run. The ECO figure, summed by instance from its
run's power report, is 505.8 mW in the four slices (126.5 mW each), 64.5 mW
in the top's nine SRAMs (35.5 mW from their Liberty and 29.0 mW of the
specification's figures) and 41.5 mW in the top's own cells: 18.1 mW in
registers and clock gates and 23.4 mW in the rest, clock buffers included,
with 1.41 mW of leakage. It is above the plan's estimate of about 605 mW (*implementation
plan*, section *Current budget*), and the grid still carries it within the
top's share of the drop (below).

**IR drop.** Static drop is held to 3% of the supply a rail, 2.5% for the top
and 0.5% for each slice, because the drops of the two levels add.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Base
     - ECO
   * - top, bump to slice pin
     - 1.65% VDD (11.5 mV), 1.63% VSS (*Eighth sign-off*)
     - 1.70% VDD (11.9 mV), 1.68% VSS (*Ninth sign-off*)
   * - slice
     - 0.32% (*Eighth sign-off*)
     - 0.34% (*Ninth sign-off*)
   * - both levels, sum of the worst drops
     - about 1.97%
     - about 2.04%

The plan states no share for the SoC. The block's figures run from ideal
bumps to the cells and use about 2% of the 0.70 V supply in either revision.
Everything ahead of the bumps (the package and the SoC's own supply network)
is outside them and left to the SoC. The worst nodes are the slices' supply
pins on their centre lines, and the top's own cells see at most 0.8% (*Top
grid for the slices' load*).

**Bumps.** The array is 11 rows by 13 columns of 16 um bumps at a pitch of
40.169 um, VDD and VSS alternating like a checkerboard, 72 VDD and 71 VSS
(``signoff/cpe_top.bumps.toml``, written by ``flow/bumps.py`` from the routed
grid with ``make bumps``). Column centres are at x = 45.37 + 40.169 k um
(k = 0 to 12) and row centres at y = 16.37 + 40.169 j um (j = 0 to 10), and
the south-west bump is VDD. The pitch comes from the two slice columns, whose
centre lines (x = 125.71 and 447.07 um) are eight pitches apart, so a bump
column feeds each slice's supply along its centre line. Each pad feeds every
M9 strap of its net under it at four points. At the base power a bump carries
about 12 mA on average.

Views
-----

``make handoff`` writes one folder for each revision, ``build/handoff/base/``
(1.35 GHz) and ``build/handoff/eco/`` (1.41 GHz), with the same file names in
both. Each folder holds the views of its own revision of both levels.

=================================================  ==================================================
File                                               Contents
=================================================  ==================================================
``cpe_top.gds``                                    the top's layout, the slices' GDS merged in
``cpe_top.lef``                                    abstract: outline, pins, M9 supply straps,
                                                   obstruction of M1 to M9
``cpe_top_slow.lib``, ``_typical``, ``_fast``      timing models at SS, TT and FF
``cpe_top.v``                                      routed netlist, ``cpe_slice`` and SRAMs as cells
``cpe_top_SS.spef``, ``_TT``, ``_FF``              parasitics of the routed top
``cpe_top_func.sdc``, ``cpe_top_shift.sdc``        constraints of functional and shift mode
``cpe_slice.gds``, ``cpe_slice.lef``               the slice's layout and abstract
``cpe_slice_slow.lib``, ``_typical``, ``_fast``    the slice's timing models at SS, TT and FF
``cpe_slice.v``                                    the slice's routed netlist
=================================================  ==================================================

Points to note:

- The Liberty views are written one corner a session from the functional
  constraints, without the driving cell on the inputs, which would otherwise
  be counted into every arc of the clock port. They model functional mode
  (``scan_en`` at 0). Shift timing is given by the netlist, the SPEF and
  ``cpe_top_shift.sdc``.
- Library names keep the revision while the cells do not. In the ECO folder
  the top's libraries are ``cpe_top_eco_slow`` and so on and the slice's
  ``cpe_slice_eco_slow`` and so on, but the cells are still ``cpe_top`` and
  ``cpe_slice``. The base libraries are ``cpe_top_slow`` and
  ``cpe_slice_slow``.
- The kit has one set of extraction rules, so the three SPEF files hold one
  extraction under three names. It is the layout flow's extraction, not
  sign-off's, and the two differ by a few ps. On the base layout of commit
  7b3fa12 ours read SRS inputs up to 6.5 ps short where sign-off's
  parasitics passed them (*Top ECO to 1.41 GHz*, section *Paths before*).
- The constraints are written back by the timer from the committed ones
  (``sdc/cpe_top_func.sdc`` and ``sdc/cpe_top_shift.sdc``, or their ``_eco``
  twins), so ``at_mean_arrival`` has already become a named reference
  register. They are written in a session at SS.
- The SRAMs are the kit's ``fakeram`` macros, which have no layout. They are
  empty cells in the GDS, and sign-off's DRC and LVS took them as their LEF
  pins. The top's LVS traced the slices to their pins, and each slice is
  checked inside by its own run. The kit has no LVS deck, so sign-off traced
  metal and vias to the cells' pins and extracted no device.
- Both folders were last built by ``make handoff`` from the layouts of
  *Ninth sign-off* (the build of commit d9f6ec9).
  The hand-off constraints choose their port reference register in the
  router's timer, on its own extraction. For the base at SS that is
  ``u_sequencer.u_epochs.g_entry[9].entry[0]``, where sign-off's timing
  chose ``u_pred_out.g_region[2].g_beat[1].entry[141]``, so an SoC run that
  reads them times the ports from another register than sign-off did.

Scan
----

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``,
with one enable ``scan_en`` (0 in functional mode, 1 to shift). Chains are
stitched by location after placement. The flops of the two crossings'
synchronizers stay plain, and so do the reset synchronizers and the two port
registers with an asynchronous clear (``srs_ready`` and ``pred_valid``),
since the kit has no scan flop with an asynchronous clear.

.. list-table:: Scan chains (lengths from the scan shift simulation of the netlists built at commit a1444b8)
   :header-rows: 1

   * - Ports
     - Where
     - Clock
     - Flops
     - Inverts
   * - 0 to 31
     - slice ``s`` holds chains ``8s`` to ``8s+7``
     - ``clk``
     - 3,130, or 3,131 on chains 3, 7, 11 and so on to 31
     - the 3,131-flop chains
   * - 32, 33, 35 and 37
     - four of the top's seven core chains
     - ``clk``
     - 3,176
     - no
   * - 34, 36 and 38
     - the top's other three core chains
     - ``clk``
     - 3,177
     - yes
   * - 39
     - the top's ring chain
     - ``ring_clk``
     - 160
     - no

The kit's SDFH scan flops have only a ``QN`` output, so every stage inverts
the shifted bit and a chain of odd length inverts end to end. The test
program must take each chain's polarity from the table above, or from the
chain table that the scan simulation writes. The ECO adds only
non-inverting buffers ahead of ``SI`` pins and keeps every flop, so the
chains keep their lengths and polarity. The scan simulation passed on the
routed netlists of both revisions (*Eleventh sign-off*).

Shift runs both clocks at 10 ns from separate tester pins, with 40% of the
period outside at every port (``sdc/cpe_top_shift.sdc``). The longest chain
takes 3,131 cycles, 31.3 us a load. In the base top's timing run of *Ninth
sign-off* shift mode met with +124.9 ps of setup at SS and +8.5 ps of hold
at FF, and in the ECO top's sign-off run with +93.9 ps and +5.1 ps. The
setup figure is small for a 10 ns period because the resets and the ring
crossings keep their functional bound of one core period in shift mode.

``make scan-sim`` traces every chain of the routed netlists, the slices'
netlist linked into the top's, and checks each chain's length and polarity
against the stitching. It then shifts all 40 chains at once from an unknown
start, with a random stream as long as the chain followed by a walking one
and a walking zero, and compares every bit at ``scan_out`` with the chain's
polarity. The cell models run without delays, so the run proves order and
polarity, and sign-off's shift mode covers the timing. It passed on the
layouts of both revisions. The project has no capture patterns and no fault
coverage figure.

Estimates
---------

The SRAM views are the kit's ``fakeram`` views, typical only. Every slack and
power figure in this document is therefore an estimate. The constraints
derate the SRAM cells' delays by 10%, early and late, in place of slow and
fast views. Sign-off takes SRAM power as the placeholder Liberty's with the
specification's figure for each macro added (3.5 mW per 256x128 and 1.0 mW
per 256x32 at the top, 20.8 mW in each slice, *Fifth sign-off*, section
*Slice*). The plan's section *Power and IR drop* has the specification's
figure in place of the placeholder's, so the SRAMs are probably counted
high. The placeholders add 35.5 mW at the top (the ECO top's run in *Ninth
sign-off*, by instance) and 45.5 mW in each slice (*Fifth sign-off*).
Activity comes from a run without cell delays, so glitch power is left out.

Power at SS and FF, dynamic IR drop and electromigration are not measured.

Known limits
------------

**Two users.** Two users in rotation with eight-snapshot epochs run at 48
cycles a snapshot at four lanes, against 32 (``two_users`` bench run, also
in the sign-off runs of *Eleventh sign-off*). A user's next epoch waits for the MGS
of its previous one and then for that update's history rotation. Three users
start a user's epochs closer than the full rate needs and lose frame
decisions too (*implementation plan*, section *Rate*, and *Design review*,
findings 20 and 39). The sign-off's pending list carries this item.

**Short epochs.** Traffic of six-snapshot epochs, and of seven-snapshot
epochs whose coefficients saturate in every group, runs slower than one
snapshot every 32 cycles, because the history rotation unit takes longer for
a commit than such an epoch lasts. The plan bounds these rates
(*implementation plan*, section *Rate*). ``srs_ready`` absorbs the difference
in every case.

**Static channels.** For a static channel in the span of the user's basis,
taps ``(2, -1, 0, 0)`` should predict the channel within 64 in I and Q from
the second snapshot of a user and group after a reset on, with ``MU_BASE`` of
8 or more or ``FLOOR`` of 4 or less. The reference model meets this at
amplitudes of 2^11 and 2^13 a sample but misses it by 86 to 486 at 2^14
(ranks 1, 2 and 4) and at 2^14.5 (every rank). It is open (*implementation
plan*, section *History rotation*), and the model's self-test reports it as a
listed miss.

**Flat timing.** The block has not been timed flat correctly, and an SoC
that times it flat should expect two readings that depend on its timer
(*Ninth sign-off*). OpenROAD's timer, on sign-off's parasitics and
constraints, passes setup in both revisions but annotates each net that
crosses a slice's edge from one level's SPEF only. It then loses the top's
wire of the slices' output nets and misses hold at FF by 3.7 ps (base) on
``u_slice1/part_exp[5]`` to ``part_exp_q[13]``, whose 11.5 fF of top wire
it reads as 0.6 fF. The layout tool's timer reads those nets whole and
passes hold (+6.0 ps base, +5.1 ps ECO at FF), but misses ``pred_data[4]``
as under *Reference* above. A SPEF of the whole design, stitched at the
slice pins, gives the SoC's timer both parts of those nets.

Sign-off state
--------------

The README states that the design is not signed off as a delivery, since
release 1.0 has not been made. Per revision and level, on the slice's
layouts (unchanged since *Eighth sign-off*) and the top's of commit a1444b8:

.. list-table::
   :header-rows: 1

   * - Revision, level
     - State
     - Source
   * - base, ``cpe_slice``
     - ``SIGNOFF PASS`` from commit 47e36e1: setup +19.8 ps at SS, hold +6.0 ps at FF, 122.2 mW, IR 0.32%
     - *Eleventh sign-off*
   * - base, ``cpe_top``
     - ``SIGNOFF PASS`` from commit 802c4ad: setup +20.1 ps at SS, hold +7.9 ps at FF, port registers within 16.6 ps of the mean at SS, 591.4 mW, IR 1.65%
     - *Eleventh sign-off*
   * - ECO, ``cpe_slice``
     - ``SIGNOFF PASS`` from commit 47e36e1: setup +8.5 ps at SS, hold +5.4 ps at FF, 126.4 mW, IR 0.34%; 882 instances touched (0.59%)
     - *Eleventh sign-off*
   * - ECO, ``cpe_top``
     - not signed off: no full run; sign-off's slack and clock checks alone pass (setup +4.2 ps at SS, hold +4.9 ps at FF, port registers within 13.0 ps of the mean at SS); 1,399 instances touched (1.17%)
     - *Eleventh sign-off*
