Runs
====

Every run that decided something, at full size, in the order run. Slack is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates, the SRAM views' 10%,
the setup uncertainty of 22.2 ps and ideal clocks; it rests on placement
wire estimates and on typical-only SRAM views, so every figure here is an
estimate. The top is timed against a trial view of the placed slice. Overflow
and DRC counts wait for the first global and detailed route.

=====================  =========  ===============  ========  ==========  ========  ========  =====  ==============  =============
Run                    Level      Stage reached    WNS (ps)  TNS (ps)    Hold      Overflow  DRC    Area (um2)      Record
=====================  =========  ===============  ========  ==========  ========  ========  =====  ==============  =============
place without repair   cpe_slice  detailed place   -96.0     -5,751.8    not run   n/a       n/a    23,777 (synth)  place_1.rst
place with repair      cpe_slice  detailed place   +18.9     0.0         +18.8     n/a       n/a    34,242          place_1.rst
place with repair      cpe_top    detailed place   -46.4     -9,755.1    +18.4     n/a       n/a    220,109         place_1.rst
CI, RTL update         cpe_slice  detailed place   +18.2     0.0         +18.2     n/a       n/a    34,242          place_1.rst
CI, RTL update         cpe_top    detailed place   -92.0     -22,725.9   +18.4     n/a       n/a    220,004         place_1.rst
CI, top re-pipelined   cpe_top    detailed place   +0.9      0.0         +18.4     n/a       n/a    219,790         place_1.rst
four lanes             cpe_slice  detailed place   +22.5     0.0         +15.4     n/a       n/a    27,941          place_2.rst
four lanes             cpe_top    detailed place   +23.7     0.0         +20.2     n/a       n/a    183,117         place_2.rst
=====================  =========  ===============  ========  ==========  ========  ========  =====  ==============  =============

Area is the placed standard cells and macros (slices included at the top),
as the placer reports it. Hold is the worst early slack with ideal clocks,
before any hold repair.

Pictures of the placed levels: ``cpe_slice_placed.png`` and
``cpe_top_placed.png``.
