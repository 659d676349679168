Second routed passes: shallower clock trees and the crowded junctions
======================================================================

The first pass (``route_1.rst``) left two problems at the top: port paths
that lose about 10% of a 600 ps clock insertion to the derates, and router
violations where the channel between the slice rows meets the spine. These
runs tried one fix each, in the order below. All start from the RTL of
commit 4d70105 except pass 5, which has the guarded reads of commit ba57e41
(no change to the slice); SRAM views are typical only, so every slack is an
estimate.

Clock trees of SLVT buffers
---------------------------

At placement, trial trees of the slice gave these register latencies at SS:

=====================================================  =============  =======
Tree                                                   Latency (ps)   Buffers
=====================================================  =============  =======
LVT BUFx4 to BUFx12, default clusters (first pass)     382 to 406     1,738
LVT BUFx8 to BUFx24, clusters of 24                    354 to 378     1,503
LVT BUFx12 to BUFx24, clusters of 32, 60 um apart      329 to 357     1,365
SLVT trunk, LVT leaves, clusters of 32                 342 to 371     1,655
SLVT BUFx12 to BUFx24, clusters of 32, 60 um apart     304 to 326     1,289
=====================================================  =============  =======

The leaves carry most of the delay, so only an all-SLVT tree gains much. It
costs about 1% of the slice's cells in SLVT. To keep the slice under the 28%
cap, its setup margin in placement and global routing went from 10 to 5 ps;
the routed slice then came out at 23.5% SLVT against 26.9% before.

The same run repaired the slew of the scan enable's buffer tree, which both
modes hold constant, so that no repair had looked at it. The first full
sign-off of the slice had failed ``electrical`` on 28 of its pins (up to
0.348 ns against 0.32 ns). The global-route and routed repairs now run with
the constant lifted.

Runs
----

====  ====================================  =========  ========  =========  =========  ====================
Pass  Change                                Level      WNS (ps)  TNS (ps)   Hold (ps)  Router violations
====  ====================================  =========  ========  =========  =========  ====================
1     first pass (``route_1.rst``)          top        -62.5     -13,597.5  +5.5       0
2     density cap at the two junctions      top        -312.5 (global route)                stopped
2b    SLVT trees, scan enable repair        slice      +7.1      0.0        +7.5       0
2b                                          top        -32.4     -5,323.8   +5.3       43
3     slice pins 8 um from the channel      slice      +15.8     0.0        +6.0       0
3                                           top        stopped at global route, 135% demand
4     channel kept free of cells            top        -101.4 (placed)                      stopped
5     as 3, overflow taken to routing       top        -33.5     -5,443.6   +4.7       46
====  ====================================  =========  ========  =========  =========  ====================

Pass 2 capped the cell density at 50% within 16 um of each junction. The
placer then put the prediction output's cells into the east channel, where a
net of 57.5 fF with a 289 ps wire delay made the worst path at global route
(-312.5 ps). The cap was taken out.

Pass 2b gave the best setup slack at the top so far. Its router left 43
violations, all at the junctions, around (244 to 247, 170 to 175) um and
(328, 170) um, reported as more nets than tracks, and 44 pins stayed over
their slew or capacitance limit (worst ``u_slice2/coef_sel[1]``, 618 ps),
on nets that the router had led round the junctions.

Pass 3 started the slices' pin band 8 um up from the corner that faces the
channel. The slice routed clean at +15.8 ps, but the top's global route
stopped with 3% of the die over capacity, up to 135% at (334, 179) um, in
the east channel next to the spine.

Pass 4 kept both halves of the channel free of cells in global placement,
because each half held about 6,000 cells at 30 to 40% density. The spine
could not take them: the placed top went from +14.5 to -101.4 ps and the
global route to -602.7 ps (TNS -209.9 ns). It was stopped and taken out.

Pass 5 is pass 3 with global routing allowed to end with overflow, so that
the flow reaches detailed routing and the router's own count shows what is
left. It is the layout that the flow now builds (commit 6c7a6ae). The
router's first call left 13 violations, all within 1 um of x = 326.5 um,
y 172 to 177 um, at the east junction; the repair rounds ended with 46 and
32 pins at or over their slew or capacitance limit. Setup misses only at the
prediction output's pin registers (``pin_info``, ``pred_data``) behind
``pred_ready``. The top has 92,061 cells besides taps and fillers, 16.0% SLVT,
and 1,791,312 filler instances.

Neither the junction nor the prediction port is closed. The junction wants
fewer cells near the spine's edges without pushing them into the channel,
and ``pred_ready`` wants its 266 mux selects fed from a shallower tree with
fewer hold buffers; both are listed in ``signoff/pending``.
