.. ============================================================================
.. release_3_2.rst : sequencer mend and release runs of release 3.2
.. ============================================================================

=====================================================
Release 3.2: sequencer mend, top layout, release runs
=====================================================

Release 3.2 mends two defects of release 3.1's sequencer that lost or
corrupted a legal burst's payload, runs the coverage check in CI, and
lays the top out again from its new netlist. The lane is release 3.1's.

1 Retrain after an idle gap inside a burst
==========================================

A header followed by 116 to 127 idle cycles and then its payload (or by an
OTHER block that ended 116 or more cycles before the payload) set the
ONU's trained flag but wrote coefficients that fit neither the header nor
the earlier ones. The lanes' root gates close LANE_HOLD = 116 cycles after
the last valid cycle. At the trigger the sequencer raised the lanes' gate
enable and lane 0's first request in the same cycle, and the lane's enable
register let the gated clock through one edge after the request was gone.
Lane 0 never answered bin 0, and the retrain bus, which numbers estimates
as they arrive, inverted bin b + 1's estimate as bin b's.

The sequencer now holds the lanes' gate enable while a header is open,
from its first block until its trigger or its close, so the gate is open
at the trigger however long the gap. Nothing else sends a request, and
coefficient writes follow the request within the hold. The top asserts
for each lane that no ingress bin, request or coefficient write arrives in
a cycle whose edge its root gate holds back; on release 3.1's sequencer
the assertion fires in test=gate::

  ERROR: rtl/fdeq_slice.sv:394: lane 0 takes an input at an edge its root gate holds back

2 Header state across the guard
===============================

The header tracker kept the last block's type and ONU and an open header
for as long as no other block came, with no bound in time. A TRAIN_Y at
the end of one burst kept the next burst's TRAIN_X of the same ONU from
starting a header, a header cut at a burst's end counted its pairs into
the next burst's (9 pairs and a header error for a legal 8-pair header),
and a broken header took in the next burst's training blocks.

A burst now ends at the 128th cycle in a row without a valid cycle at the
port register. Its block and header state is dropped there, and a header
still open counts one header error with its ONU, with STATUS.HDR_ERR and
HDR_ERR_INFO changing at edge g + 2 for the 128th edge g that samples
fdi_valid low. The guard counter replaces the lane hold counter, whose
count it also gives, so the top has one register more (3,522).

3 Tests
=======

The cases went into existing runs of the top's testbench: the gaps in
test=gate and the guard in test=headers, each for a trained and an
untrained ONU where it matters. The model ends a burst at the 128th idle
edge as the specification now says, and the bench's root-gate check
admits an open header as busy, up to the third edge after the edge that
closes it. On release 3.1's sequencer every case fails on payload data,
and on the mended one all twelve runs pass (run tb-32-1)::

  3.1 gate:     ERROR at 4622.192 ns: edge 4912: onu 48 slot 0 type 3 data 17de68ed..., expected 16de92e9... (ingress edge 4799)
  3.1 headers:  ERROR at 44679.621 ns: edge 47481: onu 44 slot 0 type 3 data 00000000..., expected e95e9917... (ingress edge 47368)
  3.2 gate:     BENCH PASS
  3.2 headers:  BENCH PASS

==========================================================  ================  =================
Case                                                        Run               Release 3.1
==========================================================  ================  =================
header, 116 idle cycles, 16 PAYLOAD blocks                  test=gate         wrong payload
header, 127 idle cycles, payload                            test=gate         wrong payload
header, OTHER block, 116 idle cycles, payload               test=gate         wrong payload
header, 4 idle cycles, OTHER block, 119 idle, payload       test=gate         wrong payload
lone TRAIN_Y, 300 idle cycles, a burst of one pair          test=headers      zero payload
one pair, 300 idle cycles, a burst of 8 pairs               test=headers      zero payload
one pair, 300 idle cycles, a burst of one pair              test=headers      wrong payload
TRAIN_X, TRAIN_X, 300 idle cycles, a burst of one pair      test=headers      zero payload
one pair, exactly 128 idle cycles, its payload              test=headers      retrained
==========================================================  ================  =================

