Flat timing of the 3017386 layouts, both revisions
==================================================

Flat timing (``make flat-timing``) links the four slices' routed netlists
into the top's, reads sign-off's parasitics of both levels and the
constraints that sign-off timed the top with, and times both modes at both
corners. These runs are on the layouts of commit 3017386 (the top with the
history rotation and the AR bay) and on the ECO layouts built from them.

The period item now takes the expected period from the committed
constraints of the revision and mode (740 ps base, 709 ps ECO, 10 ns shift).
Before, it compared with a fixed 740 ps, so the ECO revision would always
have missed on it.

Inputs
------

======== ============================================ ==============================================
Revision Top                                          Slice
======== ============================================ ==============================================
base     ``final.v`` of 3017386, parasitics of its    ``final.v`` (unchanged since 7b3fa12),
         full sign-off run                            parasitics of its 7b3fa12 sign-off run
ECO      ``cpe_top_eco`` ``final.v``, parasitics of   ``cpe_slice_eco`` ``final.v``, parasitics of
         the trial run (frozen, slack, electrical,    its full sign-off run (commit 440929f)
         clocks, corners)
======== ============================================ ==============================================

Results
-------

======== ====== ====== ============ ===========
Revision Mode   Corner Setup (ps)   Hold (ps)
======== ====== ====== ============ ===========
base     func   SS     +3.2         +19.1
base     func   FF     +96.1        +6.0
base     shift  SS     +153.8       +19.1
base     shift  FF     +452.7       +6.0
ECO      func   SS     **-7.7**     +19.2
ECO      func   FF     +77.2        +5.5
ECO      shift  SS     +122.8       +19.2
ECO      shift  FF     +421.7       +5.5
======== ====== ====== ============ ===========

The base passes in both modes at both corners. The ECO revision misses at
SS in func mode on two prediction outputs, ``pred_data[140]`` (-7.7 ps) and
``pred_data[242]`` (-1.7 ps), for a total of -9.4 ps. Every path across a
slice boundary passes with at least +73 ps of setup and +26 ps of hold, and
the worst path inside a slice is +8.5 ps.

Cause of the ECO miss
---------------------

The outputs are paths of the top alone (``u_pred_out`` register, inverter,
two buffers, port), and the output budget counts from the clock pin of a
reference register in the AR unit. With the same netlist, parasitics and
constraints, the top timed on its own by the router's timer also reads
-7.7 ps, while sign-off's timer reads +45.8 ps. The difference is in the
capture clock. The router's timer derates the reference register's clock
path early (0.95) for a setup check and credits 18.3 ps of common path
pessimism; sign-off's derates it late (1.05), like the launch, with no
credit::

    router's timer    u_ar...kept_projection[30]/CLK   1194.2   (485.2 ps after the edge)
    sign-off's timer  u_ar...kept_projection[30]/CLK   1266.1   (557.1 ps after the edge)

The 53 ps between them also stands on the base layout (+3.2 ps flat,
+56.5 ps in sign-off on ``pred_data[140]``). The flat run's reading is
the stricter of the two, and the ECO revision does not meet it on these two
outputs. It stays open as a miss of the ECO revision; sign-off judges the
output budgets of the top by its own timer.

Not run
-------

The ECO run used the top's trial run, since the top ECO revision has no
full sign-off run yet. Its parasitics come from the same extraction as a
full run would make, but the result must be repeated on a full run.
