.. ============================================================================
.. spare_ties_3_2.rst : second layout of release 3.2, spare flip-flop ties
.. ============================================================================

=====================================================
Release 3.2, second layout: spare flip-flop ties
=====================================================

The first layout of release 3.2 (``99ec36b``) did not sign off, because
sign-off's equivalence check left the next states of some spare
flip-flops undecided. This record gives the cause, the change to the spare
plan, the second layout of both levels and its release runs.

1 Cause
=======

The check was run again on the first layout (run equiv-retry-2) and read
as before::

  OPEN  equiv        5 of 6 items passed, 21 s
          error registers: 8 of 2709 registers' next states are undecided: spare_c00_dff_2, spare_c01_dff_2, spare_c03_dff_2, spare_c07_dff_2, spare_c08_dff_2 and 3 more

Every undecided register at both levels is the second flip-flop of a
cluster (``spare_cNN_dff_2``). The two flip-flops of a cluster share one
clock, and both had D on the cluster's TIELO, so with scan_en held low
they have one next state. In a scratch copy of each level's final DEF, in
which only the second flip-flop's D was moved to the cluster's TIEHI
(a text edit for this test, not a layout), equiv passed at both levels in
20 and 27 seconds (run equiv-tie-1).

2 Change
========

The plan gives each cluster's flip-flops their tie levels in turn: the
first holds 0 and the second 1 (specification, section 15.3). The second
one's scan input is the first one's QN, which is high once the first has
loaded its 0, and with the scan input high D high leaks 4.8 pW less than
D low. The spare check expects the levels in turn. On the first layout of
release 3.2 it fails with 9 faults in the lane and 19 in the top, one for
each second flip-flop (run spare-fault-4)::

  spare_check fdeq_lane: FAIL, spare_c00_dff_2 D is not on the cluster's tiehi
  spare_check fdeq_lane: FAIL, 9 faults

The RTL, constraints, outline, pins, grid and clock structure are those of
the first layout. The lane and the top were laid out again from their
synthesized netlists (run layout-tie-1: lane 1 min 43 s, top 7 min 34 s,
8 threads).

3 Layout
========

A change to the ties of a few nets changes the lane's routing and the
timing repair that follows it, so the lane's cells differ by type while
its function and size in the plan do not. The figures below are from the
sign-off and own checks of the partial runs in layout-tie-1 and of the
release run.

.. image:: slice_final_3_2.png
   :alt: fdeq_slice of release 3.2's second layout: four lanes along the north edge, the band along the south

.. image:: slice_clock_3_2.png
   :alt: the top's clock wires of release 3.2's second layout: trunk red, branches and chains orange, leaves blue, group gates green

The table compares the second layout with the first at 1.25 GHz, from
sign-off and the own checks of release-14 and release-12.

============================================  ==========================  ==========================
Figure                                        First layout (release-12)   Second layout (release-14)
============================================  ==========================  ==========================
equiv, lane / top                             8 / 11 spare flip-flops     proved / proved
                                              undecided
lane setup / hold, sign-off                   +25.9 / +9.5 ps             +32.1 / +9.3 ps
top setup / hold, sign-off                    +27.4 / +8.9 ps             +22.5 / +10.9 ps
setup at 941 ps, lane / top                   +87.8 / +76.4 ps            +102.4 / +76.0 ps
flat setup SS, hold SS / FF                   +22.0, +23.7 / +9.5 ps      +18.7, +23.4 / +9.2 ps
lane cell area                                2,669.5 um2                 2,734.3 um2
top cell area                                 3,838.8 um2                 3,822.8 um2
lane / top register spread, SS / FF           15.92 / 14.56, 24.90 /      14.80 / 14.59, 23.15 /
                                              21.07 ps                    23.21 ps
mean insertion at SS, lane / top              222.0 / 352.1 ps            221.0 / 345.5 ps
top hold buffers (limit 2,837)                2,768                       2,723
global route, top                             12 tracks over, 0 short     35 tracks over, 0 short
top trunk nets on the rule                    12 of 12                    12 of 12, 840.3 um on,
                                                                          2.0 off
