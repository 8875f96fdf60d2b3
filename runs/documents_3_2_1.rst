.. ============================================================================
.. documents_3_2_1.rst : release 3.2.1, two corrections to the documents
.. ============================================================================

================================================
Release 3.2.1: two corrections to the documents
================================================

Release 3.2.1 is release 3.2 (``46e1e71``) with two statements of its
documents corrected to the design's behaviour. No RTL, testbench,
constraint, flow, script or sign-off file changed, and no layout was run.
This record gives what the documents said, what the design does, and the
runs that showed it.

1 A bin in flight at a lane reset
=================================

The lane's timing rules (interface, section 7) had one row for BIST and
reset entry: a bin due in the cycle after the entry still leaves, and one
due two or more cycles after it is dropped. In the egress RTL the output
stage's leaving term is ``valid && reset_n && !flush``, where reset_n is
the lane's rst_n pin and flush the registered bist_active. A bin whose
``out_`` stands at the pin in cycle e + 1 is loaded at the edge that ends cycle
e, so it leaves after a BIST entry in cycle e (flush still low) and is
dropped by a reset entry in cycle e (rst_n already low). The table now has
a row for each.

A reset drops the frames in flight anyway (specification, section 7.2),
and the top's egress after a core reset is the same as before, so the
documents follow the design.

Run probe-40-1 took a scratch copy of the lane unit bench
(tests/unit/fdeq_lane_tb.sv), which marks four cycles after each entry as
don't-care, and made the drop edge exact: from the second cycle after
bist_mode rises (bin due in cycle 2267 and later for the entry in cycle
2265) and from the cycle after rst_n falls (2571 and later for the reset
in cycle 2570), with every egress cycle compared. Three variants, on the
RTL of release 3.2 with the simulator:

===============================================  ============================================
Drop edges in the scratch bench                  Result
===============================================  ============================================
BIST 2267, reset 2571 (the new rows)             egress matched on every compared cycle
BIST 2267, reset 2572 (the old row for a reset)  cycle 2571: out_valid 0, a bin expected
BIST 2266, reset 2571 (BIST one cycle earlier)   cycle 2266: out_valid 1, no bin expected
===============================================  ============================================

Each variant also reported the nine gate-edge errors of section 3.

2 Review row DR-4
=================

The fix of review row DR-4 said that leaving BIST clears every trained
flag. The sequencer clears them as BIST starts, as specification sections
2.6 and 7.4 say, and the row now says so.

3 Unit benches
==============

The unit benches in tests/unit date from the first RTL and no target runs
them. Run probe-40-2 ran each on the RTL of release 3.2:

- fdeq_inv_tb passes (22,235 bins checked).
- fdeq_lane_tb fails with 9 errors, all in cycles 3 to 11 of its opening
  reset: it expects the root gate to pass an edge while rst_n is low,
  while the lane's gate enable takes only bist_mode and seq_gate_en, which
  the top raises in a core reset. Its egress, estimate, BIST and enable
  counts match.
- fdeq_top_unit_tb does not compile: its stand-in for the inverse has no
  test_mode or bist_active port.

They stay as they are, listed as misses. The locked testbench in tb/ is
the one that sign-off runs.

4 Sign-off and hand-off
=======================

Sign-off reads no document, and every file it reads equals release 3.2's,
so release 3.2's sign-off (run release-15: SIGNOFF PASS with the release
bars in all four configurations) and its hand-off package (run handoff-11)
stand for release 3.2.1. Neither was run again. The hand-off target's
default release name is 3.2.1.

``.ci/run`` from a clean clone of ``1826bd4`` (release 3.2.1) with an empty
home and an environment cleared but for PATH, FLOW_HOME and PDK_ROOT
passed every step, coverage at both levels with it, in 884 s (run ci-18).
