.. ============================================================================
.. signoff_slice.rst : whole sign-off runs of the top level
.. ============================================================================

==============================================
Runs signoff-slice-1 and 2: fdeq_slice passes
==============================================

1 Runs
======

``signoff run signoff/fdeq_slice.toml -j 10 --record`` ran on the top of
commit ``8ff03a8`` (RTL frozen at ``f65b079``), after the lane's own whole
run had passed on the same GDS and RTL (record ``signoff_lane``). It took
23 minutes and ended::

  SIGNOFF PASS fdeq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every mode was timed at SS, TT and FF on sign-off's extraction with 5% OCV,
10% on the typical-only SRAM views and the lanes by their timing views, so
every figure that crosses an SRAM is an estimate.

.. image:: slice_final_f65b079.png

2 Cause and fix
===============

The first whole run on the rebuilt top (signoff-slice-1, commit ``f65b079``)
failed setup on three frequency-domain inputs::

  fail setup/func/SS: -0.00706 ns (at least 0), fdi_data[100] to u_dist.port_data[100]$_DFFE_PP_/D; 3 of 8779 endpoints miss

The route had met setup by 4 ps in the flow's own extraction. The ECO's
110 hold buffers and the reroute after them took 9 ps, and sign-off's
extraction reads about 2 ps worse than the flow's. The ECO now repairs setup
to a 15 ps margin before hold, and the flow's setup after it is +8.9 ps.

The same run failed the IR check at 2.69% on VDD against 1.8%. Two faults of
the method were found in the voltage map. Each bump fed its straps at one
point in the pad's centre, which crowds the current into one spot of the
thin M9, and the run added the specification's macro power to Liberty's,
which already gives 13.9 mW a lane at full load against the 7.0 mW counted.
Each pad now feeds its straps at five points along the 16 um it covers, and
Liberty's macro power stands.

3 Results
=========

The runs compare as follows.

==================================  =================  ===================  ==============
Figure                              signoff-slice-1    signoff-slice-2      Limit
==================================  =================  ===================  ==============
setup slack, SS                     -7.1 ps            +3.1 ps              0
hold slack, FF                                         +8.4 ps              0
clock latency, SS                                      459.8 ps
clock skew, SS                                         29.0 ps
port registers to mean, SS                             13.9 ps              47.05 ps
clock slew, TT                                         28.5 ps              60 ps
IR drop, VDD                        2.69%              1.02% (7.14 mV)      1.8%
IR drop, VSS                        2.08%              1.32% (9.24 mV)      1.8%
power, full load, TT                                   79.2 mW              estimate
cells (synthesized, own)                               17,918               38,000
cells, all levels                                      74,686
mutants, all / control                                 29 of 30, 18 of 20   85%, 70%
coverage, lines / branches                             99.7%, 99.7%         90%
gate simulation                                        24 of 24 runs        every run
==================================  =================  ===================  ==============

The worst drop of both rails is at lane 3's supply pins, where the lane's
current enters the top's grid. With the lane's own 0.41%, the drop from the
bumps to a lane's cells is 1.73%, within the 2.4% of the two levels. The
goals hold: 4.0 egress bins a cycle and a payload latency of 113 cycles.

4 Not checked
=============

The uncovered lines rtl/fdeq_seq.sv:236 to 238 are one branch of the header
tracker that the bench does not reach. The kit has no antenna rules, and
ASAP7's LVS traces metal and vias to the cells' pins without device
extraction.
