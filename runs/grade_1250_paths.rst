.. ============================================================================
.. grade_1250_paths.rst : release 1.1's layouts timed at 800 ps
.. ============================================================================

==========================================
Run grade-1: release 1.1's paths at 800 ps
==========================================

1 Run
=====

Release 1.1's final layouts were timed at 800 ps before any change for the
1.25 GHz grade: the lane of release 1.0 and the top of ECO 1, from the clean
checkout of commit ``181af3d`` that run release-3 built. The timing is the
flow's, at SS in the func and bist modes, on the parasitics that sign-off
extracted in release-3, with propagated clocks and the 520 ps
frequency-domain budgets (``FDEQ_GRADE=1250``). The lane was timed alone by
its own constraints, with 480 ps on the top side of its ports, and the top
flat with its four lanes. ``scripts/path_classes.tcl`` lists each failing
endpoint with its worst path, and ``scripts/path_classes.py`` sorts the
endpoints into classes. Each run took a few seconds.

2 Results
=========

The lane alone misses at 597 endpoints, worst -105.5 ps, all in its
datapath. The flat top misses at 2,917 endpoints, worst -117.2 ps. The bist
mode gives the same endpoints as func, so no BIST path misses that func
does not show. The classes of the flat run are listed below.

==================================  =========  ==========
Class                               Endpoints  Worst
==================================  =========  ==========
port register clock-gate enables    12         -19.2 ps
clock-gate enables elsewhere        7          -6.4 ps
frequency-domain ports              296        -34.2 ps
test ports                          2          -34.5 ps
control-port crossings              25         -28.3 ps
inversion pipeline                  173        -117.2 ps
lane multipliers                    948        -96.3 ps
lane egress sums                    64         -105.5 ps
lane estimate update                560        -103.4 ps
lane accumulators                   816        -61.2 ps
sequencer                           4          -7.6 ps
control-port register reads         9          -26.4 ps
training store address              1          -10.3 ps
SRAM read and write                 0
BIST                                0
flat across the lane boundary       0
==================================  =========  ==========

The lane's own run gives the same four datapath classes with a quarter of
the endpoints: multipliers 237 (-96.3 ps), egress sums 16 (-105.5 ps),
estimate update 140 (-103.4 ps) and accumulators 204 (-61.2 ps).

3 Paths
=======

The worst lane path is the egress sum, which synthesis built for 941 ps as
a chain of full adders::

    260.0  260.0   clock network delay (propagated)
    119.9  379.9 v u_multipliers.u_multiplier_1.product_im[3]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
     41.0  531.0 ^ _23315_/CON (FAx1_ASAP7_75t_L)
    ...     (17 more full-adder and majority cells)
     31.7 1092.4 ^ _23344_/Y (XOR2x1_ASAP7_75t_L)
          986.9   data required time
         -105.5   slack (VIOLATED)

The inversion's worst path, ``u_inv.g_mult[].u_cmul.a_re_q`` to ``p_re``,
is a whole 17x17 complex product in one cycle. The port register clock-gate
enables run from ``fdi_valid`` to the ``ENA`` pins of the twelve gates that
synthesis gave the ingress port registers. The control-port crossings miss
their bound of one core period, which fell from 941 to 800 ps.

4 Diagnosis
===========

Every class but the clock-gate enable of the port registers is logic that
synthesis built for 941 ps and that placement and sizing kept. The port
registers' gates are clocked ahead of the mean arrival, so their enable has
less than the 280 ps that the port budget leaves inside the period, and
only the pin buffer and the wire lie on that path. The plan that follows
is in the specification, section 12.

5 Not checked
=============

Hold was not listed, since no hold check depends on the period and
release-3 met hold at FF. The shift mode was not timed, since its clocks do
not change. The runs used the flow's timing, not sign-off's.
