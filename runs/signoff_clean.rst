.. ============================================================================
.. signoff_clean.rst : make signoff from a clean checkout
.. ============================================================================

===========================================
Run signoff-clean-1: make signoff passes
===========================================

1 Run
=====

A fresh clone of commit ``5ccc6dc``, with an empty build folder and an empty
home folder, ran ``make signoff THREADS=8``. It rebuilt both levels from the
RTL to GDS with their ECO stages and views, ran ``signoff run`` on the lane
and then on the top, and then ``make own-checks OWN_STAGE=final``. The whole
took 42 minutes 32 seconds. The clone had no copy of the locked limits
beside it, so sign-off's lock check printed N/A there; it passed in the
working tree's runs of the same commits.

2 Results
=========

Both levels signed off, and each run's figures lay within 2% of
runs/signoff.csv, so the layouts rebuilt from committed files equal those of
the recorded runs. The final netlists had the same sums as those of run
own-2 (lane ``c5734b65``, top ``4da10d78``). The lines below are from the
log::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS fdeq_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fdeq_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  own-checks: scan         PASS
  own-checks: slvt         PASS
  own-checks: gating       PASS
  own-checks: power        PASS
  own-checks: sram-idle    PASS
  own-checks: flat-timing  PASS
  own-checks: floorplan    PASS
  own-checks: xprop        PASS

The own checks gave the figures of run own-2: SLVT 11.5% and 21.8%, gated
flops 100.0% and 97.0%, idle power 9.1% and one slot in four 31.6% of full
load, flat timing setup +12.0 ps at SS and hold +8.4 ps at FF.
