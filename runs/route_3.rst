Third routed passes: the prediction ready path
===============================================

The top's first full sign-off run (``signoff_2.rst``) failed setup by 33.6 ps
at SS on 287 endpoints, nearly all of them from ``pred_ready`` to the
prediction pin registers. The flow read the same miss (-33.5 ps). These
runs looked for the cause and tried one fix each. All are top runs against
the routed slice of commit 6c7a6ae, whose layout did not change; slack and
hold are the flow's own figures at SS and FF, and the SRAM views are
typical only, so every figure is an estimate.

The cause
---------

A pin register's path from ``pred_ready`` read, at CTS::

    481.0 1033.4 ^ input external delay
     19.6 1058.4 ^ rebuffer10139/Y (BUFx6f_ASAP7_75t_SL)
     30.2 1088.6 ^ _071263_/Y (OR2x6_ASAP7_75t_SL)
      9.0 1097.6 v _071264_/Y (INVx8_ASAP7_75t_SL)
     22.9 1120.4 v rebuffer15808/Y (BUFx12f_ASAP7_75t_SL)
     26.7 1147.2 v rebuffer15814/Y (BUFx12f_ASAP7_75t_SL)
     37.9 1185.0 v _104416_/Y (OA332x1_ASAP7_75t_SL)
      9.7 1194.7 ^ _104417_/Y (INVx1_ASAP7_75t_SL)
                 ...
    -15.0         slack (VIOLATED)

Synthesis had turned the registers' select into an enable with
``pred_valid`` (the OR gate) and a three-level select in front of each
register. The port leaves 259 ps, of which the 5% derates on a clock
insertion of about 520 ps take some 50 ps, and hold at FF needs about 57 ps
after the port, which is about 130 ps at SS. A 266-way fanout with two gates
of logic does not fit between the two.

Runs
----

====  ===================================================  ==========  ==========  =======  ==========  ===============================
Run   Change                                               WNS (ps)    TNS (ps)    Hold     Router      Outcome
====  ===================================================  ==========  ==========  =======  ==========  ===============================
0     first full run's layout (``route_2.rst``, pass 5)    -33.5       -5,443.6    +4.7     46          sign-off -33.6 ps
1     pin registers clocked 36 ps later by a buffer        -28.6 CTS   -922.8      -30.9    n/a         stopped: hold at FF
2     pin registers behind one clock gate                  -41.9 GR    -64.5       +7.6     n/a         stopped: skid valid bit
3     nine gates, one for each antenna word                -46.1       -472.4      +7.1     0           gated branches 118 ps apart
4     select kept, skid valid bit from a gated toggle      failed      n/a         n/a      n/a         end cells under hard blockage
5     as 4, soft blockages in the margins                  -105.5 CTS  -14,227.7   n/a      n/a         stopped: toggle gate far away
6     one gate, rest of the condition on its test enable   -31.9       -31.9       +5.6     0           one endpoint, RVT gate setup
7     as 6, SLVT gate, tree builder may copy gates         +3.3        0.0         +7.1     0           equivalence inconclusive
8     as 6, SLVT gate                                      -4.9        -4.9        +6.9     0           adopted, sign-off -5.6 ps
====  ===================================================  ==========  ==========  =======  ==========  ===============================

Run 1 delayed the pin registers' clock by a BUFx4 on each of their ten leaf
nets. Setup on ``pred_ready`` improved, but hold at FF then failed by
30.9 ps, because at FF the registers already stood a little after the mean
arrival, and the hold buffers that repair put in front of them took the
setup gain back.

Run 2 put the pin registers behind one clock gate enabled by
``pred_ready | ~pred_valid | rst``, so the port met one enable. The skid's
valid bit still took ``pred_ready`` at its input, and its register sat far
from the port behind two hold buffers (-41.9 ps at global routing).

Run 3 gave each antenna word its own gate. The tree builder balanced the
gated branches poorly: at SS the registers behind them arrived from 413 to
531 ps against a mean of 443 ps, and some registers of one word had been
moved 170 um up the east margin in legalization. The router left nothing,
but the gates' enables missed by up to 46 ps.

Runs 4 and 5 went back to a select in front of each register, with the held
values kept as nets so that ``pred_ready`` would be the last select, and
read the skid's state from a toggle bit behind a gate of its own. Hard
blockages over the margins beside the slices failed detailed placement,
because the rows' end cells lie under them; soft ones placed. The toggle's
gate landed beside the skid logic, three buffers from the port, and a hold
buffer went into the trunk of the select tree.

Run 6 is the structure that stands. One gate clocks all 267 pin registers
and the toggle bit; ``pred_ready`` alone drives its enable, and the rest of
the load condition drives the gate's test enable, which the cell ORs in.
The skid's valid bit is the skid's fill bit and "held at the last edge",
read as the toggle bit against a copy of it on the free clock. Only the
gate's enable missed, by 31.9 ps, because the tree clocks the gate about
120 ps before its registers and the RVT gate has 66.8 ps of setup.

Run 7 gave that gate the SLVT cell and let the tree builder copy clock
gates. It met timing (+3.3 ps), but the builder had made 349 copies of other
gates, and the equivalence check then paired no registers behind them
(5,320 registers without partner) and ran out of time. Run 8 keeps the
SLVT cell without copies. Its only miss is the gate's enable, -4.9 ps in the
flow and -5.6 ps in sign-off::

    0.4810 0.9941 ^ input external delay
    0.0054 0.9994 ^ pred_ready (in)
    0.0222 1.0216 ^ input12252/Y (BUFx6f_ASAP7_75t_SL)
    0.0081 1.0298 ^ u_pred_out.u_pin_gate.u_icg/ENA (ICGx5_ASAP7_75t_SL)
           1.0873 ^ u_pred_out.u_pin_gate.u_icg/CLK (ICGx5_ASAP7_75t_SL)
          -0.0410   library setup time
          -0.0056   slack (VIOLATED)

The soft blockages in the margins beside the slices came in with run 5 and
stayed. From run 3 on, the router left no violation at the junctions of the
channel and the spine, where run 0 had 46. Run 8 has 88,695 cells besides
fillers, 23.1% SLVT, hold +6.9 ps and 0 router violations, and rebuilt
identically in the project's own build (commit ad63e3a, same final DEF).

What is left
------------

The gate's enable misses by 5.6 ps. Repair leaves the port buffer alone (it
is BUFx6f driving 13.7 fF to a gate 70 um away), so an ECO that sizes that
buffer up and moves the gate toward the port is the next step; it is not
run yet. The 1.41 GHz ECO will need more: at 0.709 ns the same path loses
another 11 ps of the port's share.
