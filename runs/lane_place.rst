.. ============================================================================
.. lane_place.rst : lane placement and its die size
.. ============================================================================

=========================================
Runs place-1 and place-2: lane placement
=========================================

1 Run
=====

The lane was floorplanned and placed from a clean checkout of ``e3fea91``
with ``make lane-place`` at 8 threads, first in the specification's first
outline of 80 x 170 um (place-1) and then in an outline derived from the
synthesized area (place-2). Each run took about 15 seconds. Timing is at SS
with scan flip-flops, clock gates, 5% derates on cells and nets, 10% on the
four SRAMs, 28 ps of setup uncertainty and ideal clocks, with scan enable
and BIST mode left free.

.. image:: lane_place_e3fea91.png

2 Cause and fix
===============

Place-1 met timing but filled only 40% of the core, because the lane holds
14,200 cells in place of the 28,000 of the plan. The outline was derived
again from the placed area, with the cells, the taps and the macros counted
over the core, as sign-off counts utilization:

- cells 2,431 um2, macros 2,739 um2, taps 24 um2,
- core at 54%: (2,431 + 2,739 + 24) / 0.54 = 9,619 um2,
- height from the top's aspect: a top of 15 + 4 w + 3 x 12 + 4 um by
  h + 60 um is 1.6:1 with w h near 9,900 um2 at h = 145 um and w = 70 um.

The macro stack (128 um tall in the north-east corner) and the 207 pins west
of the clock pin still fit the narrower lane.

3 Results
=========

The two runs compare as follows.

==========================  ============  ============
Figure                      place-1       place-2
==========================  ============  ============
die (um)                    80 x 170      70 x 145
utilization                 40.0%         53.9%
setup slack                 +35.1 ps      +37.8 ps
hold slack (before repair)  -4.2 ps       -6.4 ps
cells                       15,572        15,584
cell area (um2)             2,416         2,431
SLVT share                  14.5%         15.1%
==========================  ============  ============

The worst path of place-2 is one multiplier stage, as in synthesis::

  Startpoint: u_multipliers.u_multiplier_1.re_im_q[0]$_DFFE_PP_
  Endpoint: u_multipliers.u_multiplier_1.product_im[25]$_DFFE_PP_
     1    0.8   21.9   17.1  834.3 ^ _23602_/Y (INVx1_ASAP7_75t_L)
                      -28.0  913.0   clock uncertainty
                      -40.9  872.1   library setup time
                              37.8   slack (MET)

The floorplan check passes on place-2 (4 chains, 2,700 scan flip-flops) and
failed on place-1 with ``utilization 40.0%, target 54%``. The scan enable
reaches its 2,700 loads through a tree of 10 levels with at most 33 loads a
net.

4 Not checked
=============

No clock tree, routing or parasitic extraction was run, so the slack holds
no skew and estimated wires only. A trial global route outside the flow
(M2 to M6, 25% less capacity on every layer) found no gcell over capacity. Hold is not repaired before the clock
tree, and the misses above are input ports against their first registers.
The SRAM views are typical only, so every figure on a macro path is an
estimate.
