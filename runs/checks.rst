.. ============================================================================
.. checks.rst : flow checks, floorplan check and equivalence
.. ============================================================================

==========================================
Run ci-1: flow checks and equivalence
==========================================

1 Run
=====

From a clean checkout of ``e3fea91``, ``make ci-flow`` and the equivalence target took the lane
through synthesis, floorplan, scan swap, global placement and scan
stitching, ran the flow checks on the result and proved its netlist equal to
the RTL. The whole took about 50 seconds at 8 threads.

2 Results
=========

The results are given below.

===============================  ===================================================
Check                            Result
===============================  ===================================================
constraints that match nothing   none
unconstrained endpoints          none
macros (fixed, R0, in the core)  4 of 4 legal
supply pins and grid             every pin on VDD or VSS, both grids connected
equivalence with the RTL         equivalent, with scan_en and test_mode held low
floorplan check, lane (place)    pass, 4 chains of 675 flip-flops
floorplan check, top (place)     pass, chains of 1,072, 1,072, 1,072 and 89
===============================  ===================================================

The equivalence checker compared the four SRAMs at their pins and paired
registers freely, with the scan outputs taken off both sides.

3 Seen to fail
==============

Each check was run once on a faulty input from ``tests/cases``. The flow
checks on ``flow_faults.tcl``, with a mistyped port, an output without delay,
a mirrored macro and an open supply pin, ended in error::

  check: constraint matches nothing: get_ports in_vlid
  check: timing: est_valid
  check: macro u_estimate_ram.u_macro is in MY, not R0
  check: supply pin gate_enable_q$_DFF_P_/VDD is not on VDD
  checks: 7 faults, listed in build/fdeq_lane/reports/flow_checks.txt

The floorplan check on ``floorplan_faults.tcl``, with a mirrored macro, the
clock pin on the north edge, one chain cut and the flow's layers raised to
M7, failed with exit status 1::

  FAIL fdeq_lane: macro u_estimate_ram.u_macro in MY, not R0
  FAIL fdeq_lane: pin clk on the north edge, not south
  FAIL fdeq_lane: flow routes signals on M2-M7, up to M6 expected
  FAIL fdeq_lane: chain 0 does not reach scan_out[0]
  FAIL fdeq_lane: 674 scan flip-flops on no chain

4 Constraints under sign-off's early run
========================================

The constraints were also read by sign-off's early run, on each level's
placed DEF, with a configuration of the build folder that names the three
modes. ``constrained`` (26 items) and ``exceptions`` (3 items) passed at
both levels, and the frequency-domain and control budgets were accepted.
``sdc`` failed only because no ``[[timing.port]]`` entry of that
configuration gives the budgets, driver and load of the other ports. The
project's configurations need these entries:

==========  ======================================  ====================  =====================  ==========  ======
Level       Ports                                   Input (ns)            Output (ns)            Driver      Load
==========  ======================================  ====================  =====================  ==========  ======
fdeq_lane   every port, func and bist               [0, 0.5646]           [0, 0.5646]            BUFx4, RVT  4 fF
fdeq_lane   every port, shift                       [0, 6.0]              [0, 6.0]               BUFx4, RVT  4 fF
fdeq_slice  scan, bist_done, bist_fail, func, bist  [0, 0.4705]           [0, 0.4705]            BUFx4, RVT  4 fF
fdeq_slice  every port, shift                       [0, 5.0]              [0, 5.0]               BUFx4, RVT  4 fF
fdeq_slice  rst_core_n, rst_ctl_n, every mode       [0, 0]                                       BUFx4, RVT
fdeq_slice  clk_core, clk_ctl, every mode                                                        BUFx4, RVT
==========  ======================================  ====================  =====================  ==========  ======

Chain 19's scan ports count against clk_ctl, at 5.0 ns in every mode.
