Sixth sign-off: both levels on the layouts of the netlist freeze
================================================================

The top's full run of commit 3017386 passed every check but ``levels``,
because the slice's full run had been made before the top's RTL changed
(the history rotation), so sign-off saw another RTL list. Both levels were
run again from one checkout of commit 08a7fb4, with the locked limits beside
it, so ``lock`` was compared. Runs of the 1.41 GHz levels beside them were
stopped by the machine's memory limit (the sign-off process of a top held up
to 21 GB, a slice's up to 15 GB, on 47 GB). The layouts are those of commit 3017386: the
RTL, the flow scripts and the constraints of both levels are unchanged
since, and the stage checkpoints of that build were reused after their
input hashes were compared. The SRAM views are typical only, so every slack
and power figure is an estimate.

Slice
-----

Commit 08a7fb4, ``signoff run signoff/cpe_slice.toml -j 6 --record``,
61 minutes, beside a CI clone of the same commit::

    SIGNOFF PASS cpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================  ========  =================================================
Check                 Verdict   Figure
====================  ========  =================================================
lock                  PASS      both locked limits files equal and included
goals                 PASS      die area 39,681 um2 (at most 39,700)
slack                 PASS      setup +19.8 ps at SS, hold +6.0 ps at FF; shift setup +3,458.7 ps
ir                    PASS      0.32% (2.3 mV) against 0.5%, supplies ideal on the 37 M6 pin shapes of each rail
power                 PASS      122.2 mW at the workload (leakage 2.08, clock network 8.33)
mutants               PASS      27 of 30 caught (90%), control mutants at the bar
drc, lvs              PASS      drc on 85 of 425 windows; 81,806 markers in 11 rules that stock blocks break too
others                PASS      size, design, structure, placement, grid, bench, coverage, crossings, equiv, rtl, electrical, parasitics, corners, macros, exceptions, constrained, clocks, sdc, routing, gatesim
====================  ========  =================================================

Slack, power and IR drop equal those of the slice's run in *Fifth
sign-off*, as the layout is the same. Coverage on the top's bench, the
rotation cases included, was 100% of lines and 99.3% of branches.

Mutant survivors, as sign-off lists them:

- 2, ``cmd_valid_q`` stuck at 1 (``rtl/cpe_slice.sv``). The top's own
  ``cmd_valid_q`` survived in the same way in *First sign-off*, where a low
  command word is a no-operation. That reason was not worked through again
  for the slice.
- 7, the enable of exponent-table entry 4 stuck at 0. Entries 0 to 15 are
  never read (listed as redundant logic).
- 19, ``lane_op == LOP_PROJ`` stuck at 1 in the enable of the lane tree's
  hold register, and 93 (a control mutant), ``m_load`` stuck at 1 in a lane's
  phase-1 clock gate enable. Both open a clock gate in more cycles than
  needed. Whether any input shows them has not been worked out, and no test
  was added for them. They stay listed here.

Top
---

Commit 08a7fb4, ``signoff run signoff/cpe_top.toml -j 7 --record``, 2 h 7 min,
beside the slice ECO's runs::

    SIGNOFF FAIL cpe_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row cpe_top:levels: remove the row

The slice's item of ``levels`` passed: its report of the same GDS and RTL
says PASS. The check failed on the pending row ``cpe_top:levels``, which
still stood although nothing failed under it any more. The row was removed
(commit 587de25), and ``signoff run signoff/cpe_top.toml --only levels``
from that commit then passed (``PASS levels 1 of 1 items``). A full run of
the top from 587de25 was started after it; see *Top, second run* below.

====================  ========  =================================================
Check                 Verdict   Figure
====================  ========  =================================================
lock                  PASS      both locked limits files equal and included
goals                 PASS      die area 248,832 um2 (at most 248,900); 128 lane-cycles a snapshot
slack                 PASS      setup +20.4 ps at SS, hold +7.3 ps at FF; shift setup +153.8 ps at SS
ir                    PASS      1.65% (11.5 mV) worst against 2.5%, from the 756 VDD and 744 VSS bump points
power                 PASS      591.7 mW at the workload, each slice at its run's 122.2 mW
mutants               PASS      27 of 30 caught (90%), 18 of 20 control mutants (90%)
drc, lvs              PASS      drc on 511 of 2,552 windows; 809,369 markers in 17 rules that stock blocks break too
levels                FAIL      the stale pending row, as above
others                PASS      size, structure, design, bench, coverage, equiv, placement, gatesim, rtl, crossings, electrical, parasitics, corners, constrained, exceptions, clocks, sdc, grid, macros, routing
====================  ========  =================================================

Power by group at the workload, in mW: macros 551.87 (the four slices at
122.2 each and the top's SRAMs), clock network 12.73, registers 17.35,
combinational 9.80, leakage 1.45 of the total. Coverage of the top's bench
was 99.3% of lines and 98.1% of branches. The mutant survivors are those
that *First sign-off* lists as shown by no input: the MGS context's
``commit_count`` outside its commit state, the top's ``cmd_valid_q[0]``, an
extra read capture of a history SRAM after a write, and the working store's
enable in a slice (control).

Top, second run
---------------

Commit 587de25 (the pending row removed; RTL, layouts, constraints and
configurations as in 08a7fb4), ``signoff run signoff/cpe_top.toml -j 8
--record``, 2 h 1 min, with a slice run beside it for its first 12 minutes
(stopped by the memory limit)::

    SIGNOFF PASS cpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its ``levels`` check read the slice's report of the run above (same GDS and
RTL). Slack, power and IR drop equal those of the run of 08a7fb4.

CI
--

A clean clone of commit 08a7fb4 with an empty HOME ran ``.ci/run`` to the
end with exit 0 in 7,483 s (2 h 5 min). The machine was not idle: the
slice's and the top's full runs above and the 1.41 GHz slice's full run
went on beside it for most of that time, on 15 cores. The model's self-test
reported its one listed miss (the static-channel rule for taps (2, -1))
and no failure. An idle-machine time has still not been taken.
