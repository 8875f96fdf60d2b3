.. ============================================================================
.. release_2_2.rst : release runs from a clean checkout
.. ============================================================================

==========================================================
Runs release-7, ci-9 and handoff-7: release 2.2 at b59325b
==========================================================

1 Runs
======

Release 2.2 is commit ``b59325b``. A fresh clone of it beside the working
tree, where the locked files lie beside it, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release`` at the default 8 threads (run
release-7). It rebuilt both levels from the RTL to GDS at 800 ps with the
lane's views, ran ``signoff run --release`` with the four configurations,
each lane before its top, and then ``make own-checks OWN_STAGE=final`` at
1.25 GHz. The whole took 51 minutes 50 seconds and left no failure.

A second fresh clone ran ``.ci/run`` with an empty home folder and an
environment cleared but for PATH, FLOW_HOME and PDK_ROOT, on four pinned
CPUs beside release-7 (run ci-9). Every step passed, and the run ended
after 618 seconds with exit status 0, within CI's 20 minutes.

The release clone then ran ``make handoff`` with PYTHON_EXE set (run
handoff-7), which packed release 2.2 at both grades from release-7's
layouts and sign-off runs.

2 Results
=========

All four configurations passed the release bars with the lock compared and
every figure within 2% of runs/signoff.csv, and every own check passed. The
lines below are from the log::

  SIGNOFF PASS fdeq_lane_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fdeq_slice_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS fdeq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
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
  own-checks: hold         PASS
  own-checks: compare      PASS
  power_targets: PASS workload 27.973 mW in standard cells (limit 28.55 mW), extracted parasitics
  clock_targets: PASS fdeq_slice mean insertion 340.0 ps at SS and 237.6 ps at FF, skew 21.58 ps at SS and 18.27 ps at FF (limit 25.0), insertion limit 357.6 ps
  hold_classes fdeq_slice: PASS, 2461 hold buffers, limit 2837 (a 1030, b 116, c 500, d 142, e 264, f 409), spread 21.6 ps at SS and 18.3 ps at FF
  flat_timing func SS: PASS setup +14.0 ps (TNS 0.0 ps), hold +23.4 ps, extracted parasitics, propagated clocks, build/own/netlists/fdeq_slice.v
  flat_timing func FF: PASS setup +115.9 ps (TNS 0.0 ps), hold +8.1 ps, extracted parasitics, propagated clocks, build/own/netlists/fdeq_slice.v
  compare: 0 of 160 runs failed against release 2.1 (seeds 1 to 16)

The clone built the layouts of the working tree's runs clock-37 and
lane-clock-10 exactly: its final DEFs had the MD5 sums of the working tree
(lane ``a90c8678``, top ``2e59d15d``). The figures of runs clock-37,
signoff-5-record and own-8 in runs/clock_power_2_2.rst are therefore those
of this layout.

Sign-off's clock_skew figure of the top at 1.25 GHz reads 30.5 ps, against
25.03 ps on the first layout. The figure has no limit in the locked limits,
and how sign-off measures it was not read. The own clock check measures
clk_core's registers alone, at 21.58 ps at SS and 18.27 ps at FF; the four
clk_ctl gates made SLVT for their slew (runs/clock_power_2_2.rst) clock
their registers earlier than clk_ctl's other registers, which the port
skew of clk_ctl shows (17.1 ps below the mean at SS, limit 500 ps), and
handoff-7's clock table puts clk_ctl's 89 registers 30.2 ps apart at SS
(14.0 ps on the first layout).

3 The first layout of release 2.2
=================================

Runs release-6 and ci-8 built the first layout of release 2.2, commit
``8011e2c``, which this release supersedes.

3.1 Runs
--------

The first layout is commit ``8011e2c``. A fresh clone of it beside the working
tree, where the locked files lie beside it, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release`` at the default 8 threads (run
release-6). It rebuilt both levels from the RTL to GDS at 800 ps with the
lane's views, ran ``signoff run --release`` with the four configurations,
each lane before its top, and then ``make own-checks OWN_STAGE=final`` at
1.25 GHz. The whole took 80 minutes 36 seconds, beside run ci-8, and ended with
the own checks' failure of the power targets.

A second fresh clone ran ``.ci/run`` with an empty home folder and a
cleared environment on four pinned CPUs beside release-6 (run ci-8). Every
step passed, and the run ended after 17 minutes 16 seconds with exit status
0, within CI's 20 minutes; it shared the machine with release-6's layout
runs.

3.2 Results
-----------

All four configurations passed the release bars with the lock compared and
every figure within 2% of runs/signoff.csv. Every own check passed but the
power targets, whose full-load figure stands in signoff/pending, so the
make target ended with that failure. The lines below are from the log::

  SIGNOFF PASS fdeq_lane_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fdeq_slice_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS fdeq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fdeq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own-checks: scan         PASS
  own-checks: slvt         PASS
  own-checks: gating       PASS
  own-checks: power        FAIL
  own-checks: sram-idle    PASS
  own-checks: flat-timing  PASS
  own-checks: floorplan    PASS
  own-checks: xprop        PASS
  own-checks: clock        PASS
  own-checks: hold         PASS
  own-checks: compare      PASS
  power_targets: FAIL workload 28.622 mW in standard cells (limit 28.55 mW), extracted parasitics
  clock_targets: PASS fdeq_slice mean insertion 343.8 ps at SS and 238.5 ps at FF, skew 17.30 ps at SS and 25.00 ps at FF (limit 25.0), insertion limit 357.6 ps
  hold_classes fdeq_slice: PASS, 2396 hold buffers, limit 2837 (a 943, b 81, c 569, d 127, e 258, f 418), spread 17.3 ps at SS and 25.0 ps at FF
  compare: 0 of 160 runs failed against release 2.1 (seeds 1 to 16)

The clone rebuilt the layouts of runs signoff-4 and own-7 exactly: its
final DEFs had the MD5 sums of the working tree (lane ``96e5b06c``, top
``8622221d``), and so had the final netlists (``f303b655``, ``e1783202``).
Its figures therefore equal those of runs/clock_2_2.rst, signoff-4 and
own-7.

``make handoff`` ran in the working tree on the same layouts (run
handoff-6, 13 minutes, exit 0) before the release commit. Its MANIFEST
names release 2.2 with 67 files, and doc/integration.rst takes its tables
from it. It was not run again in the release clone, for lack of time
before the session's end; the layouts being equal, its package is that of
release 2.2 but for the commit that its MANIFEST names (``b02ccd5`` with
two modified files, the notes that became ``8011e2c``).

3.3 Not checked
---------------

The clone's own checks ran at 1.25 GHz only, as ``make signoff`` runs
them; the power of the 1.0625 GHz grade comes from ``make handoff``. The
antenna check has nothing to judge in ASAP7, and LVS traces metal and vias
to the cells' pins without device extraction.

4 Not checked in release-7
==========================

The clone's own checks ran at 1.25 GHz only, as ``make signoff`` runs
them; the power of the 1.0625 GHz grade comes from ``make handoff``
(handoff-7). The antenna check has nothing to judge in ASAP7, and LVS
traces metal and vias to the cells' pins without device extraction. How
sign-off measures its clock_skew figure was not read.
