Runs
====

Every run that decided something, at full size, in the order run. Slack is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates, the SRAM views' 10%,
the setup uncertainty of 22.2 ps and ideal clocks; it rests on placement
wire estimates and on typical-only SRAM views, so every figure here is an
estimate. Up to placement the top is timed against a trial view of the
placed slice, and from the first route on against the routed slice's views.
After the clock tree, slack is with propagated clocks, and hold is the worst
over the SS and FF corners after repair. DRC is the router's count at the
end of the flow.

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
first route            cpe_slice  detailed route   +15.2     0.0         +7.7      none      0      29,655          route_1.rst
first route            cpe_top    detailed route   -62.5     -13,597.5   +5.5      small     0      185,067         route_1.rst
junction density cap   cpe_top    global route     -312.5    n/a         n/a       small     n/a    n/a             route_2.rst
SLVT trees             cpe_slice  detailed route   +7.1      0.0         +7.5      none      0      n/a             route_2.rst
SLVT trees             cpe_top    detailed route   -32.4     -5,323.8    +5.3      small     43     n/a             route_2.rst
slice pins moved       cpe_slice  detailed route   +15.8     0.0         +6.0      none      0      n/a             route_2.rst
slice pins moved       cpe_top    global route     stopped   n/a         n/a       135% max  n/a    n/a             route_2.rst
channel kept free      cpe_top    global route     -602.7    -209,928.4  -30.4     n/a       n/a    n/a             route_2.rst
overflow to routing    cpe_top    detailed route   -33.5     -5,443.6    +4.7      small     46     n/a             route_2.rst
pin gate, SLVT         cpe_top    detailed route   -4.9      -4.9        +6.9      n/a       0      n/a             route_3.rst
port buffers kept      cpe_top    detailed route   +6.1      0.0         +7.8      1 edge    0      184,833         route_4.rst
gate ICGx5, BUFx12     cpe_top    detailed route   +9.6      0.0         +4.0      1 edge    0      184,663         route_4.rst
gate ICGx5, BUFx2      cpe_top    detailed route   +6.3      0.0         +7.1      1 edge    0      184,758         route_4.rst
gate ICGx5 alone       cpe_top    detailed route   +5.7      0.0         +7.0      1 edge    0      184,635         route_4.rst
grid for slice load    cpe_top    detailed route   +5.4      0.0         +7.3      1 edge    0      n/a             grid_1.rst
ECO at 709 ps, base    cpe_slice  finish           -14.4     -187.7      +6.0      none      0      29,346          eco_1.rst
ECO at 709 ps          cpe_slice  ECO round 4      +7.6      0.0         +6.6      2 edges   0      29,352          eco_1.rst
rotation trial         cpe_top    synthesis        -125.4    n/a         n/a       n/a       n/a    23,570 (synth)  rotation_synth.rst
rotation, one adder    cpe_top    synthesis        +1.7      n/a         n/a       n/a       n/a    23,531 (synth)  rotation_synth.rst
rotation, first route  cpe_top    detailed route   -124.4    -87,497.2   +5.2      6% die    0      n/a             route_5.rst
rotation, AR bay       cpe_top    detailed route   +10.4     0.0         +7.3      1 edge    0      n/a             route_5.rst
ECO at 709 ps, base    cpe_top    finish           -8.4      -226.5      +7.3      n/a       0      184,795         eco_2.rst
ECO at 709 ps          cpe_top    ECO round 4      0.0       0.0         +7.3      none      0      184,796         eco_2.rst
ECO on 3017386         cpe_top    ECO round 4      +8.0      0.0         +7.3      n/a       n/a    n/a             eco_2.rst
ECO, output paths      cpe_top    output paths     +8.0      0.0         +7.3      n/a       n/a    n/a             eco_3.rst
resets at the ports    cpe_top    detailed route   -8.6      -9.6        +8.6      n/a       n/a    186,978         signoff_8.rst
83 port regs moved     cpe_top    detailed route   -24.1     -2,476.7    +3.6      n/a       n/a    n/a             signoff_8.rst
21 far regs moved      cpe_top    detailed route   -34.5     -4,077.8    +7.8      n/a       n/a    n/a             signoff_8.rst
2 far regs moved       cpe_top    detailed route   -23.8     -1,913.5    +7.2      n/a       n/a    187,439         signoff_8.rst
1 reg moved after CTS  cpe_top    detailed route   -58.2     -149.1      +7.2      n/a       n/a    186,981         signoff_8.rst
ECO on 6832b1b         cpe_top    ECO round 4      -20.6     -129.0      +5.3      n/a       n/a    n/a             signoff_8.rst
rotation paced         cpe_top    detailed route   -1.0      -1.0        n/a       n/a       n/a    n/a             signoff_10.rst
ECO, rotation paced    cpe_top    output paths     -10.7     -47.2       n/a       n/a       n/a    n/a             signoff_10.rst
gate BUFx12 twice      cpe_top    output paths     -10.4     n/a         n/a       n/a       n/a    n/a             signoff_10.rst
BUFx12, BUFx4 RVT      cpe_top    output paths     -11.9     n/a         n/a       n/a       n/a    n/a             signoff_10.rst
margins 30 / 25        cpe_top    output paths     -17.0     n/a         n/a       n/a       n/a    n/a             signoff_10.rst
margins 20 / 15        cpe_top    detailed route   +4.9      0.0         n/a       n/a       n/a    n/a             signoff_10.rst
ECO, margins 20 / 15   cpe_top    ECO round 4      +2.0      0.0         n/a       n/a       n/a    n/a             signoff_10.rst
rotation banks         cpe_top    detailed route   -14.7     n/a         n/a       n/a       n/a    n/a             signoff_11.rst
gate tree, 4 groups    cpe_top    detailed route   +6.8      0.0         n/a       n/a       n/a    n/a             signoff_11.rst
ECO, 4 groups          cpe_top    output paths     -15.8     -73.9       n/a       n/a       n/a    n/a             signoff_11.rst
4 groups, no delay     cpe_top    detailed route   +14.5     0.0         n/a       n/a       n/a    n/a             signoff_11.rst
ECO, no delay          cpe_top    output paths     -15.1     -598.6      n/a       n/a       n/a    n/a             signoff_11.rst
no delay, 30 / 25      cpe_top    detailed route   +5.4      0.0         n/a       n/a       n/a    n/a             signoff_11.rst
ECO, 30 / 25           cpe_top    output paths     -9.2      -525.2      n/a       n/a       n/a    n/a             signoff_11.rst
gate at centre         cpe_top    detailed route   +14.1     0.0         n/a       n/a       n/a    n/a             signoff_11.rst
ECO, gate at centre    cpe_top    output paths     +0.2      0.0         n/a       n/a       n/a    n/a             signoff_11.rst
centre and BUFx12      cpe_top    detailed route   +9.4      0.0         n/a       n/a       n/a    n/a             signoff_11.rst
ECO, BUFx12            cpe_top    output paths     -13.5     -144.6      n/a       n/a       n/a    n/a             signoff_11.rst
5 groups, renorm2      cpe_top    detailed route   +13.6     0.0         n/a       n/a       n/a    187,389         signoff_11.rst
ECO, 5 groups          cpe_top    output paths     -4.1      -17.7       n/a       n/a       n/a    n/a             signoff_11.rst
5 groups, 40 / 35      cpe_top    detailed route   +12.8     0.0         n/a       n/a       n/a    n/a             signoff_11.rst
ECO, 40 / 35           cpe_top    output paths     -5.3      -35.0       n/a       n/a       n/a    n/a             signoff_11.rst
=====================  =========  ===============  ========  ==========  ========  ========  =====  ==============  =============

