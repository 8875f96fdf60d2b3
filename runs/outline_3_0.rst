.. ============================================================================
.. outline_3_0.rst : outline, grid and IR work of release 3.0
.. ============================================================================

=================================================
Release 3.0: outline candidates, grid and IR plan
=================================================

Release 3.0 moves release 2.2's top into the chip's slot of 310 x 194 um
(specification, section 14). The runs below were made before the
floorplan scripts changed, in scratch copies of the tree at commit
``2e8f32d`` with the settings named in each row, on release 2.2's
synthesized netlists. The same settings then landed in commit ``0299bbd``.

1 IR estimate against sign-off
==============================

The estimate is the open router's power-grid analysis on a stage's DEF
(scripts/ir_estimate.tcl, ``make ir-estimate``): each lane draws release
2.2's sign-off lane power of 21.470 mW, the other cells the full-load
activity of release 2.2's own power check (own-8) at TT, sheet values are
the kit's wire values times each layer's least width (M8 and M9 as M7),
and each bump feed point is a 1.6 um source square. It was compared with
release 2.2's sign-off IR (release-7) on release 2.2's own layouts.

=========  ===================================  ==========  ==========  ===============
Run        Layout and tool                      VDD         VSS         worst node
=========  ===================================  ==========  ==========  ===============
release-7  sign-off, final layout               1.21%       1.57%       lane 3, both
ir-1       layout tool's analysis, final        0.997%      1.159%      lane 3, lane 2
ir-2       estimate, final layout (DEF)         1.203%      1.561%      lane 3, both
ir-3       estimate, floorplan                  1.201%      1.551%      lane 3, both
ir-4       estimate, placement                  1.203%      1.559%      lane 3, both
=========  ===================================  ==========  ==========  ===============

The estimate is within 0.01 points of sign-off on both rails at every
stage, since the lanes carry 85.9 of the 94.6 mW and are placed at the
floorplan. The layout tool's own analysis of the same database, with the
same loads and sources, read 18% and 26% low (tools/README.rst), and
is not used.

2 Grid and bump origin
======================

Runs ir-5 to ir-10 estimate candidate A's floorplan (release 2.2's lane,
4.30 um channels) with six grids. The bumps over each lane follow from the
origin alone (section 14.5): at the centred origin lanes 0 and 2 have
three bumps of each net over them and lanes 1 and 3 three in all, and at
(45, 30) um lanes 1 and 3 have six and lanes 0 and 2 three.

=========  ========================================  ==========  ==========  ===============
Run        M9 / M8 straps, bump origin               VDD         VSS         worst node
=========  ========================================  ==========  ==========  ===============
ir-5       1.6 / 1.6 um, centred (30, 22) um         1.368%      1.452%      lane 3, VSS
ir-6       1.6 / 1.6 um, (52, 36) um                 1.517%      1.200%      lane 0, VDD
ir-7       3.0 / 2.0 um, centred (30, 22) um         1.090%      1.166%      lane 3, VSS
ir-8       3.0 / 2.0 um, (52, 36) um                 1.126%      1.176%      lane 3, VSS
ir-9       4.0 / 2.0 um, centred (30, 22) um         1.194%      1.070%      lane 0, VDD
ir-10      3.0 / 2.0 um, (45, 30) um                 1.080%      1.087%      lane 0, VDD
ir-11      ir-10 on the chosen floorplan (A2)        1.080%      1.087%      lane 0, VDD
=========  ========================================  ==========  ==========  ===============

With release 2.2's grid the worst node would stand at 1.452%, under the
1.8% share: the shorter die brings every lane nearer its bumps, which the
14 / 12 scaling of the bump count leaves out. The wider straps take 0.29
points off, and the origin (45, 30) um gives two rails within 0.01
points. At 4.0 um the VDD rail rose, because each VDD pad then covered one
strap fewer; that grid was not taken. On placement (ir-11) the chosen
floorplan reads 1.099% and 1.093%.

