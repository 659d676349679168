Full sign-off runs
==================

Slice, first routed pass
------------------------

The first full run of ``signoff run signoff/cpe_slice.toml`` (-j 2) took
1 h 59 min and at most 11.7 GB in one tool, on the slice of the first routed
pass (``route_1.rst``: LVT clock tree, RTL of commit 4d70105). Verdict:
SIGNOFF FAIL, 24 checks passed.

====================  ========  =================================================
Check                 Verdict   What it said
====================  ========  =================================================
structure             FAIL      ``cmd_data[39]`` unread (the command word's spare bit)
electrical            FAIL      28 pins over the 0.32 ns slew limit, worst 0.348 ns, all on the scan enable's buffer tree
record                ERROR     ``runs/signoff.csv`` had no row: the run was made without ``--record``
mutants               OPEN      25 of 30 over all modules (85% needed), 14 of 20 in control
slack                 PASS      36 items; setup +13.0 ps, hold +7.4 ps
clocks, sdc,          PASS
constrained,
exceptions, corners,
parasitics
coverage              PASS
bench, gatesim        PASS      15 and 24 items
equiv, rtl            PASS      rtl rests on 20,000 random cycles for 1,560 of 76,240 compare points
crossings             PASS
placement, macros,    PASS
grid, routing
power, ir             PASS      123.65 mW at the workload
drc, lvs              PASS      drc on 85 of 425 windows; 81,151 markers in 11 rules that stock blocks break too
====================  ========  =================================================

Since then the spare bit is listed under ``[[allow]]`` with its reason, and
the flow repairs the scan enable's tree with its constant lifted
(``route_2.rst``). The slice that the flow now builds has not had a full run;
its routed sign-off checks run in CI.

Top
---

The full run of ``signoff run signoff/cpe_top.toml -j 2 --record`` on the
layout of pass 5 (``route_2.rst``) was started after the slice's; its result
is not part of this record.