Area is the placed standard cells and macros (slices included at the top),
as the placer reports it. Hold is the worst early slack with ideal clocks,
before any hold repair.
The ECO rows are timed at the 1.41 GHz constraints (709 ps) on our own
extraction of the routed wires, each corner in a session of its own, with
hold at FF.

Pictures of the placed levels: ``cpe_slice_placed.png`` and
``cpe_top_placed.png``; of the routed levels: ``cpe_slice_routed.png`` and
``cpe_top_routed.png``.

Sign-off runs are recorded in ``signoff_1.rst`` to ``signoff_6.rst``;
``signoff_5.rst`` holds the full runs of both levels before the history
rotation, under the rail budget split 2.5% to the top and 0.5% to each
slice. The trials of the
top's grid, judged by sign-off's ``ir`` check alone, are in ``grid_1.rst``.
Flat timing reads the constraints that sign-off timed the top with since
``flat_1.rst``, which gives both readings on the layouts of commit 7b3fa12;
``flat_2.rst`` times both revisions of the 3017386 layouts. The full runs
of both levels on the layouts of the netlist freeze (3017386), run from
commit 08a7fb4, are in ``signoff_6.rst``, with the CI time of that commit.
The output-path round of the top's ECO is in ``eco_3.rst``. The rotation's new pace, the
top laid out again at commit 3a73e4e with its trials, and the sign-off
runs on it are in ``signoff_10.rst``. The full runs
of all four configurations from one commit (dbc0b22), on a build that
began empty, and the project's own checks on that build, flat timing of
both revisions among them, are in ``signoff_7.rst``. The repairs of the
resets at the ports, the new top layout of commit 6832b1b, the trials of
moving far prediction registers, and the runs and checks on that layout
are in ``signoff_8.rst``. The full runs of the ECO revision on that layout,
and flat timing of both revisions in the timer that sign-off uses, with the
readings that showed why the layout tool's timer missed, are in
``signoff_9.rst``. The rotation unit's second bank, the top laid out again
at commit a1444b8 with the pin gate's tree rebuilt and its trials, and the
sign-off runs on it are in ``signoff_11.rst``; the first two of its rows
were built from commit 7475614, the others from the RTL of c723e21.
