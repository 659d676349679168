Four lanes: synthesis and placement of both levels
==================================================

The first placement (``place_1.rst``) was made at eight lanes, where the
slice synthesized to 167,600 cells against the plan's 68,000 and against the
110,000 cells that one sign-off run of a level fits on this machine. Lanes
per slice are the sizing parameter, so we moved to four lanes, the value
nearest 68,000 that the step limits allow (two lanes would make the MGS steps
24 and 32 cycles). The RTL is the same at both values; the sequencer takes
slots of two cycles and the slices serve four antennas a lane.

Synthesis
---------

=============  =======  =========  ==========  ===========  =====  ===========
Level          Lanes    Cells      Registers   Clock gates  SLVT   Cell area
=============  =======  =========  ==========  ===========  =====  ===========
``cpe_slice``  8        167,565    27,691      307          10.0%  23,737 um2
``cpe_slice``  4        120,004    25,042      232          5.4%   17,988 um2
``cpe_top``    4        65,008     18,758      88           3.9%   10,397 um2
=============  =======  =========  ==========  ===========  =====  ===========

Halving the lanes saved 48,000 cells a slice, nearly all of it in the complex
multipliers. The registers barely move, because the accumulators, the two MGS
contexts, the H registers and the snapshot buffers hold the same 16 antennas
whatever the lane count. The slice is still 9% above the sign-off capacity
and 76% above the plan's estimate; the whole block is about 545,000 cells
against the planned 310,000. That stays open.

Outline and placement
---------------------

The flow sizes the slice from the synthesized area at 62% and 1.5:1, which
now gives a die of 243.32 x 163.08 um (61.9% starting utilization), and the
top follows at 572.78 x 434.43 um (1.32:1).

=========  ========  ========  =========  =====  ==============
Level      WNS (ps)  TNS (ps)  Hold (ps)  SLVT   Placed area
=========  ========  ========  =========  =====  ==============
slice      +22.5     0.0       +15.4      17.8%  27,941 um2
top        +23.7     0.0       +20.2      9.2%   183,117 um2
=========  ========  ========  =========  =====  ==============

Both levels meet 0.740 ns after placement with ideal clocks. Setup repair
took the slice's SLVT share from 5.4% to 17.8%. The worst slice paths are
still the complex multipliers' partial-product sums, for example::

    Startpoint: g_lane[0].u_lane.g_mac[0].u_multiply.conjugate_2$_DFF_P_
    Endpoint: g_lane[0].u_lane.g_mac[0].u_multiply.product_re[31]$_DFF_P_

The top is timed against a view of the placed slice with ideal clocks, so the
paths across the slice boundary are a trial until the slice is routed.

What was not checked: the clock tree, hold repair, routing, and the slice's
views written without the driving cell.

The figures come from ``make flow`` on the commit that set ``LANES`` to 4.
