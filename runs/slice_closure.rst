.. ============================================================================
.. slice_closure.rst : top port margin, clock insertion and route overflow
.. ============================================================================

=====================================================================
Runs closure-1 to closure-6: top port margin, tree and route overflow
=====================================================================

1 Runs
======

Run closure-1 rebuilt both levels from commit ``54777e8`` (the limits with
the outline goals, RTL and flow of ``8ff03a8``) and timed the top with
``signoff run signoff/fdeq_slice.toml --only timing``. It gave the figures
of signoff-slice-2 again, setup +3.1 ps at SS and hold +8.4 ps at FF.
Closure-2 added the port register fences of section 2 (the flow's final
setup +5.0 ps), and closure-3 the tree and the ECO's trim of sections 2 and
3, which sign-off's timing read at +22.9 ps of setup and +10.0 ps of hold.
Closure-4 is the set of tries on the route overflow in section 4, each
judged at global route. Closure-6, commit ``827e6a7``, lets the ECO's trim
reach past other buffers and onto output ports, and the whole sign-off runs
signoff-lane-4 and signoff-slice-4 ran on it. Run
closure-5 is the layout of commit ``2c2dfb0``, which also holds the block
tracker change of ``7bea392``, and the whole sign-off runs signoff-lane-3
and signoff-slice-3 ran on it. The lane's layout did not change in any of
these runs.

.. image:: slice_final_2c2dfb0.png

2 Port paths
============

The worst paths of closure-1 ran from the frequency-domain inputs into
their port registers in ``u_dist``::

  0.0031 fdi_data[131] -> u_dist.port_data[131]$_DFFE_PP_
  0.0047 fdi_data[94]  -> u_dist.port_data[94]$_DFFE_PP_

Four costs added up on them. The placer had drawn the port registers up to
90 um east of their pins, toward the lanes, so a BUFx2 at the pin drove
14 fF of wire with a 118 ps slew (68 ps). Two hold buffers followed (115 ps
at SS), which hold repair had put in on the clock tree's placement estimate,
and which left the path 39.6 ps above hold at FF on the routed tree. The
port register's clock came 31 ps ahead of the register that the port budget
counts from. Finally, OCV takes 5% of the reference register's arrival on
the launch side and 5% of the port register's on the capture side, with no
common path credited, which came to 45 ps at an insertion of 470 ps. Only
329 ps of the period lie inside the slice.

Three changes were made. Global placement now fences the port registers of
each run of 24 west pins into the strip of rows beside those pins, as the
floorplan intended, and the fences are removed before legalization. The
ECO takes out hold buffers next to the endpoint of every path under a setup
target of 30 ps, one at a time, while hold stays 10 ps above zero at the
fast corner (46 buffers in closure-5). The clock tree lost the BUFx4 of
section 3. The worst paths of signoff-slice-3 are now::

  0.0216 fdi_valid     -> clockgate$_174 (enable of a port register gate)
  0.0224 fdi_data[120] -> u_dist.port_data[120]$_DFFE_PP_

The clock gates of the port registers are clocked about 150 ps ahead of the
mean, since the tree runs on behind them, and their enable check asks
63 ps, so the enable from fdi_valid is now the first path to miss if the
tree moves.

In closure-5 the trim stopped at the first cell on a path that was not a
hold buffer, and it skipped output ports. The outputs kept up to three
hold buffers behind their port buffer with 45 ps of hold to spare, and
flat timing across both levels, which counts the port budget from the mean
over every register, the lanes' included, met setup on them by only
3.1 ps (run own-3)::

  3.1 u_merge.fdo_data[75]$_SDFFE_PP0P_ -> fdo_data[75]

In closure-6 the trim walks back through any chain of single-load buffers
to the nearest hold buffer, on register and port endpoints alike. It took
out 160 buffers, the outputs' worst setup in the flow's view rose from
+17.5 to +29.9 ps, and flat setup from +3.1 to +13.8 ps (run own-4).

3 Clock insertion
=================

The tree of closure-1 reached the lanes' clock pins at 213 to 225 ps at SS
through four buffers: the root (23 ps), a BUFx4 that drove 105 um of wire
(58 ps, 67 ps slew), a BUFx12f with six loads and 54 fF (63 ps) and a leaf
(59 ps). The lanes' own insertion of 254 ps comes on top, and the tree
delays the top's registers to match, with up to 13 buffers before a port
register. The top's list of clock buffers no longer holds BUFx4, and the
tree now reaches the lanes at 189 to 201 ps. A trunk of BUFx12f stages at
about 45 ps per 100 um would reach lane 3, 300 um from the pin, in about
160 ps, so some 40 ps more could be cut at the top. The larger part is the
lane's own tree (root gate, three buffer levels, leaf gates), which only a
new lane layout could shorten, and which was not changed.

