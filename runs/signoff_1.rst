Sign-off checks run in CI at four lanes
=======================================

This records what ``make ci`` gave on a clean clone of the commit before the
mutants' better tests (``f04e19c``), at four lanes. No full sign-off run has
been made yet; these are the checks that CI runs at every landing.

Function
--------

::

    model: 17 passed, 0 failed
    cpe_slice  PASS  design  14 of 14 items   PASS  bench  15 of 15 items, 32 s
    cpe_top    PASS  design  14 of 14 items   PASS  bench  16 of 16 items, 33 s
    figures: bench_snapshot_cycles=32 bench_lanes=4 bench_two_user_cycles=34

Mutants, before and after the better tests
------------------------------------------

==========  =================  ============================  ============================
Level       RTL                all modules (bar 26 of 30)    control logic (bar 14 of 20)
==========  =================  ============================  ============================
cpe_top     eight lanes        20 of 30                      18 of 20
cpe_top     four lanes         22 of 30                      not recorded
cpe_top     four lanes, tests  26 of 30                      18 of 20
cpe_slice   four lanes         25 of 30                      14 of 20
==========  =================  ============================  ============================

The survivors that no input can show are listed with the reason in the
closing record of the test work: the top's ``cmd_valid_q`` (the command word
is a no-operation whenever it is low), the MGS context's ``commit_count``
outside its commit state, extra SRAM read captures after writes, the working
store's enable, and the choice of the older MGS context, which changes only
timing.

Constraints and taps on the placed designs (``--early``)
--------------------------------------------------------

::

    cpe_slice  PASS placement 2 of 2   PASS exceptions 3 of 3   PASS constrained 19 of 19   PASS sdc 20 of 20
               figures: timed_endpoints=1.0285e+05 exceptions=2 excepted_endpoints=0
    cpe_top    PASS placement 2 of 2   PASS constrained 19 of 19   PASS exceptions 3 of 3   PASS sdc 21 of 21
               note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
               figures: timed_endpoints=79915 exceptions=18 excepted_endpoints=884 max_delays_ns=0.74

The floorplan and scan target check reported 0 misses at both levels, on the
floorplan and on the placed design.
