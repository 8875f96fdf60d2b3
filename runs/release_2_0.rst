.. ============================================================================
.. release_2_0.rst : release runs from a clean checkout
.. ============================================================================

=================================================================
Runs release-4, handoff-3 and ci-6: release 2.0 at a2c9967
=================================================================

1 Runs
======

Release 2.0 is commit ``a2c9967``. A fresh clone of it beside the working
tree, where the locked files lie beside it, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release`` at the default 8 threads (run
release-4). It rebuilt both levels from the RTL to GDS at 800 ps with the
lane's views, ran ``signoff run --release`` with the four configurations,
each lane before its top, and then ``make own-checks OWN_STAGE=final`` at
1.25 GHz. The whole took 59 minutes 7 seconds, and no step failed.

A second fresh clone ran ``.ci/run`` with an empty home folder on four
pinned CPUs beside release-4 (run ci-6). Every step passed and the run
ended after 842 s with no make error, within CI's 20 minutes. Its exit
status was not captured, but ``.ci/run`` stops at the first failing step
and the last step's verdict stands at the end of the log.

2 Results
=========

All four configurations passed the release bars with the lock compared,
nothing open and every figure within 2% of runs/signoff.csv, and every own
check passed. The lines below are from the log::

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

The clone rebuilt the layouts of runs signoff-2 exactly: its final
netlists had the sums of the working tree (lane ``b703557b``, top
``a052103b``), and so had the final DEFs (lane ``e1acbd19``, top
``e5a5c171``). Its figures therefore equal those of runs/signoff_2_0.rst
and own-5.

The same clone then ran ``make handoff`` (run handoff-3) in 10 minutes 10
seconds, with exit 0. Its MANIFEST names release 2.0 on commit ``a2c9967``
with no modified file, lists 67 files, and gives all four sign-off runs the
verdict PASS. Its power and IR tables equal those of handoff-2 in the
working tree, from which doc/integration.rst takes its tables::

  grade 1250 ratio idle      10.5% of full load (2.998 of 28.549 mW), limit 15%, PASS
  grade 1062 ratio idle      10.8% of full load (2.626 of 24.322 mW), limit 15%, PASS
  bound    VSS   11.027   1.671   1.814      2.40       2.268    3.00

3 Not checked
=============

The clone's own checks ran at 1.25 GHz only, as ``make signoff`` runs
them; the power of the 1.0625 GHz grade comes from ``make handoff``. The
antenna check has nothing to judge in ASAP7, and LVS traces metal and vias
to the cells' pins without device extraction.