IR at full load, lane / top                   0.503% / 1.113%             0.501% / 1.116%
slice standard cells, idle / quarter / full   1.674 / 8.134 / 27.872 mW   1.673 / 8.205 / 28.180 mW
top spares: clusters, cells, flip-flops       36, 578, 38                 33, 527, 32
spare flip-flops clocked at full load, most   99.96% (four in the top)    4.00%
top chains                                    1,158 / 1,158 / 1,155 / 89  1,156 / 1,156 / 1,153 / 89
============================================  ==========================  ==========================

The lane's cells grew by 65 um2 (2.4%) with no change to its function:
the changed tie nets moved the routing estimate under the timing repair,
which then took another path through the lane's cell choices. The lanes'
record of the sign-off command holds the main figures within 2%, so it was
renewed on this layout (run signoff-8-record), and the tops' with it. The
top's four spare flip-flops behind busy sequencer gates in the first
layout are not in this one. The spare plan did not change for that, so
it is a property of this placement.

4 Release runs
==============

From a clean clone of ``26304f9`` beside the lock, before the records
were renewed, ``make signoff`` built both levels to the same layouts as
layout-tie-1 (MD5 of both levels' final DEFs and netlists) and ran the
four configurations and the own checks (run release-14, 63 min). Every
check passed but the lanes' record, which held the first layout's cell
area, and the tops' levels check, which follows the lane's verdict::

  FAIL  record       17 of 18 items passed, 0 s
  SIGNOFF FAIL fdeq_lane_1250 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL fdeq_slice_1250 (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

equiv passed at every level, and every own check passed at 1.25 GHz::

  spare_idle fdeq_slice: at full load the spare flip-flops are clocked on 2.07% of cycles on average, at most 4.00% (power_tb/bench/dut/spare_c32_dff_2), 0 of 32 over 5%
  clock_targets: PASS fdeq_slice mean insertion 345.5 ps at SS and 236.1 ps at FF, skew 23.15 ps at SS and 23.21 ps at FF (limit 25.0), insertion limit 357.6 ps
  hold_classes fdeq_slice: PASS, 2723 hold buffers, limit 2837 (a 1074, b 100, c 695, d 117, e 278, f 459), spread 23.1 ps at SS and 23.2 ps at FF

The testbench's new checks (the guard's header error at edges g + 1 and
g + 2, and the outcomes that the model now predicts) came after
``26304f9``. On the release commit's bench the top passes all 16 items at
both grades (run tb-32-2).

From a clean clone of the release commit ``46e1e71`` beside the lock,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt the same layouts (MD5 of
both levels' final DEFs and netlists) and gave SIGNOFF PASS with the
release bars in all four configurations, and every own check passed
(run release-15, 64 min 33 s)::

  SIGNOFF PASS fdeq_lane_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fdeq_slice_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS fdeq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fdeq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Mutants read 93.3% / 90% in the lane and 100% / 95% in the top, and
coverage 100% of lines and branches at both levels, on the new testbench.

``.ci/run`` from a clean clone of ``46e1e71`` with an empty home and an
environment cleared but for PATH, FLOW_HOME and PDK_ROOT passed every step
in 863 s beside release-15 (run ci-16).

``make handoff`` packed release 3.2 at both grades in the clone of
release-15 (run handoff-11, 13 min 58 s, 69 files), and ``make
handoff-doc HANDOFF_NAME=handoff-11`` wrote the datasheet's tables from it.
The static drop of both levels summed is 1.617% on VDD at lane 0, 2.022%
at 1.25 times the load (limit 3%), and the standard cells at 1.0625 GHz
draw 24.01 mW at full load (23.75 mW on the first layout).

5 Not done
==========

- The spare plan still admits clock gates by unit (section 3).
- The frozen settings of a metal-only change were not run, since both
  levels were laid out again.
- The testbench's guard-edge check is relative to the header errors of a
  block's slot 0, so a delay common to both would not show.
- The manual fault cases in tests/cases (bench_*.sed) were not applied
  again to the new testbench.
