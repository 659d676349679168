Third sign-off runs: the slice in full, the top's new layout in part
=====================================================================

The slice ran in full, with ``--record``, on the layout of commit 6c7a6ae
(rebuilt unchanged this time) and the bench of commit c3ec21c. The top's
layout of commit ad63e3a ran in part: its full run was stopped by the
machine's memory limit after 56 minutes, while CI ran beside it, and its
timing, electrical, clock and routing checks come from a run with ``--only``
on the same layout (its final DEF is identical to the one that the project's
build made). SRAM views are typical only, so every slack is an estimate.

Slice
-----

The full run took 2 h 18 min at ``-j 3``. Every check passed but two and
``mutants``::

    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  electrical   nothing fails under the pending row cpe_slice:electrical: remove the row
    FAIL  record       nothing fails under the pending row cpe_slice:record: remove the row
    OPEN  mutants      25 of 30 caught (at least 85%)

The two failures are rows of ``signoff/pending`` for misses that the
repaired layout no longer has; the rows are gone. With the bench of commit
5411c0e, a run with ``--only mutants,bench --record`` caught 27 of 30 and
passed. No full run of the slice has passed in one piece yet.

============- passed: size, structure, design, equiv, placement, coverage, bench, grid,
  rtl, gatesim, power, clocks, routing (0 router markers, no shorts or opens);
- lvs passed its items and failed only on the stale row ``cpe_top:lvs``,
  which is removed;
- open: crossings (3,077 crossings from ``u_ring_node.req_addr`` and
  ``req_write`` into ``u_core_regs`` unlisted; an entry is added since and
  not run), slack (-5.6 ps at SS on 1 of 39,588 endpoints, ``pred_ready`` to
  ``u_pred_out.u_pin_gate.u_icg/ENA``) and electrical (5 ``ring_in_data``
  ports meet logic with no buffer; slew, load and fanout pass);
- not reached: ir, drc, corners, parasitics, levels, mutants and record
  (the top's mutants pass in CI).

Flat timing
-----------

``make flat-timing`` read the top's and the slice's extracted parasitics
from these runs (1 min 41 s for all four sessions)::

    func  SS  setup  -8.2 ps (-15.5 ps in all)   hold +19.1 ps
    shift SS  setup +78.9 ps                       hold +19.1 ps
    func  FF  setup +79.9 ps                       hold  +6.0 ps
    shift FF  setup +423.0 ps                      hold  +6.0 ps

The worst paths across a slice boundary all meet (the worst setup, into
``u_slice3/coef_data_q[22]``, by 128 ps). The functional setup miss is
inside the top, where its own sign-off reads -5.6 ps; which endpoints add
up to -15.5 ps flat was not looked at.

CI
--

A clean clone of commit b29d878 passed ``.ci/run`` in 92 min 33 s with the
bench checks beside the flow, on a machine that ran these sign-off runs at
the same time.
