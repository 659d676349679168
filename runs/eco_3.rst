Top ECO: the output ports that flat timing reads worse (round ``output_paths``)
==============================================================================

Flat timing of the 1.41 GHz revision on the 3017386 layouts missed at SS in
functional mode on two prediction outputs, ``pred_data[140]`` (-7.7 ps) and
``pred_data[242]`` (-1.7 ps), while the top's own rounds read them at
+30.6 ps and +36.5 ps (see the record of flat timing on those layouts). This
record follows the new round from the paths to the result. The layouts and
figures are those of commit d805ac8, built on the base layouts of 3017386.

Why the two timers differ
-------------------------

The prediction outputs' budget (65% of the period outside) counts from the
clock pin of a reference register, the one nearest the mean clock arrival.
Three effects part the readings on ``pred_data[140]``:

=====================================  ===============================  ===============================
Item                                   Top's rounds (own extraction)    Flat timing (sign-off's files)
=====================================  ===============================  ===============================
reference register                     ``u_pred_out.skid_word[8]``,     ``u_ar.u_rotation`` ...
                                       behind the prediction unit's     ``kept_projection[30]``, behind
                                       pin gate                         an AR clock gate
common clock path credited             42.0 ps                          18.3 ps
launch clock at the output register    579.8 ps                         589.3 ps
data path, register to port            143.3 ps                         147.9 ps
slack                                  +30.6 ps                         -7.7 ps
=====================================  ===============================  ===============================

Both timers pick the register nearest the mean arrival, but they compute the
mean differently, so they pick different registers. With the reference
forced to sign-off's register, our own extraction reads +6.1 ps; the other
13.8 ps are extraction, 9.5 ps of them on the output register's clock leaf.

The paths
---------

``pred_data[140]`` and ``pred_data[242]`` launch from two of the eight
registers on the clock leaf ``clkbuf_leaf_1__023735_`` (x = 451 um). The
other six stand at x = 456 to 463 um; these two stood at x = 414 um, 37 um
west of the leaf's driver and 160 um from the east edge, and drove an INVx8,
a BUFx12f at x = 500 um and the port's buffer. ``pred_data[28]`` went
through an INVx1 that drove 37 um of wire (55 ps), and ``pred_data[221]``
through the port's BUFx2 RVT (67 ps).

The round
---------

``flow/eco_output_paths.tcl`` runs after the ``sizes`` round and before the
hold round. It takes every output port under ``eco_output_path_margin``
(40 ps, which covers the 24 ps of credit and the 14 ps of extraction above)
and

- sizes each gate of the path within its own threshold voltage, from the port
  back, to the size that gives the port the most slack (the SLVT share does
  not change);
- moves a launching register that stands more than ``eco_far_register_um``
  (20 um) from the driver of its clock leaf, on the side away from the port,
  next to that driver with the gate it drives. The placer finds them the
  nearest free sites while every other cell stands still; the data wire and
  the leaf's clock wire both get shorter.

It names no instance. On this base it took four ports:

==================  ==============================================  ===============  ==============
Port                Change                                          Round's timer    Flat estimate
==================  ==============================================  ===============  ==============
``pred_data[140]``  register and its INVx8 moved next to the leaf   +30.6 (no size)  -7.7 to +6.1
``pred_data[242]``  register and its INVx8 moved next to the leaf   +36.5 (no size)  -1.7 to +18.4
``pred_data[28]``   INVx1 to INVx6 (SLVT)                           +33.1 to +75.3   +2.0 to +44.1
``pred_data[221]``  port buffer BUFx2 to BUFx6f (RVT), INVx1 to     +37.5 to +65.8   +7.0 to +35.7
                    INVx2 (SLVT)
==================  ==============================================  ===============  ==============

The round's timer column is before and after the sizes, as the round's log
prints them; the moves are not timed inside the round. The flat estimate
times the final layout of the revision against the trial run's constraints
(``timing/func/SS/effective.sdc``), on an OpenROAD extraction of the same
kind as sign-off's (the kit's rule file and via resistances). On the layout
before the round the same method reproduces the -7.7 ps of the trial's own
parasitics. After the round the worst output reads +6.1 ps, the next
+11.1 ps (``pred_data[207]``), and the worst setup slack of the top alone is
+6.1 ps. With the moves, our own timer also changes its reference register
and reads ``pred_data[140]`` at +16.9 ps.
It is an estimate until flat timing runs on the full
sign-off run of this layout.

Checks on the layout after the round (commit d805ac8)
-----------------------------------------------------

=========================================================  ===========================================
Target                                                     Result
=========================================================  ===========================================
``make finish-cpe_top_eco cpe_top_eco-views``              rounds before ``output_paths`` rebuilt to
                                                           the same DEF (checksum) and change lists;
                                                           hold round: no change
``make eco-count-cpe_top_eco``                             330 instances touched, 0.28% (at most 4%)
``make check-vt-cpe_top_eco``                              SLVT 17.3% (at most 28%)
``make check-floorplan-cpe_top_eco``                       0 misses; every macro and slice as the base
``make eco-count-fault-cpe_top_eco``,                      both fail on their planted faults, as they
``check-macros-fault-cpe_top_eco``                         must
``make equiv-cpe_top_eco``                                 EQUIVALENT (exit 0)
``make eco-timing-cpe_top_eco ECO_TIMING=after``           own extraction: setup +8.0 ps at SS, hold
                                                           +7.3 ps at FF (func); shift +113.8 / +7.3
scan shift and four-state reset on the ECO netlists        SCAN PASS (40 chains top, 8 slice), BENCH
(``signoff-checks-eco``'s simulation step)                 PASS
=========================================================  ===========================================
