Flat timing against sign-off's port reference
=============================================

Flat timing links the four slices' routed netlists into the top's, reads
sign-off's parasitics of both levels, and times both modes at both corners
(``make flat-timing``, ``flow/flat_timing.tcl``). It is ours, since sign-off
times the top with the slices' Liberty views and leaves flat timing out.

Cause
-----

On the layouts of commit 7b3fa12 the run missed by 5.7 ps at SS on three
prediction outputs, while sign-off read at least 12.5 ps on every path of the
top. The port budgets of our constraints count from the register nearest the
mean clock arrival, which the sign-off helper looks up when the constraints
are read. Sign-off leaves blocks out of that mean, so the top's budgets count
from a top register (``u_pred_out.g_region[2].g_beat[2].entry[267]``, 0.536
ns at SS). With the slices' registers linked in, the flat run took a slice
register near the mean of all 500,000 sinks instead, about 46 ps earlier.
Every output budget of the top moved 46 ps earlier and every input budget 46
ps later, so the flat run timed other constraints than those that the top
was signed off with, and the three outputs missed.

Change
------

The flat run now reads the constraints that sign-off timed the top with, as
sign-off wrote them back (``timing/MODE/CORNER/effective.sdc`` of the top's
sign-off run), with the same reference registers. The committed constraints
can still be read with ``FLAT_SDC=committed``, for stages before a sign-off
run. A new item checks that the clock period came through the unit change
(sign-off writes times in ns).

Figures
-------

Layouts and sign-off parasitics of commit 7b3fa12, ``make flat-timing``:

============  =====  ==================  ==================
Mode          Corner  Setup, own mean     Setup, sign-off's
============  =====  ==================  ==================
func          SS     -5.7 ps, MISS       +6.3 ps
shift         SS     +144.3 ps           +144.3 ps
func          FF     +88.7 ps            +92.2 ps
shift         FF     +430.7 ps           +430.7 ps
============  =====  ==================  ==================

Hold is +19.1 ps at SS and +6.0 ps at FF in both runs. The worst functional
paths at SS are now the prediction outputs (``pred_data[138]`` +6.3 ps,
``pred_group[2]`` +8.4 ps) and ``pred_ready`` into the pin gate (+12.4 ps,
as in sign-off). The outputs read about 6 ps less than in sign-off, which
times the slices by their views. The first column is the run of
``runs/signoff_5.rst``; it is also the check seen to fail on an input that
misses.
