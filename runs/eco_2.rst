Top ECO to 1.41 GHz: five rounds on the signed-off layout
=========================================================

The 1.41 GHz revision of the top (``cpe_top_eco``) starts from the
signed-off base layout, ``build/flow/cpe_top/final.odb`` of commit 7b3fa12,
which passed sign-off at 0.740 ns with +12.5 ps of setup at SS and +7.1 ps of
hold at FF. It places the four slices of the slice's ECO and is timed against
their views (``cpe_slice_eco.lef`` and ``cpe_slice_eco_{slow,typical,fast}.lib``,
cell ``cpe_slice``). The clock runs at 709 ps, every port keeps its share of
the period (SRS 40%, prediction 65%), the ring and the shift clock are
unchanged, and the setup uncertainty stays at 22.2 ps. In shift mode the
reset pins and the ring crossings keep their bound of one core period, now
709 ps. The netlist function, pins, outline, macros and clock tree are
frozen. The SRAM views are typical only, so every slack here is an estimate.

This base is not the last one: the history rotation and a bay in the SRAM
row will change it. The rounds therefore name no instance and take every
change from the timing of the layout they are given, so the same targets
run again on the new base:

===================================================================  =========
Target                                                               Time here
===================================================================  =========
``make eco-timing-cpe_top_eco`` (paths before)                       22 s
``make finish-cpe_top_eco`` (the five rounds and the finish)         119 s
``make cpe_top_eco-views`` (GDS, LEF, three Liberty views)           110 s
``make eco-timing-cpe_top_eco ECO_TIMING=after``                     32 s
``make eco-count-cpe_top_eco check-vt-cpe_top_eco``                  7 s
``make check-floorplan-cpe_top_eco``                                 9 s
``make eco-count-fault-cpe_top_eco check-macros-fault-cpe_top_eco``  18 s
``make equiv-cpe_top_eco``                                           27 s
``make signoff-trial-cpe_top_eco``                                   54 min
===================================================================  =========

The first needs sign-off's parasitics of the new base in
``build/signoff/cpe_top/parasitics``, and every one needs the slice's ECO
views. Times are wall clock on this machine beside other sign-off jobs.

Paths before
------------

``make eco-timing-cpe_top_eco`` timed the base layout at the new constraints
on sign-off's parasitics, one corner and one mode a session. Setup at SS in
functional mode missed by 5.7 ps on 16 endpoints. Hold at FF kept its
+7.1 ps, and shift mode met with +113.3 ps of setup and +7.1 ps of hold. Our
own extraction of the same layout read -8.4 ps on 65 endpoints, among them
34 SRS input registers that sign-off's parasitics passed.

=======================  ===========  ========  ========================================================
Endpoints                Count        Worst     Shape
=======================  ===========  ========  ========================================================
AR multiplier products   13 (26 own)  -5.7 ps   ``half_low`` register (SLVT), OR2, six FAx1 carry stages
                                                with INVx2 between, then AO, MAJ and XOR gates, all
                                                SLVT, and two RVT hold buffers (73 ps) before
                                                ``u_ar.g_mac[*].product`` (RVT); launch clock 75 ps
                                                later than capture
prediction outputs       3 (1 own)    -4.9 ps   pin register (SDFHx4 SLVT), INVx2, two BUFx2 RVT hold
                                                buffers (55 ps) and the port's BUFx4 RVT to
                                                ``pred_data[138]``
SRS inputs               0 (34 own)   -6.5 ps   ``srs_data[109]`` through ten BUFx2 in a row, nine of
                                                them hold buffers (298 ps), to ``u_ingest.pin_data``
reduction                0 (3 own)    -4.3 ps   ``u_reduce.aligned1_i`` (SDFHx1 SLVT) through 19
                                                gates (FA carries, AO21, AO331, XNOR), four of them
                                                LVT and the rest SLVT, to ``u_reduce.renorm2``
