Top grid for the slices' load
=============================

The top's full sign-off run of commit 7e8a75b (``signoff_4.rst``) passed
every check but ``ir``: 8.91% on VDD and 10.34% on VSS against the top's
share, now 2.5%, once each slice counted with its own 122.2 mW. These runs
judged grids with ``signoff run --only ir`` on routed top layouts, each
slice loaded with 127.6 mW (its 1.35 GHz power scaled by 1.044 to 1.41 GHz,
since the ECO can't change the grid) through ``[power] macro_mw`` in a
scratch copy of ``signoff/cpe_top.toml``. The top's own power came from the
bench workload at 1.35 GHz: 61.8 mW of cells and 29.0 mW of SRAM, 601 mW in
all. Every run was made from a checkout of the commit named, so that the
bench and RTL were the committed ones.

What the old grid showed
------------------------

The base run (commit 03fec9a's layout, old grid) read::

    fail drop/VDD: 9.3079 % (at most 2.5), 65.2 mV at u_slice2 (125.712, 86.436)
    fail drop/VSS: 10.791 % (at most 2.5), 75.5 mV at u_slice2 (125.712, 86.82)

Sign-off takes each slice supply pin's current at the middle of the pin,
and every M6 pin spans the slice's width, so each slice's current enters the
top's grid on one vertical line through its centre (x = 125.712 um in the
west column, 447.066 um in the east). The current map showed 2 to 4 mA
flowing along each M6 pin from the nearest M7 strap to that line, and up to
22 mA in the M8 straps that cross it. The worst drop by 40 um tile, in
percent, with north at the top::

     0.3  0.4  0.5  0.8  1.8  2.1  1.9  2.1  2.1  1.8  1.4  0.6  0.4  0.3  0.3
     0.4  0.7  1.2  1.7  1.7  1.9  1.9  2.2  2.0  1.7  1.3  1.5  0.8  0.4  0.4
     0.6  0.8  1.5  2.6  1.7  1.8  1.8  1.8  1.8  1.6  1.6  2.3  1.0  0.5  0.6
     0.8   .    .    .    .    .   0.8  1.0  1.0   .    .    .    .    .   0.7
     1.0   .    .   9.0   .    .   0.7  0.7  0.6   .    .   7.6   .    .   0.8
     1.1   .    .    .    .    .   0.9  0.8  0.5   .    .    .    .    .   1.0
     1.6  2.1  5.8  6.0  3.2  1.2  1.1  0.8  0.8  2.0  4.6  5.3  3.2  1.6  1.1
     1.3   .    .    .    .    .   0.8  0.7  0.6   .    .    .    .    .   1.0
     1.1   .    .   9.3   .    .   0.7  0.6  0.5   .    .   7.9   .    .   1.0
     1.1   .    .    .    .    .   0.3  0.4  0.3   .    .    .    .    .   1.1
     1.0   .    .    .    .    .   0.4  0.2  0.2   .    .    .    .    .   1.2

Away from the slices' centre lines the old mesh held about 2%; on them, and
in the channel just above them, it lost 6 to 9%. Sign-off takes 0.401 ohm a
square on M7 to M9, so the old M8 and M9 straps (1.6 um at 21.6 um) made a
sheet of 5.4 ohm a square in each direction.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Grid and bumps
     - VDD
     - VSS
     - Outcome
   * - base
     - M8 and M9 1.6 um at 21.6 um, M7 0.544 um at 10.8 um everywhere, bumps at 43.2 um with three points on one strap a pad
     - 9.31%
     - 10.79%
     - fails
   * - g1
     - M8 and M9 1.6 um at 5.4 um, slices with M7 straps of their own at 5.4 um and a VDD and VSS pair astride the centre line, bumps at 43.2 um centred on the die with four points on every strap under a pad
     - 2.27%
     - 2.43%
     - passes
   * - g2
     - g1's layout, bump columns through the slices' centre lines, eight pitches apart (40.169 um), 11 x 13 bumps
     - 1.72%
     - 1.69%
     - adopted

g1 is a full top run from the floorplan of commit 03fec9a with the new grid;
g2 uses the same layout with the other bump file. In g2 the worst nodes are
still the slices' pins on their centre lines; the top's own cells see at
most 0.8%::

    g2 (0.687952 V at u_slice2, 125.712, 86.436)
     0.0  0.0  0.0  0.1  0.3  0.4  0.6  0.7  0.5  0.4  0.3  0.0  0.0  0.0  0.0
     0.0  0.0  0.1  0.1  0.5  0.5  0.5  0.8  0.5  0.5  0.3  0.1  0.0  0.0  0.0
     0.0  0.1  0.1  0.2  0.4  0.6  0.5  0.4  0.5  0.5  0.3  0.1  0.1  0.0  0.0
     0.0   .    .    .    .    .   0.2  0.3  0.3   .    .    .    .    .   0.0
     0.0   .    .   1.7   .    .   0.2  0.2  0.2   .    .   1.5   .    .   0.0
     0.1   .    .    .    .    .   0.2  0.2  0.2   .    .    .    .    .   0.0
     0.3  0.3  0.5  0.6  0.5  0.3  0.3  0.2  0.2  0.3  0.4  0.5  0.3  0.2  0.1
     0.1   .    .    .    .    .   0.3  0.3  0.2   .    .    .    .    .   0.1
     0.1   .    .   1.7   .    .   0.2  0.3  0.2   .    .   1.5   .    .   0.0
     0.0   .    .    .    .    .   0.1  0.1  0.0   .    .    .    .    .   0.0
     0.0   .    .    .    .    .   0.1  0.0  0.0   .    .    .    .    .   0.0

The new M7 straps over the slices take no signal track, since no top net
runs over a slice. The routed trial of g1 met timing in the flow (+5.4 ps
setup, +7.3 ps hold) with no router violation. The grid is committed as
d3ad166; its own build gives the same bump file as g2's.

Not checked here
----------------

These runs judged ``ir`` alone. Electromigration is not judged by sign-off
and was not checked; the largest segment currents are in ``ir/*.current.csv``
of each run.
