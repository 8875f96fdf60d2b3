.. ============================================================================
.. slice_place.rst : top placement with the placed lane's views
.. ============================================================================

==============================
Run place-1: top placement
==============================

1 Run
=====

The top was floorplanned and placed from a clean checkout of ``e3fea91``
with ``make slice-place`` at 8 threads, about 20 seconds. The four lanes are
the abstract and the slow-corner timing view written from the placed lane
(record ``lane_place``, place-2), each view in a session of its own and from
constraints without port drivers. The outline follows the lane: 335 x 205 um
(1.63:1), lanes of 70 x 145 um along the north edge with a west strip of
15 um and channels of 11.94 um, and a band of 58 um below them. The power
mesh runs on M9 and M8 from 40 bumps (8 x 5 at 50 um), whose feed points
the flow writes to ``build/fdeq_slice/power_sources.toml``.

.. image:: slice_place_e3fea91.png

2 Results
=========

The figures are given below for the flow's constraints, in which scan
enable and BIST mode are free, and for the functional mode alone.

==========================  ==============  ==============
Figure                      flow            func
==========================  ==============  ==============
setup slack                 +19.3 ps        +31.4 ps
hold slack (before repair)  -1.5 ps         -1.5 ps
cells (own)                 18,257
cell area (um2)             2,806
SLVT share                  19.3%
utilization with lanes      65.9%
==========================  ==============  ==============

In the flow's constraints the worst paths run from ``scan_en`` to the lanes'
scan enable pins and to the port registers. They exist only while scan
enable is free, since every sign-off mode holds it. The worst functional path
is a stage of the inversion pipeline's complex multiplier::

  Endpoint                                  Required  Actual   Slack
  u_inv.g_mult[1].u_cmul.p_im[29]$_DFFE_PP_/D  886.04  854.63   31.41 (MET)
  u_inv.g_mult[0].u_cmul.p_re[26]$_DFFE_PP_/D  887.41  855.06   32.35 (MET)

The crossings between clk_core and clk_ctl keep 740 ps of their 941 ps
bound. The floorplan check passes (4 chains on 3,305 scan flip-flops, 3 on
clk_core and chain 19 with the 89 flip-flops of clk_ctl).

3 Not checked
=============

The lanes are timed by their placed view, without a clock tree, so the top
holds no lane insertion delay and no flat timing was run. A trial global
route outside the flow (M2 to M7, 25% less capacity on every layer) found 27
gcells over capacity by one or two tracks, all in the band just under the
lanes' pins, where the top's buses turn north. Routing will tell whether they
need a lower density there. No clock tree,
routing, power analysis or IR drop was run at the top. The fast and typical
lane views were written but not used.