The last case checks the edge of the guard: the payload leaves unequalized
and one header error is counted. Each case also reads TRAINED, STATUS and
HDR_ERR_INFO against exact values after the traffic has drained. The sign-off
bench check passed 16 of 16 items on the mended RTL, mutants read
100% / 95% with the known survivor 114 in the lane, and coverage 100% of
lines and branches. ``make compare`` against release 2.1 passed 160 of
160 runs. The edge g + 2 itself is not checked, since the registers are
read only after the traffic has drained.

4 Top layout
============

The top was laid out again from synthesis on release 3.1's flow, spare
plan and lane (run slice-32-1, eight threads, 7 min 10 s). The lane
rebuilt from the release commit has the same MD5 sums (synthesized and
final netlists, final DEF) as a build of ``0743e62``, whose lane inputs
are release 3.1's. Global route ended 12 tracks
over the derated capacity with no edge short (15 in release 3.1), and all
12 trunk nets are on the spacing rule (844.1 um on, 2.1 um off).

.. image:: slice_final_3_2_first.png
   :alt: fdeq_slice of release 3.2's first layout: four lanes along the north edge, the band along the south

.. image:: slice_clock_3_2_first.png
   :alt: the top's clock wires of release 3.2's first layout: trunk red, branches and chains orange, leaves blue, group gates green

The clock keeps release 3.1's form: the trunk along the band to the four
lane pins, the branches and group gates in the band, and the leaves of
the port registers up the west strip.

Sign-off's figures at 800 ps (941 ps in parentheses) and the own checks at
1.25 GHz, against release 3.1 (release-9):

==========================================  ==========================  ==========================
Figure                                      Release 3.1                 Release 3.2
==========================================  ==========================  ==========================
top setup slack at SS                       +20.9 ps (+71.5)            +27.4 ps (+76.4)
top hold slack at FF                        +9.3 ps (+9.3)              +8.9 ps (+8.9)
flat setup / hold at SS, hold at FF         +18.4 / +7.7 / +9.3 ps      +22.0 / +23.7 / +9.5 ps
top IR, VDD / VSS                           1.114% / 1.080%             1.113% / 1.077%
top register spread, SS / FF                17.94 / 29.55 ps            24.90 / 21.07 ps
top mean insertion, SS / FF                 341.6 / 235.1 ps            352.1 / 238.6 ps
top hold buffers                            2,613                       2,768
top cells after synthesis                   18,887                      19,140
top standard-cell area                      3,743.4 um2                 3,838.8 um2
top spares: clusters, cells, flip-flops     33, 531, 36                 36, 578, 38
slice standard cells idle / quarter / full  1.737 / 8.222 / 28.040 mW   1.674 / 8.134 / 27.872 mW
top chains                                  1,158 / 1,156 / 1,154 / 89  1,158 / 1,158 / 1,155 / 89
==========================================  ==========================  ==========================

The top's FF spread, open in release 3.1 at 29.55 ps, is 21.07 ps on
sign-off's extraction with the same trims, so the item left
signoff/pending. The SS spread of 24.90 ps stands 0.10 ps inside the
limit. The layout changed with the netlist, so the spread's margin was not
designed in: the flow's own extraction read 25.5 ps at SS, and the cause
found in release 3.1 (sign-off's extraction carries 9% less wire
capacitance than the flow's) is unchanged.

Four of the top's 38 spare flip-flops are clocked on 99.96% of the
full-load cycles: two of cluster c19 behind the sequencer's group gate and
two of cluster c02 behind the guard counter's gate under it. The spare
plan admits leaf gates by unit, and the sequencer counts as quiet by its
context gate, so a cluster near its busy gates takes them. Every spare
flip-flop is still on every idle cycle (the idle check passes), and the
slice's full-load power fell. The plan was not changed.

5 Release runs
==============

A clean clone of ``9d9453b`` ran ``make signoff`` (run release-11, 50 min
17 s). It rebuilt both levels with the working tree's layouts (MD5 of both
final DEFs and netlists), and every own check passed, the clock check
included. The lane's configurations gave SIGNOFF OPEN with equiv open. The
top's gave SIGNOFF FAIL on the record check alone besides equiv::

  FAIL  record       18 of 19 items passed, 0 s
          fail cell_area_um2: 3838.8, recorded as 3743.4 (within 74.9)