prediction pin gate      0 (1 own)    -0.2 ps   ``pred_ready``, the port's BUFx6f SLVT and 14 fF of
                                                wire to the enable of ``u_pred_out.u_pin_gate.u_icg``,
                                                which is clocked 148 ps before the mean
=======================  ===========  ========  ========================================================

The counts are those of sign-off's parasitics, with our own extraction's in
parentheses. The worst figure is sign-off's where it fails there, and our
own otherwise.

The worst path ran (arrival in ps)::

     573.6  clock at u_ar.g_mac[0].half_low[2][8] (SDFHx4_ASAP7_75t_SL)
     644.4  QN and OR2x2 SL
     853.8  six FAx1 SL carry stages with five INVx2 SL
    1111.8  AOI21, AO32, AOI21, FAx1, two MAJx2, AOI21, AO21, XOR2, AND3, XNOR2, all SL
    1185.5  hold27343, hold42514 (BUFx4_ASAP7_75t_R) to product[2][31]/D (SDFHx2_ASAP7_75t_R)
    1179.8  required, with the capture clock at 498.8
      -5.7  slack

Rounds
------

Each round is a script ``flow/eco_ROUND.tcl`` run by ``flow/eco.tcl`` on the
round before it, by the same rules as the slice's. The top runs three of the
slice's rounds and two of its own (``outputs`` and ``sizes``). Rounds time
SS alone, and the hold round FF alone. The setup margin is 8 ps, the margin
of the output ports 25 ps and the hold margin 5 ps, on our own extraction.

=============  ======================================  ======================================  =====  ========  =======  =====
Round          Change                                  Why                                     Cells  Setup SS  Hold FF  SLVT
=============  ======================================  ======================================  =====  ========  =======  =====
base           none                                                                            0      -8.4      +7.3     23.1%
outputs        309 gates on the 246 output paths       flat timing reads the outputs 11 ps     309    -8.4      n/a      23.2%
               under 25 ps to another threshold        worse than the top alone
               (169 RVT to LVT, 140 to SLVT): 242
               port buffers and 67 hold buffers
2_vt           231 cells to another threshold (142     late ends, same footprints so no cell   231    -1.7      n/a      23.3%
               RVT to LVT, 56 to SLVT, 33 back from    moves; 155 of them buffers, 101 of
               SLVT or LVT)                            them hold buffers on port paths
3_registers    5 capture registers RVT to SLVT         ends still under the margin             5      -1.7      n/a      23.3%
sizes          28 cells sized: 16 launch registers     the reduction's ``renorm2`` ends,       28     +1.6      n/a      23.3%
               (SDFHx1 SLVT to x2 or x4) and 12        whose paths round 2 left all SLVT
               gates, 20 of them moved by the placer
4_hold         none                                    hold at FF already over the margin      0      0.0       +7.3     23.3%
=============  ======================================  ======================================  =====  ========  =======  =====

Slack is in ps on our own extraction, SS setup after each setup round, and
both figures from ``make eco-timing-cpe_top_eco ECO_TIMING=after`` for the
last round. Shift mode after the ECO read +107.5 ps of setup and +7.3 ps of
hold.

The slice's first round, which sizes up the gates of port paths, was tried
first on the top and left out. On the SRS inputs it sized the hold buffers,
the placer moved the wider cells apart in the crowded west edge, and after
rerouting an input read -47.9 ps where it had read -6.5 ps. The threshold
swaps of round 2 mend those paths without moving a cell.

The ``outputs`` round came after a first layout without it. That layout
passed the trial's timing at the top alone (+1.7 ps of setup at SS, +5.2 ps
of hold at FF), but flat timing of both ECO levels on sign-off's parasitics
missed by 9.2 ps on 94 prediction outputs. The flat run takes the ports'
reference register from all clock sinks, slices included, which moves the
required time of the outputs 11.1 ps earlier (734.7 ps against 745.8 ps),
and the top alone had left them at +7.2 ps. The round swaps only gates of
the output paths, from the port back, and takes LVT where that is enough.
After the ECO the outputs read at least +22.1 ps of setup at SS and +22.4 ps
of hold at FF on our own extraction.