The figures of the flow's clock report and of sign-off are given below.

================================  ==========================  ==========================
Figure                            before                      after (closure-5)
================================  ==========================  ==========================
mean arrival, flow, SS / FF       469.1 / 284.4 ps            436.4 / 262.1 ps
spread, flow, SS                  460.6 to 478.3 ps           425.2 to 448.7 ps
clock latency, sign-off, SS       459.8 ps (signoff-slice-2)  422.8 ps (signoff-slice-3)
clock skew, sign-off, SS          29.0 ps                     28.5 ps
port registers to mean, SS        13.9 ps                     16.1 ps (47.05 allowed)
================================  ==========================  ==========================

4 Route overflow
================

Global routing of closure-1 ended with 595 gcell edges over the derated
capacity before repair and 145 after it, every one with free tracks, in
the top 18 um of the band between x = 40 and 240 um. Detailed routing ended
with no violation. With the port registers in their strip the first route
of closure-3 had 32 such edges, and 43 after repair. The rest lie on M4 in the gcell columns of
the band's M5 strap pairs, where the grid drops via stacks (VIA23, VIA34,
VIA45) to every M2 rail, under the lanes' pins, where the inversion's
multiplier cells are packed (34 full adders in one 2 um column at
x = 185 um in a closure-4 try). Each edge is one track over. The tries below left a handful
of such edges every time.

===========================================================  =====================================
Try                                                          Edges over: first, repaired, last
===========================================================  =====================================
closure-1, as signed off before                              595, 145, none
closure-3, fences, tree and trim                             32, 43, none
closure-4, soft keep-out of 6 um under the lanes             4, 11, 9 (flow setup fell to +0.5 ps)
keep-out of 10 um at 40% density                             6, 22, 5
placement density 0.45 in place of 0.60                      6, 37, 6
M4 and M6 derated 20% in place of 25%                        12, 13, 8
M4 to M7 derated 15%                                         7, 5, 6
M5 straps at 4.32 um in place of 2.16 um                     4, 10, 8
50 or 100 rounds of congestion removal                       no change
closure-5, a whole route after the repairs                   16, 16, 19
===========================================================  =====================================

None of these removed the overflow, and the keep-out cost setup, so the
flow keeps only the fences and the whole route after repairs. Detailed
routing still starts with 19 edges one track over the derated capacity,
and ends with no violation. The lane's global route, which did not change,
ends with 3 such edges. This stays open (signoff/pending has no entry,
since no sign-off check reads global routing).

5 Results
=========

The figures before and after are given below. Sign-off figures come from
signoff-slice-2 (commit ``8ff03a8``), signoff-slice-3 (commit ``2c2dfb0``)
and signoff-slice-4 (commit ``827e6a7``), and from the lane's runs of the
same commits, whose layout is the same.

===================================  ================  ================  ================  ==========
Figure                               before            closure-5         closure-6         Aim
===================================  ================  ================  ================  ==========
top setup slack, SS                  +3.1 ps           +21.6 ps          +21.6 ps          +15 ps
top hold slack, FF                   +8.4 ps           +9.9 ps           +11.2 ps          +8.4 ps
lane setup slack, SS                 +35.7 ps          +35.7 ps          +35.7 ps          +30 ps
lane hold slack, FF                  +9.5 ps           +9.5 ps           +9.5 ps           +9.5 ps
flat setup SS / hold FF (own)        +12.0 / +8.4 ps   +3.1 / +7.6 ps    +13.8 / +7.5 ps
top cells, synthesized               17,918            18,065            18,065
top cells, final (flow's count)      23,886            25,218            25,105
top IR drop, VSS / VDD               1.32% / 1.02%     1.32% / 1.02%     1.32% / 1.02%     1.8%
top power, full load, TT             79.2 mW           79.7 mW           79.7 mW           estimate
global route edges over, last        145               19                19                0
detailed route violations            0                 0                 0                 0
===================================  ================  ================  ================  ==========

Before is signoff-slice-2 and own-2, closure-5 is signoff-slice-3 and
own-3, and closure-6 is signoff-slice-4 and own-4. The top's synthesized
count rose by 147 cells with the block tracker change. The final count rose
by about 1,300, mostly hold buffers on the port paths, which the fences
made short.

6 Not checked
=============

The global route overflow was not removed. The clock tree to the lanes was
not rebuilt as a hand-made trunk, and the lane's own tree was not changed.
The ECO's trim was judged on the flow's extraction and on the top's view
alone, and sign-off read the same layout 6 ps better in setup.
