.. ============================================================================
.. slice_route.rst : top clock trees, routing, ECO and sign-off
.. ============================================================================

=================================================
Runs route-1 to route-4: top to GDS and sign-off
=================================================

1 Run
=====

The top was resynthesized with INV_MULTS = 3 and taken from synthesis to GDS
with ``make slice-final`` at 8 threads, about five minutes, on the final
lane's abstract and timing views (record ``lane_route``). From placement on,
every stage times the func, bist and shift modes together at SS and FF. The
figures below come from commit ``e2f77fd`` (RTL of ``07bbae4``). Sign-off ran
``--only timing,placement,macros,grid,routing``, then ``--only drc,lvs`` and
``--only power,ir`` on that layout.

.. image:: slice_final_e2f77fd.png

2 Clock trees
=============

The lanes' clock pins are sinks of clk_core whose timing views carry the
lanes' own insertion delay (254 ps at SS and 150 ps at FF), so the tree
reaches them that much earlier than the top's registers. The training
store's write and read gates drive nothing but its four register files, so
the gates leave the tree with them and are hung again beside the store, each
register file through a buffer of its own. The arrivals are given below, the
lanes' own insertion included for their pins.

=========================  ==============  ==============
Figure                     SS              FF
=========================  ==============  ==============
clk_core mean arrival      469.1 ps        284.4 ps
clk_core spread            460.6 to 478.3  279.1 to 295.6
port registers to mean     -3.4 to +9.1    -2.8 to +10.6
lane pins plus lane tree   456 to 472 ps   263 to 275 ps
training store to mean     -19.6 to +2.5   -13.0 to +9.2
clk_ctl mean arrival       193.9 ps        111.2 ps
=========================  ==============  ==============

The store's gates were aimed 80 ps ahead of the registers and hung again
once by what they missed. The earlier taps lie 100 um from the store, and
their wire took up the lead.

3 Cause and fix
===============

With the final lane views the top's placement, timed in the flow's own mode
with scan enable free at the core clock, missed by 1,072 ps at every lane's
scan enable pin, whose view asks 959 ps of setup for its buffer tree::

  -1072.3 Startpoint: scan_en (input port clocked by clk_core) Endpoint: u_lane3

The same mode failed the scan enable paths into clk_ctl by 203 ps once the
tree put 415 ps of latency behind the port budget, and the repair was taken
back. Repairing setup in func alone and hold in the flow's mode left func at
-60 ps, because hold repair spent its setup pass on 2,875 such endpoints. No
sign-off mode times these paths, so placement and every later stage now load
the three sign-off modes as scenes and repair them together.

The router's noise cures buffered 2,190 nets over the lanes after setup
repair at global route. No limit asks for them, and the layout settings now
turn them off.

Detailed route left 125 violations in the row under the lanes' pins: 87
shorts on M6 with the lanes' obstruction and 17 spacing faults on M5 to the
band's VDD straps, all at the lane edge (y = 58.5 um)::

  Violations left: 87 Short on M6, 17 Metal Spacing on M5, 6 Short on M5, ...
  2 at ( 73.38 58.45 ) - ( 73.42 58.46 ): pins or wires hemmed in by obstructions or supply wires

The band's M5 and M6 straps ran up to each lane, so a lane pin above a strap
had no way down. The power grid now stops 2 um short of the lanes, and the
route closed with no violation.

Sign-off then failed ``electrical`` on six ports without a buffer (the two
resets and scan_out[12] to [15], which came straight from lane 3). The flow
now buffers every switching port. The routed hold slack of route-3 was +0.24 ps at
FF (``fdi_data[104]`` to its port register), so the ECO stage now repairs
hold below a 5 ps margin, which took 73 cells and an incremental route.

4 Results
=========

The runs compare as follows. Route-1 had the grid up to the lanes, route-2
the grid cut back, route-3 a buffer at every port and route-4 the ECO's hold
margin. Slack is sign-off's, on its own extraction with 5% OCV.

=================================  ============  ============  ============  ============
Figure                             route-1       route-2       route-3       route-4
=================================  ============  ============  ============  ============
setup slack, SS (func, bist)       not run       +28.6 ps      +22.7 ps      +19.9 ps
hold slack, FF (every mode)        not run       +5.9 ps       +0.24 ps      +9.8 ps
detailed route violations          125           0             0             0
failing sign-off checks            not run       electrical    none          none
cells (own)                        23,632        23,485        24,795        24,868
utilization (lanes counted)        66.9%         66.9%         67.0%         67.0%
SLVT share                         25.0%         20.5%         24.4%         24.3%
=================================  ============  ============  ============  ============

The worst setup paths of route-4 at SS are the ingress ports into their
port registers, which have 612 ps outside::

  0.0199 fdi_data[10] -> u_dist.port_data[10]$_DFFE_PP_
  0.0234 fdi_valid -> clockgate$_178

The closest hold check at FF is ``ctl_wdata[30]`` into the control front
end (+9.8 ps). Sign-off figures: clock latency 459 ps, skew 21.9 ps, port
register skew 12.2 ps (30 ps allowed), clock slew 24.8 ps at TT, no router
violation, 340,670 um of wire. Placement, grid, macros, routing,
parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, drc (no marker outside the 15 rules that stock blocks break),
lvs, power and IR drop passed. The full-load workload takes 33.97 mW, of
which the four lanes count 7.41 mW each from the lane's own run, and the
static drop is 0.805% against 1.8%, fed at the 42 bump points of the
configuration (28 on VDD, 14 on VSS). The top's power check finds the
lane's run by its GDS, so the lane's run must include lvs or drc beside
power.

Global route ends with 27 gcell edges one track over the capacity less its
25% derating, in the row under the lanes' pins (M2 8, M4 15, M6 4), and
every one of them has free tracks. Lifting the derating in that row alone
made 716, so the derating stays as it is.

5 Whole sign-off run
====================

``make signoff`` at commit ``d81323d`` ran every check on route-4, RTL of
``07bbae4``. Every check of timing, layout and the decks passed with the
figures above, and the goals passed. The checks below failed, none of them
on the layout.

===========  ====================================================================
Check        Report line
===========  ====================================================================
gatesim      fdeq_lane_estimate_update: estimate requests less than five cycles apart
equiv, rtl   2992 of 3502 registers' next states differ, compared with scan_en = 0
crossings    81 crossings with no [[crossing]] entry, between clk_core and clk_ctl
levels       the lane's report says FAIL, and lane RTL changed since
record       runs/signoff.csv has no row for fdeq_slice
===========  ====================================================================

6 Not checked
=============

The lanes are timed by their Liberty views, so paths inside a lane and the
alignment of lane and top registers are not judged here, and the project's
flat timing was not run. The register file views are typical only, so every
figure on a store path is an estimate, and the macros' power is Liberty's
(5.77 mW in each lane, where the specification counts 7.0 mW), so both IR
figures are estimates. Sign-off's drc ran on 143 of the
die's 714 windows. The checks of the function, logic and project groups
were not run in these records.