3 Candidates at global route
============================

Each candidate ran the flow's floorplan, placement, clock tree and the
route stage up to its global route (FDEQ_STOP_AFTER=global_route) on four
threads. The overflow counts tracks over the router's derated capacity;
every such edge had free tracks, and no run had an edge short of tracks.

==========  ======================================  ========  ==========  ========  =========
Run         Candidate                               Overflow  Tightest    Setup,    Setup,
                                                    (tracks)  area        placed    routed
==========  ======================================  ========  ==========  ========  =========
clock-37    release 2.2 (its route stage)           18        101%        +27.5 ps  +14.6 ps
outline-1   A1: lane 70 x 145, macros at 24 um      1,540     114%        +22.0 ps  +16.6 ps
outline-2   A2: as A1, lane 2's macro at 60 um      29        105%        +21.2 ps  +13.8 ps
outline-3   B: lane 67 x 151.2 um laid out alone    (lane)    (lane)      +35.6 ps  +21.2 ps
outline-4   B1: lane B, macros at 24 um             4,859     139%        +28.6 ps  -11.4 ps
outline-5   B2: as B1, lane 2's macro at 58 um      1,708     116%        +9.2 ps   +17.3 ps
==========  ======================================  ========  ==========  ========  =========

Outline-1's overflow lay wholly between x = 180 and 200 um on M2, M4 and
M6, over lane 2's training macro at x = 187.6 um::

  [INFO GRT-9011] Tightest area (187.0, 31.9) (189.2, 34.2) um: 114% of what detailed routing can fill; 0.6% of the die is above 100%.

A count of the nets that cross each north-south cut of the placed band
gave about 1,170 at x = 175 to 215 um, where the estimate buses of lanes 2
and 3 meet the inversion pipeline, against about 730 under lane 1's middle
and 800 under lane 2's east part; release 2.2 had the same traffic with
25.2 um of rows above the macro instead of 14.3. Moving lane 2's macro to
the least crossed cut under the lane (outline-2) took the overflow to 29
tracks. In candidate B the band is 6.2 um lower, and the moved macro took
the hot spot with it (outline-5, tightest area at x = 222 um).

Candidate B's lane (outline-3) was laid out in full: 10,130 um2, 56.6%
utilization at the final stage, sign-off at 800 ps setup +26.8 ps, hold
+9.8 ps, clocks pass, IR 0.304%; at 941 ps setup +87.2 ps. Its floorplan
estimate reads 1.036% and 1.041% (outline-5). It is rejected on its global
route. The picture below shows the overflowing gcells of outline-1 (top),
outline-2 and outline-5 (bottom), darker where more tracks are over, with
the lanes and training macros in blue (scripts/congestion_map.py).

.. image:: outline_3_0_congestion.png

4 Earlier releases beside the new lock
======================================

Run lock-1 made a lock folder from release 2.2's own commit with
scripts/release_lock.sh (its four limits files and its testbench) and ran
``signoff lock`` in a clone of ``b59325b`` beside it, then in a clone of
``b59325b`` beside the new lock::

  beside its own folder:  pass files: 0 of 13 locked files are missing or changed
                          LOCK PASS
  beside the new lock:    fail files: 2 of 13 locked files are missing or changed:
                          signoff/fdeq_slice.limits.toml, signoff/fdeq_slice_1250.limits.toml
                          LOCK FAIL

The floorplan check, which now holds the top's die to the slot, was run
on release 2.2's placed top and failed as it must::

  FAIL fdeq_slice: die 335.000 x 205.000 um, the slot is 310.0 x 194.0 um
  check_floorplan fdeq_slice: 1 faults

5 Not checked
=============

The estimate's sources stay 1.6 um squares on the 3.0 um straps, which
was not compared with sign-off before the release layout; sign-off's IR of
the release layout is the check. Candidate B's top was not taken past
global route, and B1's grid was not estimated.
