Slice ECO to 1.41 GHz: four rounds on the signed-off layout
=============================================================

The 1.41 GHz revision of the slice (``cpe_slice_eco``) starts from the
signed-off base layout, ``build/flow/cpe_slice/final.odb`` of commit 7b3fa12,
which passed sign-off at 0.740 ns with +19.8 ps of setup and +6.0 ps of hold.
The clock runs at 709 ps, every port keeps 40% of the period (283.6 ps
against 296 ps) and the setup uncertainty stays at 22.2 ps. The netlist
function, pins, outline, macros and clock tree are frozen, so the rounds only
swap threshold voltages, resize, buffer and move cells. The SRAM views are
typical only, so every slack here is an estimate.

Paths before
------------

The base layout was timed at the new constraints one corner a session, on
sign-off's parasitics (``make eco-timing``). Setup at SS missed by 11.2 ps
on 16 endpoints, and hold at FF kept its +6.0 ps. On our own extraction the
same layout read -14.4 ps on 62 endpoints.

========================  =====  ========  ==================================================
Endpoints                 Count  Worst     Shape
========================  =====  ========  ==================================================
multiplier registers      12     -11.2 ps  partial-product register, 23 gates of FA/MAJ/AO
                                           carry chain, product register
                                           (``g_mac[*].u_multiply``); launch clock 36 ps later
                                           than capture
lane column stores        3      -1.5 ps   ``round_shift[4]`` through five levels of buffers
                                           to the lanes, then 15 gates into ``g_column[*]``
prediction expansion      1      -0.7 ps   port register ``expn_data[46]`` (SDFHx2 LVT)
                                           driving a 23 fF wire through INVx2 to the pin
                                           buffer
========================  =====  ========  ==================================================

The worst path ran::

    290.8  clock at re_im_low[0] (SDFHx1_ASAP7_75t_L), 254.8 at product_im[29]
     69.8  QN, then INVx1 L, AOI21x1 L, AO21x1 L, FAx1 L, INVx1 SL
    108.5  three MAJx2 L, the carry chain
    ...    15 more gates, 11 of them SLVT already
    -11.2  slack at product_im[29]/D (SDFHx1_ASAP7_75t_L)

The worst hold path at FF was a scan connection, one SLVT flop's QN straight
into the next one's SI, at +6.0 ps.

Rounds
------

Each round is a script (``flow/eco_1_ports.tcl`` to ``flow/eco_4_hold.tcl``)
run by ``flow/eco.tcl`` on the round before it. The driver holds every net
and driver of the clock tree, extracts the routed wires, reads the ECO
constraints, runs the round, locks every cell that kept its width while the
placer legalises, reroutes the changed nets incrementally and lays the
fillers again. Rounds 1 to 3 time SS alone and round 4 FF alone, as sign-off
does. With both corners loaded, the port budgets count from another reference
register, and in a first try, which also read the constraints before the
wires were extracted, five failing port paths did not show. The setup
margin is 10 ps and the hold margin 6.5 ps, on our own extraction.

=====  ==========================================  ========================================  ======  =========  =======  ======
Round  Change                                      Why                                       Cells   Setup SS   Hold FF  SLVT
=====  ==========================================  ========================================  ======  =========  =======  ======
base   none                                                                                  0       -14.4      +6.0     24.8%
1      37 gates on 18 output port paths sized      a threshold swap cannot mend these ends,  37      -14.4      +6.0     24.8%
       up, each to the size that gained most       and the setup repair stops at the first
       (INVx2 to INVx6, BUFx2 to BUFx6f)           end it cannot mend
2      795 cells to another threshold voltage      late data paths, SLVT keeps footprints,   796     +8.1       -3.1     25.0%
       (245 of them registers), one hold buffer    so no cell moves
3      4 capture registers to SLVT                 ends still under the margin               4       +8.1       -3.1     25.0%
4      45 buffers (BUFx2 RVT) ahead of 44 SI       the faster launch registers of round 2    45      +7.6       +6.6     25.0%
       pins under the margin, one end got two      broke hold on the scan connections
=====  ==========================================  ========================================  ======  =========  =======  ======

Slack is in ps, on our own extraction, each corner in a session of its own.
A general hold repair in round 4 padded every end near the margin and added
2,415 buffers for 72 ends in a trial, so the round buffers only the ends
under the margin.

Count and checks
----------------

``make eco-count`` compares the final DEF with the base's, fillers left out:

::

    base build/flow/cpe_slice/final.def: 149633 instances, fillers left out
    added              46
    removed             0
    resized            37
    vt_swapped        799
    moved              30
    ok   touched 882 instances, 0.59% of the base (at most 4.0%)

