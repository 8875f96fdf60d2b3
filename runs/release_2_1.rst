.. ============================================================================
.. release_2_1.rst : release runs from a clean checkout
.. ============================================================================

=================================================================
Runs release-5, handoff-5 and ci-7: release 2.1 at f8e6334
=================================================================

1 Runs
======

Release 2.1 is commit ``f8e6334``. A fresh clone of it beside the working
tree, where the locked files lie beside it, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release`` at the default 8 threads (run
release-5). It rebuilt both levels from the RTL to GDS at 800 ps with the
lane's views, ran ``signoff run --release`` with the four configurations,
each lane before its top, and then ``make own-checks OWN_STAGE=final`` at
1.25 GHz. The whole took 41 minutes 56 seconds, and no step failed.

A second fresh clone ran ``.ci/run`` with an empty home folder and a
cleared environment on four pinned CPUs beside release-5 (run ci-7). Every
step passed, and the run ended after 9 minutes 26 seconds with exit status
0, within CI's 20 minutes.

2 Results
=========

All four configurations passed the release bars with the lock compared,
nothing open and every figure within 2% of runs/signoff.csv, and every own
check passed, the new ones of power targets, clock insertion and skew and
the port comparison with release 2.0 included. The lines below are from
the log::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS fdeq_lane_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fdeq_slice_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS fdeq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fdeq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own-checks: scan         PASS
  own-checks: slvt         PASS
  own-checks: gating       PASS
  own-checks: power        PASS
  own-checks: sram-idle    PASS
  own-checks: flat-timing  PASS
  own-checks: floorplan    PASS
  own-checks: xprop        PASS
  own-checks: clock        PASS
  own-checks: compare      PASS
  power_targets: PASS idle 1.741 mW in standard cells (limit 2.25 mW), extracted parasitics
  clock_targets: PASS fdeq_slice mean insertion 352.9 ps at SS and 238.2 ps at FF, skew 24.7 ps at SS (limit 25.0) and 27.1 ps at FF, insertion limit 357.6 ps
  compare: 0 of 8 cases failed against release 2.0 (seed 1)

The clone rebuilt the layouts of runs signoff-3 and own-6 exactly: its
final DEFs had the MD5 sums of the working tree (lane ``52df9ee0``, top
``82a76b33``), and so had the final netlists. Its figures therefore equal
those of runs/clock_2_1.rst, signoff-3 and own-6.

The same clone then ran ``make handoff`` (run handoff-5) in about 6
minutes, with exit 0. Its MANIFEST names release 2.1 on commit ``f8e6334``
with no modified file, lists 67 files, and gives all four sign-off runs the
verdict PASS. Its power, clock and IR tables equal those of handoff-4 in the
working tree, from which doc/integration.rst takes its tables::

  grade 1250 ratio idle       6.1% of full load (1.741 of 28.385 mW), limit 15%, PASS
  grade 1062 ratio idle       6.5% of full load (1.563 of 24.186 mW), limit 15%, PASS
  bound    VSS   11.023   1.671   1.813      2.40       2.267    3.00

3 Not checked
=============

The clone's own checks ran at 1.25 GHz only, as ``make signoff`` runs
them; the power of the 1.0625 GHz grade comes from ``make handoff``. The
port comparison ran seed 1 alone. The antenna check has nothing to judge in
ASAP7, and LVS traces metal and vias to the cells' pins without device
extraction.