The record of both top configurations was renewed on the same layout
(``--record --only size,placement,slack``, run signoff-7-record) in
``99ec36b``, which changes no layout input.

A clean clone of ``99ec36b`` then ran ``make signoff`` (run release-12,
76 min 38 s beside release-13 and CI). Its layouts have the same MD5 sums
again, and the sign-off command gave SIGNOFF OPEN in all four
configurations, with 28 checks passed in each and equiv open (the top's
levels check open with it)::

  SIGNOFF OPEN fdeq_lane_1250 (not signed off): 28 passed; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN fdeq_slice_1250 (not signed off): 28 passed; open: equiv, levels; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF OPEN fdeq_lane (not signed off): 28 passed; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN fdeq_slice (not signed off): 28 passed; open: equiv, levels; not applicable: frozen, antenna, rebuilt, faults

Every own check passed at 1.25 GHz, so the make target ended with exit 0::

  clock_targets: PASS fdeq_slice mean insertion 352.1 ps at SS and 238.6 ps at FF, skew 24.90 ps at SS and 21.07 ps at FF (limit 25.0), insertion limit 357.6 ps
  flat_timing bist SS: PASS setup +22.0 ps (TNS 0.0 ps), hold +23.7 ps, extracted parasitics, propagated clocks, build/own/netlists/fdeq_slice.v
  hold_classes fdeq_slice: PASS, 2768 hold buffers, limit 2837 (a 1012, b 108, c 733, d 122, e 310, f 483), spread 24.9 ps at SS and 21.1 ps at FF
  power_targets: PASS workload 27.872 mW in standard cells (limit 28.55 mW), extracted parasitics
  equivalence fdeq_slice: PASS, build/own/netlists/fdeq_slice.v equal to the RTL with scan_en and test_mode held low

The clone of release-11, brought to ``99ec36b``, ran
``make signoff SIGNOFF_FLAGS=--release`` on its layouts, which it did not
build again (run release-13, 60 min). Every check of all four
configurations passed the release bars but equiv, which the bars turn
into a failure since they admit no open item, and the top's levels
check, which follows the lane's verdict. The own checks passed as in
release-12::

  ERROR equiv        5 of 6 items passed, 104 s
          error registers: 11 of 3542 registers' next states are undecided: spare_c09_dff_2, spare_c10_dff_2, spare_c14_dff_2, spare_c24_dff_2, spare_c25_dff_2 and 6 more
  SIGNOFF FAIL fdeq_slice_1250 (not signed off): 28 passed; failed: equiv, levels; not applicable: frozen, antenna, rebuilt, faults

The pending row's reason at ``99ec36b`` names 36 spare flip-flops in the
top, release 3.1's count, and was corrected to 38 in the records after it.

The equivalence check was tried again on both levels before the release
runs (run equiv-retry-1) and reads as in release 3.1, so the row stays in
signoff/pending with its reason starting 'tool:' and the own check
equivalence standing in.

``make handoff`` packed release 3.2 at both grades in the clone of
release-12 (run handoff-10, 13 min 17 s, 69 files), and ``make handoff-doc
HANDOFF_NAME=handoff-10`` wrote the datasheet's tables from it. The static
drop of both levels summed is 1.616% on VDD at lane 0, 2.020% at 1.25 times
the load (limit 3%), and the standard cells at 1.0625 GHz draw 23.75 mW at
full load (23.89 mW in release 3.1).

6 Continuous integration
========================

``.ci/run`` from clean clones with an empty home and an environment
cleared but for PATH, FLOW_HOME and PDK_ROOT passed with the coverage
check at both levels: on ``9d9453b`` in 697 s beside release-11 (run
ci-13) and on ``99ec36b`` in 1,267 s beside release-12 and release-13
(ci-14), which is over the 20 minutes on a machine that ran two release
runs. On the records commit ``2392e8c``, with nothing else running, it
passed in 718 s (ci-15).

7 Not done
==========

No metal-only change was made: release 3.2's top was laid out again, so
the frozen settings of specification section 15.5 are still not run on a
change. The testbench does not check the edge g + 2 of the guard's header
error, and the model keeps its header state across BIST entry. The spare
plan's choice of quiet gates by unit lets four top spare flip-flops sit
behind busy gates (section 4).
