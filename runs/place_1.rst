First placement of both levels
===============================

This is the first run of the full RTL through synthesis, floorplan, grid,
scan swap and stitching, and placement, at both levels. It decided two
things: the slice outline has to follow the synthesized area, and setup
repair belongs in the detailed placement stage. It also names the RTL paths
that still need a register.

Synthesis
---------

================  =========  ==========  ===========  ======  =============  ============
Level             Cells      Registers   Clock gates  SLVT    Cell area      Macros
================  =========  ==========  ===========  ======  =============  ============
``cpe_slice``     167,807    27,691      307          10.0%   23,777 um2     12 SRAMs
``cpe_top``       62,695     16,234      45           1.9%    9,589 um2      9 SRAMs, 4 slices
================  =========  ==========  ===========  ======  =============  ============

The slice is about 2.5 times the planned 68,000 cells, and the whole block
is about 734,000 cells against the planned 310,000. The slice still lies
within 1.5 times its locked size (136,000), but it is above the 110,000
cells that one sign-off run of a level fits on this machine.

Outline
-------

At 23,777 um2 of cells the planned 196 x 131 um slice would start at 155%
utilization. We therefore size the slice core from the synthesized area,
at 62% of the core less the macros and their 2 um halos and at 1.5:1:

- cells 23,777 um2 / 0.62 = 38,350 um2, plus 9,747 um2 of macros and halos
- core 48,100 um2, so 268.6 x 179.1 um, die 270.81 x 181.44 um (1.49:1)
- starting utilization as placed: 61.9%

The top follows from the slices: two slices and the 78 um spine across,
two slices, the 12 um channel and the 84 um SRAM row up, and 4 um margins,
which gives 627.75 x 471.15 um (1.33:1). Both outlines are to be frozen with
the RTL.

Placement
---------

The first slice placement, without setup repair, missed by 96 ps:

::

    worst slack max -96.0
    tns max -5751.8
    Startpoint: g_lane[7].u_lane.g_antenna[1].u_multiply.im_im_low[0]$_DFF_P_
    Endpoint: g_lane[7].u_lane.g_antenna[1].u_multiply.product_re[17]$_DFF_P_

We then added ``repair_timing -setup`` on placement wires before the last
legalization. The slice met with margin and the top came within 46 ps.

=========  ==============  ========  ==========  ======  =================
Level      Repair          WNS (ps)  TNS (ps)    SLVT    Placed area (um2)
=========  ==============  ========  ==========  ======  =================
slice      none            -96.0     -5,751.8    10.0%   not measured
slice      setup           +18.9     0.0         18.6%   34,242
top        setup           -46.4     -9,755.1    13.9%   220,109
=========  ==============  ========  ==========  ======  =================

Repair took the slice's SLVT share from 10.0% to 18.6% of the cells, which
is within the 28% cap but uses two thirds of it before the clock tree.

A later RTL update (slice 167,565 cells, top 62,747) went through the same
flow in CI. The slice met again (+18.2 ps, SLVT 20.5%), and the top missed
by more, at -92.0 ps with a TNS of -22.7 ns. The same top paths set the
figure in both runs, so the difference is placement on a slightly changed
netlist rather than a new kind of path.

The top's RTL then took a register into the reduction's renormalization
(``renorm2``) among other changes (61,455 cells, 16,578 registers). The
third run met at the top with +0.9 ps, TNS 0 and 8.0% SLVT; its worst paths
are now the reciprocal square root's ``square3`` into ``product4`` (+0.9 ps)
and the AR filters' ``operand_x`` into ``half_*`` (+3.6 ps), while
``coef_data_q`` has 60.7 ps to spare. The list below is from the second
run, before that change.

Paths that need a register
--------------------------

In the slice, before repair, the failing endpoints were:

- ``cpe_complex_multiply``: the four partial products (``re_re_low`` and
  the like) summed into ``product_re`` and ``product_im`` in one cycle
  (-96 ps).
- ``product_re`` and ``product_im`` into ``u_lane_tree.group_*``, the first
  level of the lane adder tree across the lanes.
- ``spill_col``, ``col`` and ``round_shift``, and ``u_mgs_exponent.b_shift``,
  whose fan-out reaches every lane's accumulators.
- ``expn_data`` out to its port.

They meet after repair, but only by resizing into SLVT.

At the top, after repair, several hundred endpoints still miss. The worst
of each group in the second run:

::

    u_reduce.total_i[41]      -> coef_data_q[*]                 -92.0 ps
    u_reduce.u_rsqrt.r0_5[2]  -> u_reduce.u_rsqrt.product*      -69.2 ps
    u_ar.operand_tap[14]      -> u_ar.g_mac[*].half_*           -64.0 ps
    u_ar.g_mac[2].half_low    -> u_ar.g_mac[*].product*         -55.6 ps
    u_reduce.align1[0][4]     -> u_reduce.total_*               -49.8 ps
    part_exp_q[8]             -> u_reduce.align1*               -46.1 ps
    u_sequencer.hproj_valid   -> u_sequencer.look_*             -38.6 ps
    pred_ready                -> u_pred_out.pred_data*          -15.1 ps

- ``cpe_reduce`` stage 3b finds the leading one of the 42-bit sum
  (``cpe_norm_shift``), rounds and saturates by that shift
  (``cpe_round_sat``), and the coefficient select then feeds the
  slice-facing ``coef_data_q`` in the same cycle. A register after the
  shift count is needed, at one cycle of the projection round.
- The reciprocal square root's product stages (``product4``, ``product6``)
  and the AR filters' multiplies (``operand_tap`` into ``half_low`` and
  ``half_high``, and those into ``product``) each hold a 16-bit product or
  its partial sum in one cycle.
- The reduction's alignment by the partials' shift (``part_exp_q`` into
  ``align1``) and the four-way sum after it (``align1`` into ``total_*``).
- The sequencer's look-ahead (``hproj_valid`` into ``look_*``).
- ``pred_ready`` reaches the prediction pin registers through an OR, an
  AO33 and an AO21. The plan allows one mux level or a clock-gate enable
  there. This missed by 27 ps in the first run and 15 ps in the second.

Floorplan check
---------------

The floorplan and scan check passed at both levels, on the floorplan and on
the placed DEF. As a test of the check, a copy of the slice floorplan with
basis SRAM 1 turned to R90 and moved 6.8 um west failed as it should, with
exit code 1:

::

    MISS macro_orientation      u_basis_store.g_sram\[1\].u_sram.u_ram R90
    MISS pin_channel            u_basis_store.g_sram\[0\].u_sram.u_ram faces 8.20 um (at least 12.0)
    MISS pin_channel            u_basis_store.g_sram\[1\].u_sram.u_ram faces 6.48 um (at least 12.0)
    floorplan check of cpe_slice (floorplan): 3 misses

The scan chains were traced from each ``scan_in`` to its ``scan_out``: eight
chains of about 3,460 flops in the slice, seven of about 2,300 on ``clk`` and
one of 159 on ``ring_clk`` at the top. The two flops of each ring crossing's
synchronizer and the asynchronous-reset flops of the reset synchronizers
stay plain.

Not checked
-----------

Nothing here has a clock tree, a route or extracted parasitics, and hold
was not repaired. The top was timed against a slice view written from the
placed slice with ideal clocks and with the SDC's driving cell in its arcs,
so paths into and out of the slices are only a trial. ``signoff run
--early`` passed at both levels (SIGNOFF PARTIAL), at the top with the
slice's three corner views written from the placed slice.