The last end under the margin is the prediction pin gate's enable, at 0.0 ps
on our own extraction (sign-off's parasitics read it about 1 ps better). Its
port buffer already has the size that gains most (BUFx6f, every other size
from BUFx4f to BUFx24 read 1 to 7 ps worse), and the gate itself belongs to
the frozen clock tree.

Count and checks
----------------

``make eco-count-cpe_top_eco`` compares the final DEF with the base's,
fillers left out::

    base build/flow/cpe_top/final.def: 102866 instances, fillers left out
    added               0
    removed             0
    resized            28
    vt_swapped        545
    moved              20
    ok   touched 578 instances, 0.56% of the base (at most 4.0%)

The 20 moved cells are sized gates of the ``sizes`` round.
``make eco-count-fault-cpe_top_eco`` moves one placed cell in twenty by one
site, and the count then fails (``MISS touched 4891 instances, 4.75%``).
``make check-floorplan-cpe_top_eco`` passes with no miss and finds all 13
macros (eight history SRAMs, the tap SRAM and the four slices) at the base's
place and orientation. ``make check-macros-fault-cpe_top_eco`` moves
``u_slice0`` by 48 nm, and the check fails on it
(``MISS macro_as_base u_slice0 at (4.098, 179.136) R0, base: 4.05 179.136 R0``).
``make check-vt-cpe_top_eco`` gives 23.3% SLVT (20,237 of 86,888 cells,
against 20,057 in the base). ``make check-clock-cpe_top_eco
CLOCK_STAGE=final`` reads the same tree as the base's (mean 543.3 ps at SS,
skew 28.4 ps).

``make equiv-cpe_top_eco`` proves the final netlist equal to the RTL (exit 0,
19 s, 2.2 GB). The same job on that netlist with one AND2 turned into an OR2
ends as not equivalent (exit 1). The scan shift simulation shifts all 40
chains of the ECO netlist with the ECO slices' netlist (``SCAN PASS``), and
the four-state reset run passes on it (``BENCH PASS``), both run as
``make scan-sim-cpe_top sim-xprop-netlist`` with ``SCAN_NETLIST_cpe_top``
and ``SCAN_NETLIST_cpe_slice`` set to the ECO netlists.

The rounds are deterministic: a second run of the targets above into
another build folder gave the same final DEF and netlist byte for byte. The
slice's ECO, run again through the shared rules into another folder, gave
its landed DEF, netlist, GDS, LEF and three Liberty views byte for byte.

Flat timing
-----------

``make flat-timing FLAT_REVISION=_eco`` links both ECO netlists, reads the
ECO constraints and sign-off's parasitics of both levels (the top's from the
trial below, the slice's from its own ECO run, named by
``FLAT_TOP_PARASITICS`` and ``FLAT_SLICE_PARASITICS``) and times one corner
and one mode a session. It passes in both modes at both corners.

=====  ======  =========  ========
Mode   Corner  Setup      Hold
=====  ======  =========  ========
func   SS      +7.3 ps    +17.4 ps
shift  SS      +113.3 ps  +17.4 ps
func   FF      +77.9 ps   +5.5 ps
shift  FF      +399.7 ps  +5.5 ps
=====  ======  =========  ========

The worst setup ends are the prediction pin gate's enable (+7.3 ps) and
``pred_data[222]`` (+8.2 ps). The first ECO layout, without the ``outputs``
round, read -9.2 ps on 94 prediction outputs in the same run, and the base
revision reads -5.7 ps at 740 ps on three of them.

Trial sign-off
--------------

``signoff run signoff/cpe_top_eco.toml --only
frozen,slack,electrical,clocks,corners -j 2`` on the final layout took 54
minutes and ended::

    PASS  frozen       6 of 6 items passed, 329 s
    PASS  electrical   13 of 13 items passed, 1796 s
    PASS  slack        42 of 42 items passed, 1801 s
    PASS  corners      11 of 11 items passed, 1802 s
    PASS  clocks       16 of 16 items passed, 3105 s
    figures: period_ns=0.709 setup_slack_ns=0.001736 hold_slack_ns=0.007099
    SIGNOFF PARTIAL cpe_top_eco (not signed off): 5 passed; not run: ...

