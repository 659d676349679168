Fourth routed passes: port buffers and the prediction pin gate
================================================================

The sign-off of the third routed pass (``signoff_3.rst``) left the top with
two misses: five ``ring_in_data`` ports that setup repair after detailed
placement had taken off their buffers (``electrical``), and -5.6 ps of
setup at SS on one endpoint, ``pred_ready`` to the enable of the prediction
pin registers' clock gate (``slack``). These runs tried the fixes. All are
top runs from the top's scan-swapped database of commit ac3fcac, against the
routed slice of commit 6c7a6ae, whose layout did not change; slack and hold
are the flow's own figures after detailed routing (SS and FF), and the SRAM
views are typical only, so every figure is an estimate.

The cause
---------

The sign-off path of the third pass read::

    0.3473  clock arrival at the gate (the registers' mean is 0.4812)
    0.4810  input external delay, counted from a register at the mean
    0.0222  input12252/Y (BUFx6f_ASAP7_75t_SL), 13.7 fF
    0.0081  wire to u_pred_out.u_pin_gate.u_icg/ENA (ICGx5_ASAP7_75t_SL)
   -0.0410  library setup time
   -0.0056  slack (VIOLATED)

The tree clocks the gate about 125 ps before its registers, since the gate
and the gated branch below it stand between the two. The port leaves the
enable only what the register budget leaves after that lead.

Runs
----

====  ===================================================  =========  =========  =======  ======  ==========  ========  ============================
Run   Change                                               WNS (ps)   Enable     Hold     SLVT    Cells       Router    Outcome
====  ===================================================  =========  =========  =======  ======  ==========  ========  ============================
9     port nets kept; SLVT gate of the size repair gave;   +6.1       +6.1       +7.8     23.2%   87,536      0         the gate came out ICGx8DC
      BUFx12 ahead of the gate's clock pin
9a    as 9, gate set to ICGx5 SLVT                         +9.6       +32.5      +4.0     21.7%   85,850      0         adopted
9b    as 9a, BUFx2 ahead of the gate's clock pin           +6.3       > +6.3     +7.1     21.9%   87,231      0         output ports worst
9c    as 9a, no buffer ahead of the gate's clock pin       +5.7       > +5.7     +7.0     12.4%   87,168      0         output ports worst
====  ===================================================  =========  =========  =======  ======  ==========  ========  ============================

In every run, the nets between the ports and their buffers are marked to be
left as they are right after port buffering, so no later repair takes a
buffer out: all 562 ports (560 buffered, and the two clocks on their tree
roots) met one buffer in the final DEF of each run. Repair still sizes the
buffers (``pred_ready``'s came out BUFx3 in run 9).

Run 9 showed that placement repair sizes the gate for its 269 registers as
ICGx8DC, whose setup at SS is 66 ps against 40 ps for ICGx5, though behind
the tree it drives only two buffers. From run 9a on, the flow sets the gate
to the SLVT ICGx5 once the tree is built.

Runs 9a to 9c differ only in the buffer ahead of the gate's clock pin, from
the same placed database. Runs 9b and 9c ended with the prediction output
ports worst (+5.7 to +6.3 ps), run 9a with a path inside the reduction
(+9.6 ps) and the enable at +32.5 ps. Its worst hold, +4.0 ps at FF on a
path into the prediction store, is under the flow's 5 ps margin but met.
Run 9a's layout is the one that the flow now builds (commit 7e8a75b); its
sign-off run is in ``signoff_4.rst``.
