.. ============================================================================
.. lane_route.rst : lane clock tree, routing, ECO and sign-off
.. ============================================================================

=================================================
Runs route-1 to route-3: lane to GDS and sign-off
=================================================

1 Run
=====

The lane was taken from its placement through the clock tree, routing, the
ECO stage and fill to GDS with ``make lane-final lane-views`` at 8 threads,
about two minutes from synthesis. Every stage from the clock tree on times
the func, bist and shift modes together at SS and FF. The figures below come
from commit ``e2f77fd`` (RTL of ``07bbae4``), and sign-off ran
``--only timing,placement,macros,grid,routing,drc,lvs`` and then
``--only power,ir`` on that layout.

.. image:: lane_final_e2f77fd.png

2 Clock tree
============

The root gate, its enable register and the inverter between them stand in
the first row beside the clock pin. The tree is built of LVT buffers with
wires priced on M5 and a skew bound of 25 ps. The SRAM clock pins are taken
off the gated net before the tree is built and hung on it afterwards, each
through a buffer of its own beside the macro. The flow's arrival report
gives the figures below for the 416 port registers, against the mean of all
registers.

=======  ==========  ==============  ==================  ====================
Corner   Mean (ps)   Spread (ps)     Port registers      SRAM clock pins
=======  ==========  ==============  ==================  ====================
SS       246.0       237.5 to 261.2  -7.2 to +13.0 ps    -23.5 to +10.3 ps
FF       142.7       136.4 to 151.8  -5.4 to +9.0 ps     -11.3 to +12.6 ps
=======  ==========  ==============  ==================  ====================

3 Cause and fix
===============

A first clock stage, ahead of route-1, hung the SRAM clock pins straight
onto a trunk net of the tree that switched 80 ps ahead of the registers. Its
64 um of extra wire slowed the whole branch below it, so registers spread
from 245 to 340 ps at SS, and hold repair added 2,115 buffers. A buffer of
its own at each macro keeps that load off the tree: the spread fell to 248
to 265 ps and hold took 756 buffers, and route-1 was built so.

Sign-off of route-1 failed ``electrical`` on three ports that drive clock
gate enables directly::

  fail port_buffers: 3 ports meet logic with no buffer or pad between: coef_we, in_valid, seq_req

Its power and IR checks could not build the top's bench, which lacked the
training store's model in the lane's configuration. The lane's configuration
now names that model, and the flow puts a buffer behind every switching port
at the clock tree and again after each repair (381 buffers).

Route-1 also repaired in the flow's own mode, which leaves scan enable free
at the core clock. Route-2 and route-3 repair the three sign-off modes at
once, so that shift hold is repaired in the shift mode itself. Once the
model was named, the power bench's build on route-1 passed sign-off's hour,
and the lane's configuration now gives it three.

4 Results
=========

The runs compare as follows. Flow figures are on the flow's own extraction,
sign-off figures on sign-off's extraction with 5% OCV.

=================================  ============  ============  ============  ============
Figure                             route-1       route-2       route-3 flow  route-3
=================================  ============  ============  ============  ============
setup slack, SS (func, bist)       +40.0 ps      +45.7 ps      +30.5 ps      +35.7 ps
hold slack, FF (every mode)        +6.8 ps       +6.6 ps       +9.9 ps       +9.5 ps
clock latency, SS                  250 ps        249 ps                      242 ps
clock skew, SS                     14.0 ps       13.7 ps                     24.2 ps
port register skew                 8.7 ps        8.6 ps                      11.9 ps
clock slew, TT                     22.8 ps       22.7 ps                     24.0 ps
failing sign-off checks            electrical,   none                        none
                                   power, ir
global route overflow                                          0
detailed route violations          0             0             0             0
cells                              16,764        16,658        17,121        17,121
utilization                        55.5%         55.2%         55.9%         55.9%
SLVT share                         15.5%         12.8%         11.5%
IR drop                                                                      0.159%
=================================  ============  ============  ============  ============

The worst setup path of route-3 is one stage of the egress sum, 35.7 ps
inside its period at SS::

  Startpoint: u_multipliers.u_multiplier_1.product_im[3]$_DFFE_PP_
  Endpoint: u_egress.x_im_q[23]$_DFFE_PP_
                                         0.0357   slack (MET)

The closest hold checks at FF are the coefficient write address inputs
(``coef_addr`` to ``u_coefficients.write_addr_q``, +9.5 ps). Every sign-off
check that was run on route-3 passed: placement, grid, macros, routing, parasitics,
corners, slack, clocks, electrical, sdc, constrained, exceptions, drc (no
marker outside the 11 rules that stock blocks break), lvs, power (7.41 mW,
5.77 mW of it in the SRAMs) and IR drop (0.159% against 0.6%). The ECO
stage found nothing to repair.

5 Whole sign-off run
====================

``make signoff`` at commit ``d81323d`` ran every check on route-3, RTL of
``07bbae4``. Every check of timing, layout and the decks passed with the
figures above. The checks below failed, none of them on the layout.

===========  ====================================================================
Check        Report line
===========  ====================================================================
mutants      83.333 % (at least 85), 25 of 30 caught
gatesim      fdeq_inv: multiplier 0 issued twice in one cycle (every run, from ones)
equiv, rtl   2548 of 2701 registers' next states differ, compared with scan_en = 0
record       runs/signoff.csv has no row for fdeq_lane
===========  ====================================================================

The 2,548 registers of ``equiv`` and ``rtl`` are the lane's clock-gated
registers (2,548 in synthesis too), so both checks most likely stop at the
inferred gates rather than at a change of function.

6 Not checked
=============

The SRAM views are typical only, so every figure on a macro path, the SRAM
power and the IR drop are estimates. Liberty gives the four SRAMs 5.77 mW,
where the specification counts 7.0 mW. The SRAM clock buffers are fed from
taps 100 ps ahead of the mean register arrival, which their wires take up,
so the SRAMs are clocked with the registers rather than ahead of them. The
lane was not timed flat with the top here. Sign-off's drc ran on 36 of the
die's 105 windows. The checks of the function, logic and project groups
were not run in these records.
