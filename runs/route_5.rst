The history rotation in the layout: an AR bay in the SRAM row
=============================================================

The first layout of the top with the history rotation (RTL of commit
711e792, the base grid and floorplan) placed at +26.0 ps but missed after
routing. Global routing found 6% of the die asking for more tracks than
detailed routing can fill, up to 146% near (221.2, 179.0) um, and setup
fell to -537.5 ps there; detailed routing recovered to -124.4 ps, from
``u_ar.rotation_accumulator_q`` to the history write data and on the AR
multipliers' operand taps.

Cause
-----

The placement put 2,400 cells at the west end of the SRAM row and 2,900 at
its east end (20 um bins at y = 340 to 380 um), and the AR multipliers were
split between the two ends: 317 of the ``g_mac`` registers at the west end
and 273 at the east end, 200 um apart, with the operand registers between
them. The worst path after global routing ran from ``u_ar.operand_tap[2]``
to ``u_ar.g_mac[2].half_high[2][19]`` at -367 ps. The spine's top was full
(about 2,000 cells a bin), and ``check_routability`` found 7,226 crowded
places, most of them in the strip under the SRAM row and in the pin
channels. The north band's two corners, 180 x 80 um each, stayed empty
because nothing pulls cells there.

Fix
---

The SRAM row now opens a bay as wide as the spine (78 um) between the
second history pair and the tap SRAM's channel, so the AR unit and the
rotation sit directly above the spine and between the SRAMs whose words
they read (``ar_bay_width`` in ``flow/cpe_top.tcl``). The row stays centred
on the spine, and every pin channel keeps its width. A wider bay of 110 um
was tried beside it.

Results
-------

Own extraction, setup at SS and hold over SS and FF after each stage's
repair (ps):

=======================================  =========  ======  ==============  ==============  ========  ======
Layout                                   Placement  Tree    Global route    Detailed route  Hold      Cells
=======================================  =========  ======  ==============  ==============  ========  ======
RTL 711e792, no bay                      +26.0      -27.6   -537.5, 146%    -124.4          +5.2      108,286
RTL 711e792, 78 um bay (trial)           -5.3       -10.9   -8.3            +0.3            +7.0      n/a
RTL 711e792, 110 um bay (trial)          -22.3      -32.7   -21.7           -12.4           +7.0      n/a
RTL 176edc9 (finding 35), 78 um bay      +16.9      -7.1    -6.4            +10.4           +7.3      103,861
=======================================  =========  ======  ==============  ==============  ========  ======

The trials ran at four threads from the flow's scripts with the bay added;
the last row is the flow itself (``make flow`` at commit 3017386). Every
layout with the bay ended global routing with one gcell edge short of
tracks and no wider overflow warning, like the top before the rotation.
The wider bay spread the AR unit further from the spine and lost 12 ps.
The worst paths of the last layout after detailed routing are ``pred_ready``
into the prediction pin gate and the prediction outputs, as before the
rotation; the core group reads +21.1 ps. The top has 103,861 routed cells,
17.2% of them SLVT (``make check-vt``).
