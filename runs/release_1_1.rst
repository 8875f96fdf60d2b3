.. ============================================================================
.. release_1_1.rst : release runs from a clean checkout
.. ============================================================================

==================================================================
Runs release-3, handoff-eco-2, ci-4 and ci-5: release 1.1 at 181af3d
==================================================================

1 Runs
======

Release 1.1 is commit ``181af3d``. A fresh clone of it beside the working
tree, with an empty build folder and an empty home folder, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on eleven pinned CPUs
(run release-3). It rebuilt release 1.0's lane and top from the RTL to GDS
with their ECO stages and views, applied the ECO's patches to a copy,
synthesized it, ran the ECO's stage on release 1.0's final top, and then
ran ``signoff run --release`` on the lane, on the released top and on the
ECO's top, ``make own-checks OWN_STAGE=final`` on the released top and
``make eco-own-checks`` on the ECO's top. The whole took 81 minutes 48 seconds (``exit 0 after 4908 s``).

An earlier start of the same run on commit ``cbe0ced`` stopped after 130 s
at the top's floorplan, whose check of the bump feed points still read them
from ``signoff/fdeq_slice.toml`` after they had moved to the shared settings
of both top configurations. Commit ``ec907ca`` mended it.

Two more fresh clones ran continuous integration on the four remaining
CPUs beside release-3: ``make ci THREADS=4 SIGNOFF_JOBS=3`` on commit
``cbe0ced`` (run ci-4), and ``.ci/run`` with an empty home folder on commit
``181af3d`` (run ci-5). Run ci-4 ended with ``exit 0 after 1186 s`` and ci-5 with
``exit 0 after 930 s``, both within CI's 20 minutes while sharing the
machine with release-3.

2 Results
=========

All three configurations passed the release bars with nothing open and
every figure within 2% of runs/signoff.csv, and every own check passed on
both top layouts. The lines below are from the log::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS fdeq_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fdeq_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fdeq_slice_hdr_err_info: 30 passed; not applicable: lock, antenna, rebuilt, faults
  layout_sums: PASS

The clone rebuilt the layouts of the recorded runs. Its final netlists had
the sums of the working tree (lane ``c5734b65``, released top ``3c182d67``,
ECO's top ``8ffae88a``), and the ECO's final DEF was the one of run eco-4
(``d2247315``). The figures are listed below.

===================================  ================  ================  ================
Figure                               lane              released top      ECO's top
===================================  ================  ================  ================
setup / hold slack, ps               +35.7 / +9.5      +21.6 / +11.2     +21.1 / +11.2
power at full load, TT               18.04 mW          79.73 mW          79.77 mW
IR drop, worst rail                  0.407%            1.32%             1.32%
clock skew at SS                     24.2 ps           28.5 ps           35.5 ps
cells added / moved / removed                                            152 / 0 / 0
flat setup SS / hold FF (own)                          +13.8 / +7.5      +14.8 / +7.1
idle / one in four (own)                               10.1% / 32.3%     10.3% / 32.5%
scan chains 16 to 19 (own)                             1,137 1,138       1,142 1,153
                                                       1,137 89          1,137 89
===================================  ================  ================  ================

The same clone then ran ``make handoff`` (run handoff-eco-2) in 3 minutes
39 seconds. Its MANIFEST names release 1.1 (ECO 1, hdr_err_info) on commit
``181af3d`` and lists 49 files, and its power, clock and IR tables equal
those of handoff-eco-1 in the working tree.

3 Not checked
=============

No lock was beside the clone, so sign-off marked the lock check not
applicable there. The working tree's runs passed it. It marks
rebuilt and faults as not applicable, since no configuration lists a
committed view or a planted fault, and antenna, since ASAP7 has no antenna
rules.