The 30 moved cells are resized gates of round 1 that the placer moved
aside. ``make eco-count-fault`` moves one placed cell in twenty by one site
and the count then fails (``MISS touched 8042 instances, 5.37%``).
``make check-floorplan-cpe_slice_eco`` passes with no miss and finds all 12
SRAMs at the base's place and orientation. ``make check-macros-fault``
moves one basis SRAM by 48 nm and that check fails on it.
``make check-vt-cpe_slice_eco`` gives 25.0% SLVT (36,079 of 144,096 cells).
The abstract LEF equals the base's. ``make equiv-cpe_slice_eco`` proves the
final netlist equal to the RTL (exit 0, 44 s, 2.1 GB).

Trial sign-off
--------------

``signoff run signoff/cpe_slice_eco.toml --only
frozen,slack,electrical,clocks,corners -j 2`` on the final layout took 51
minutes and ended::

    PASS  frozen       6 of 6 items passed, 263 s
    PASS  electrical   13 of 13 items passed, 1231 s
    PASS  slack        36 of 36 items passed, 1244 s
    PASS  corners      11 of 11 items passed, 1246 s
    PASS  clocks       10 of 10 items passed, 3029 s
    figures: period_ns=0.709 setup_slack_ns=0.008454 hold_slack_ns=0.005438
    SIGNOFF PARTIAL cpe_slice_eco (not signed off): 5 passed; not run: ...

================  ==============  ==============
Figure            Base, 740 ps    ECO, 709 ps
================  ==============  ==============
setup at SS       +19.8 ps        +8.5 ps
hold at FF        +6.0 ps         +5.4 ps
shift setup, SS   +3,458.7 ps     +3,458.2 ps
clock skew        27.6 ps         27.6 ps
port skew         9.6 ps          9.6 ps
clock latency SS  278.2 ps        278.2 ps
================  ==============  ==============

The frozen check counted 46 cells added, 836 resized (threshold swaps
included), 30 moved and 1,931 nets rerouted, in line with our own count.
Sign-off read setup 0.9 ps better and hold 1.2 ps worse than our own
extraction did. An earlier layout, whose hold round used the general hold
repair with a 5 ps margin, read +8.5 ps and +4.7 ps in the same checks before
its run was stopped; the hold margin was then raised to 6.5 ps and the round
changed to buffer the ends alone.

Open points
-----------

- In the trial only the five checks above ran (the full runs follow). DRC, LVS, routing, antennas, IR drop and
  power at 709 ps, the bench on the netlist, the ``sdc`` and ``exceptions``
  audits of the ECO constraints and the ``goals`` check of ``period_ns`` have
  not run on this layout.
- Hold at FF is +5.4 ps, under the base's +6.0 ps. Flat timing of the top
  with this slice has not run, and it read hold inside the slice about 3 ps
  worse than the block alone at the base.
- Round 2 reroutes about 1,900 nets, since the router takes off the wires of
  every net whose cell changes master, threshold swaps included.
- The scan shift simulation and the four-state reset run have not run on the
  ECO netlist.

Full sign-off
-------------

The first full run of ``signoff/cpe_slice_eco.toml`` (commit ac889ec, ``-j
4``) passed 29 checks and failed ``power`` and ``ir``: the workload ran at the
bench's 0.740 ns, and sign-off wants the period that the mode signs off. The
configuration now passes ``+period_ns=0.709`` to the workload run (commit
440929f). The second full run, with ``--record`` and ``-j 3`` from a checkout
of 440929f on the same layout, passed 28 checks and ended in ``SIGNOFF
FAIL`` on ``mutants`` alone, which stopped with ``No space left on device``
when the machine's disk filled up. ``--only mutants`` then ran alone on the
same checkout and passed::

    PASS  slack        36 of 36 items passed     setup +8.5 ps, hold +5.4 ps
    PASS  power        126.4 mW at 0.709 ns (clock 8.7, registers 15.3,
                       combinational 34.3, SRAMs 68.2, leakage 2.1)
    PASS  ir           0.34% (at most 0.5%)
    PASS  drc, lvs, routing, gatesim, frozen, equiv, rtl, sdc, exceptions,
          clocks, constrained, electrical, corners, macros, goals and others
    ERROR mutants      No space left on device
    SIGNOFF FAIL cpe_slice_eco (not signed off): 28 passed; failed: mutants
    PASS  mutants      (alone, --only mutants)

So every check has passed on this layout, but not in one run; a full run
without a fault is still to do.
