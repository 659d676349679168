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

``signoff run signoff/cpe_top.toml -j 2 --record`` on the layout of pass 5
(``route_2.rst``, RTL of commit ba57e41), with the slice as a hardened block
of its current layout. These are the checks that had reported when this
record was written; the run was still going (clocks, drc, mutants, levels
and record had not reported).

====================  ========  =================================================
Check                 Verdict   What it said
====================  ========  =================================================
slack                 FAIL      setup -33.6 ps at SS, func; 287 of 39,582 endpoints miss by 5.09 ns in all, ``pred_ready`` to the prediction pin registers; hold passes
electrical            FAIL      16 pins over the 0.32 ns slew limit at SS (worst 0.459 ns), 11 at FF
routing               FAIL      8 router markers and 6 shorts, all within 0.3 um of (326.6, 172.5 to 177.6) um, the east channel-spine junction
lvs                   FAIL      the same 6 shorts between signal nets
ir                    FAIL      2.14% on VDD and 2.75% on VSS against 2%, at the tap SRAM in the middle of the SRAM row
crossings             FAIL      ring answer and write data, ``core_ready`` and the slices' scan inputs unlisted
size, structure,      PASS
design, equiv, rtl,
sdc, constrained,
exceptions
placement, macros,    PASS
grid, corners,
parasitics
bench, coverage,      PASS
gatesim, power
====================  ========  =================================================

The crossings that it found unlisted were given entries afterwards (held
data taken after the synchronized handshake is ``qualified``, the scan
inputs ``other`` in functional mode); they have not been run. The rest is in
``signoff/pending`` with its cause.
