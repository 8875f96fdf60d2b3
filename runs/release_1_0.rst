.. ============================================================================
.. release_1_0.rst : release runs from a clean checkout
.. ============================================================================

==================================================================
Runs release-2, handoff-5 and ci-2: release 1.0 at commit 50b2051
==================================================================

1 Runs
======

Release 1.0 is commit ``50b2051``. A fresh clone of it beside the working
tree, with an empty build folder and an empty home folder, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (run release-2). It
rebuilt both levels from the RTL to GDS with their ECO stages and views,
ran ``signoff run --release`` on the lane and then on the top, and then
``make own-checks OWN_STAGE=final``. The whole took 47 minutes 54 seconds, with ci-2 running beside it. The same clone
then ran ``make handoff`` (run handoff-5), in 4 minutes 36 seconds. A second fresh clone
of the same commit ran ``make ci THREADS=4 SIGNOFF_JOBS=3`` on four pinned
CPUs beside release-2 (run ci-2), in 20 minutes 28 seconds, and a third ran
``make ci`` as CI calls it, alone on the machine with an empty home folder
(run ci-3), in 14 minutes 40 seconds.

An earlier release run, release-1 on commit ``010898e``, had passed the same
way in 36 minutes 44 seconds, with ci-1 in 17 minutes 24 seconds. The ECO's
trim of hold buffers was then extended to output ports (commit
``827e6a7``, record slice_closure), which raised flat setup from +3.1 to
+13.8 ps, so the release moved to the commit above.

2 Results
=========

Both levels passed the release bars, with nothing open and every figure
within 2% of runs/signoff.csv. The lines below are from the log::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS fdeq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fdeq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of signoff-lane-4 and signoff-slice-4 on commit
``827e6a7``, which the README's table gives, and the final netlists had the
sums of run own-4 (lane ``c5734b65``, top ``3c182d67``), so the layouts
rebuilt from the committed files are those of the recorded runs.

=================================  ================  ================  ================
Figure                             signoff runs 4    release-2         README
=================================  ================  ================  ================
lane setup / hold slack            +35.7 / +9.5      +35.7 / +9.5      +35.7 / +9.5
top setup / hold slack             +21.6 / +11.2     +21.6 / +11.2     +21.6 / +11.2
lane / top power, TT               18.04 / 79.7      18.04 / 79.7      18.04 / 79.7
lane / top cells, synthesized      14,198 / 18,065   14,198 / 18,065   14,198 / 18,065
die area, lane / top               10,150 / 68,675   10,150 / 68,675   10,150 / 68,675
flat setup SS / hold FF (own)      +13.8 / +7.5      +13.8 / +7.5      +13.8 / +7.5
idle / quarter of full load (own)  10.1% / 32.3%     10.1% / 32.3%     10.1% / 32.3%
=================================  ================  ================  ================

Every own check passed: scan, SLVT, gating, power, SRAM idle, flat timing,
floorplan and the four-state check. The hand-off package of handoff-5 lists
49 files in its MANIFEST, against commit ``50b2051``, and its power, clock
and IR tables equal those of handoff-4 in the working tree. Run ci-3 ended with
``exit 0 after 880 s``, within CI's 20 minutes. Run ci-2 passed too, but its 20
minutes 28 seconds on four CPUs shared with release-2 are over that time.

3 Not checked
=============

Sign-off marks frozen, rebuilt and faults as not applicable, since the
configurations list no frozen view, committed view or planted fault, and
antenna, since ASAP7 has no antenna rules. The global route overflow of the
README's open list stands in this release.
