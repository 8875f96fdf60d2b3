.. ============================================================================
.. release_1_0.rst : release runs from a clean checkout
.. ============================================================================

==================================================================
Runs release-1, handoff-3 and ci-1: release 1.0 at commit 010898e
==================================================================

1 Runs
======

Release 1.0 is commit ``010898e``. A fresh clone of it beside the working
tree, with an empty build folder and an empty home folder, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (run release-1). It
rebuilt both levels from the RTL to GDS with their ECO stages and views,
ran ``signoff run --release`` on the lane and then on the top, and then
``make own-checks OWN_STAGE=final``. The whole took 36 minutes 44 seconds.
The same clone then ran ``make handoff`` (run handoff-3), in 3 minutes 21
seconds. A second fresh clone, of commit ``02a6616``, which adds only the
review rows L-17 to L-22 to the documents, ran ``make ci THREADS=4
SIGNOFF_JOBS=3`` on four pinned CPUs beside release-1 (run ci-1), in
17 minutes 24 seconds.

2 Results
=========

Both levels passed the release bars, with nothing open and every figure
within 2% of runs/signoff.csv. The lines below are from the log::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS fdeq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fdeq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of signoff-lane-3 and signoff-slice-3 on commit
``2c2dfb0``, which the README's table gives, and the final netlists had the
sums of run own-3 (lane ``c5734b65``, top ``f9904900``), so the layouts
rebuilt from the committed files are those of the recorded runs.

=================================  ================  ================  ================
Figure                             signoff runs 3    release-1         README
=================================  ================  ================  ================
lane setup / hold slack            +35.7 / +9.5      +35.7 / +9.5      +35.7 / +9.5
top setup / hold slack             +21.6 / +9.9      +21.6 / +9.9      +21.6 / +9.9
lane / top power, TT               18.04 / 79.7      18.04 / 79.7      18.04 / 79.7
lane / top cells, synthesized      14,198 / 18,065   14,198 / 18,065   14,198 / 18,065
die area, lane / top               10,150 / 68,675   10,150 / 68,675   10,150 / 68,675
flat setup SS / hold FF (own)      +3.1 / +7.6       +3.1 / +7.6       +3.1 / +7.6
idle / quarter of full load (own)  10.1% / 32.3%     10.1% / 32.3%     10.1% / 32.3%
=================================  ================  ================  ================

Every own check passed: scan, SLVT, gating, power, SRAM idle, flat timing,
floorplan and the four-state check. The hand-off package of handoff-3 lists
49 files in its MANIFEST, against commit ``010898e``, and its power, clock
and IR tables equal those of handoff-2 in the working tree. CI ended with
``exit 0 after 1044 s``, within its 20 minutes.

3 Not checked
=============

Sign-off marks frozen, rebuilt and faults as not applicable, since the
configurations list no frozen view, committed view or planted fault, and
antenna, since ASAP7 has no antenna rules. The global route overflow and
the thin flat setup margin of the README's open list stand in this release.
