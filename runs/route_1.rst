First routed pass of both levels
================================

The flow was taken past placement at both levels for the first time: clock
tree with setup and hold repair at the slow (SS) and fast (FF) corners, hold
repair of the shift paths from the shift constraints, global routing with
repair on routed estimates, detailed routing with repair on extracted wires,
and fillers. The clock trees were built of LVT buffers (BUFx4 to BUFx24). The
top read the routed slice's timing views, written one corner a session from
the slice constraints without the driving cell. Figures are from the flow's
own reports on the RTL of commit 4d70105, which the RTL has not changed
since; the SRAM views are typical only, so every slack here is an estimate.

Results
-------

=========  ==================  ============  ==========  =========  =====  ========  =============
Level      Stage               WNS SS (ps)   TNS (ps)    Hold (ps)  SLVT   Cells     Router DRC
=========  ==================  ============  ==========  =========  =====  ========  =============
slice      clock tree          +18.8         0.0         +5.3       21.9%  142,831
slice      global route        +7.9          0.0         +7.2       27.4%  145,548   no overflow
slice      detailed route      +15.2         0.0         +7.7       26.9%  147,848   0
top        clock tree          -71.4         -11,895.5   +1.1       8.0%   80,618
top        global route        -122.2        -23,784.4   -18.3      11.8%  93,037    no overflow
top        detailed route      -62.5         -13,597.5   +5.5       11.8%  93,096    0
=========  ==================  ============  ==========  =========  =====  ========  =============

Hold is the worst early slack over both corners. Cells leave out taps and
fillers. The slice routed in 2.5 minutes; the top took 20 minutes, most of
it in detailed routing.

Slice
-----

The slice's tree has 25,054 sinks and a latency of 382 to 406 ps at SS after
placement. Hold repair added about 10,700 buffers, over half of them on scan
links (SI pins), which functional mode times too. The first route left two
M4 spacing violations at the upper working-store SRAM's lowest pin, which sat
at the corner where the two stacked macros abutted; a 2 um gap between them
cleared both.

Top
---

Two families of setup misses remain, both on port paths:

========================  ==========  =================================================
Endpoints                 Worst (ps)  Cause
========================  ==========  =================================================
``u_pred_out`` (270)      -62.5       ``pred_ready`` (65% outside) into the pin registers' mux, through three hold buffers and four gates
``u_ingest.pin_data`` (70)  -37.4     ``srs_data`` (40% outside) straight into a register, behind nine hold buffers
========================  ==========  =================================================

The port delays count from the register clock pin nearest the mean arrival,
and the top's tree is about 600 ps deep at SS, because its registers are
balanced with the slices' (230 ps to the slice pin, 370 ps inside). With the
5% derates on both sides and no common path to credit, each input path loses
about 10% of that insertion delay at setup (57 ps at SS) and needs as much
again at hold at FF (about 35 ps, plus the register's hold time). The hold
buffers that pay the FF side cost three times their delay at SS, which is
what the ``srs_data`` paths miss by. The cure is a shallower tree at both
levels; the next run builds it of SLVT buffers in wider clusters.

The last router violations (31 after the first call, closed to 0 by the
repair rounds) sat where the channel between the slice rows leaves the spine
on its east side, around (326, 170) to (340, 177) um, reported as more nets
than tracks. ``route_2.rst`` records what was tried there.

The top placed 1,794,894 filler instances in the empty corners beside the
SRAM row and at the foot of the spine.

Not run in this pass: sign-off on the top, flat timing with extracted
parasitics, and the scan shift simulation on the top's routed netlist.