================  ==============  ==============
Figure            Base, 740 ps    ECO, 709 ps
================  ==============  ==============
setup at SS       +12.5 ps        +1.7 ps
hold at FF        +7.1 ps         +7.1 ps
shift setup, SS   +144.2 ps       +113.2 ps
clock skew        32.2 ps         32.2 ps
port skew         22.0 ps         22.0 ps
clock latency SS  535.6 ps        535.6 ps
================  ==============  ==============

The worst setup end at SS is the prediction pin gate's enable, which
sign-off reads 1.7 ps better than our own extraction. The next are an SRS
input (+9.7 ps) and an AR multiplier product (+10.2 ps). The worst hold end
is a scan connection in the prediction pin registers. The frozen check
counted 0 cells added, 573 resized (threshold swaps included), 20 moved and
455 nets rerouted, in line with our own count. Shift setup falls by the
31 ps that the crossings' bound lost.

A first trial on the layout without the ``outputs`` round was stopped after
its timing runs, which read +1.7 ps of setup and +5.2 ps of hold, once flat
timing had shown the outputs' miss.

Open points
-----------

- Only the five checks above ran. DRC, LVS, routing, antennas, IR drop and
  power at 709 ps, levels, the bench on the netlist, the ``sdc`` and
  ``exceptions`` audits of the ECO constraints and the ``goals`` check of
  ``period_ns`` have not run on this layout.
- The prediction pin gate's enable is the limit, at 0.0 ps on our own
  extraction. Only a move of the gate, which is part of the frozen clock
  tree, or a larger share of the period inside the block would give more.
- The rounds do not hold the SLVT share themselves. Here they took it from
  20,057 to 20,237 cells, but a worse base could take the swap rounds past
  the cap, which ``make check-vt-cpe_top_eco`` would then show.
- The ``outputs`` round is timed at SS alone and the hold round buffers only
  register pins, so a hold miss at an output port that its swaps caused
  would not be repaired. Here the outputs kept +22.4 ps of hold at FF.
- Flat timing reads the slices' parasitics from the slice ECO's sign-off
  run, which was still going on beside this one.

On the frozen base of commit 3017386
------------------------------------

The same make targets ran unchanged on the top of commit 3017386 (history
rotation, AR bay). The rounds swapped 9, 307 and 1 cells to another
threshold voltage, resized 6 and moved 1, and the hold round had nothing to
do: 323 of the base's instances (0.27%). Our own extraction read +8.0 ps of
setup at SS and +7.3 ps of hold at FF. The trial of frozen, electrical,
slack, corners and clocks passed at +12.2 ps setup and +7.3 ps hold. The
floorplan check with the macro comparison passed. Flat timing, scan, reset,
check-vt and the full sign-off have not run on this layout.

Own checks on the 3017386 ECO layouts
-------------------------------------

Run on both ECO layouts of the 3017386 base, the slice's from commit
440929f and the top's from the rounds above:

==========================  ====================================================  =======
Check                       Figure                                                Verdict
==========================  ====================================================  =======
``check-vt``                SLVT 25.0% in the slice, 17.3% in the top             pass
``check-clock``, finish     skew at SS 27.5 ps in the slice, 44.9 ps in the top,  pass
stage, sign-off parasitics  gating 94.5% and 68.6% of registers
``scan-sim``                8 slice chains, 40 top chains traced and shifted      pass
``sim-xprop-netlist``       reset run on the ECO top with the ECO slices          pass
``equiv``                   slice equivalent in 59 s, top in 34 s                 pass
``flat-timing``             func SS -7.7 ps on two prediction outputs             miss
==========================  ====================================================  =======

The flat miss and its cause are in *Flat timing of the 3017386 layouts,
both revisions*. The top's numbers come from the parasitics of its trial
run, and the top's full sign-off run has still not been made.
