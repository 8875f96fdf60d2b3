.. ============================================================================
.. signoff_lane.rst : whole sign-off run of the lane partition
.. ============================================================================

=====================================
Run signoff-lane-1: fdeq_lane passes
=====================================

1 Run
=====

``signoff run signoff/fdeq_lane.toml -j 8 --record`` ran on the lane of
commit ``8ff03a8`` (RTL frozen at ``f65b079``; the layout is that of
``e2f77fd``, which the later RTL changes left byte for byte the same). It
took 9 minutes 51 seconds and ended::

  SIGNOFF PASS fdeq_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every mode (func, shift, bist) was timed at SS, TT and FF on sign-off's own
extraction with 5% OCV and 10% on the typical-only SRAM views, so every
figure that crosses an SRAM is an estimate.

.. image:: lane_final_e2f77fd.png

2 Results
=========

The main figures of the run are given below.

==================================  ===================  ==================
Figure                              Result               Limit
==================================  ===================  ==================
setup slack, SS                     +35.7 ps             0
hold slack, FF                      +9.5 ps              0
shift setup slack, SS               +3,712 ps            0
clock latency, SS                   241.5 ps
clock skew, SS                      24.2 ps
port registers to mean, SS          11.9 ps              47.05 ps
clock slew, TT                      24.0 ps              60 ps
IR drop, VDD                        0.407% (2.85 mV)     0.6%
IR drop, VSS                        0.204% (1.43 mV)     0.6%
power, full load, TT                18.04 mW             estimate
macro power in it                   13.94 mW             estimate
cells (synthesized)                 14,198               56,000
utilization                         55.9%
mutants, all / control              28 of 30, 18 of 20   85%, 70%
coverage, lines / branches          100%, 100%           90%
gate simulation                     24 of 24 runs        every run
==================================  ===================  ==================

The gate simulations are the twelve bench runs on the synthesized and on the
final netlist, each from three random starts and from all ones, memory BIST
among them. Power is measured over the workload's steady window. The macros'
Liberty gives them 13.94 mW at full load, more than the 7.0 mW that the
specification counts (2.5 mW for the 256x128 macro and 1.5 mW for each
other), so the IR drop is on the safe side. An earlier run of the same
layout (commit ``8d6bdc4``) added the specification's counts to Liberty's
and read 25.04 mW and 0.407% on VDD.

3 Notes
=======

Two mutants of the general draw survive. The negative clamp of the header
average cannot be reached by any legal input, since the most negative
product part gives A = -32767 at most. The root gate's enable stuck open
changes power and not function. Two of the control draw survive as well: the
estimate register loaded on an untrained request, whose value the update
then ignores, and the request's ONU register loaded on the cycles between
requests, whose input the top holds for the whole retrain. No behaviour that
the specification allows was found to show either.
Sign-off's LVS of ASAP7 traces metal and vias to the cells' pins and
extracts no devices.
