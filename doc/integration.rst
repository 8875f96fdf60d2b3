.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

====================================
Simpsonite-FDEQ integration notes
====================================

1 Hand-off views
================

``make`` builds every level from the RTL, and ``make handoff`` collects the
views of both levels in build/handoff/ once ``make signoff`` has run, since
the power and IR results come from its runs. The views are listed below.

===============================  ======================================================
View                             Content
===============================  ======================================================
fdeq_slice.gds                   layout, lanes and SRAMs as instances
fdeq_lane.gds                    layout of the partition
fdeq_slice.lef, fdeq_lane.lef    abstracts with pins on their edges  
fdeq_slice_{ss,tt,ff}.lib        timing views of the top, one per corner
fdeq_lane_{ss,tt,ff}.lib         timing views of the partition
fdeq_slice.v, fdeq_lane.v        final netlists, lanes as instances in the top
fdeq_*_{ss,tt,ff}.spef           parasitics of each level at each corner
\*.sdc                           constraints by level and mode
power_{workload,quarter,idle}    standard-cell and macro power of the three workloads  
ir_{VDD,VSS}.csv                 static IR drop map of the top, one voltage per pin
===============================  ======================================================

The SRAM timing views are typical only, so every timing figure that crosses
a macro is an estimate, and sign-off derates the macros by 10%.

2 Placement in the chip
=======================

The frequency-domain pins are on the west edge in the transform
partition's pin order (doc/interface.rst section 6.1), so the slice abuts the
transform partition across the spine. Control and test pins are on the south
edge. Top signals use M1 to M7. M8 and M9 carry only the supply mesh, which
the chip's bumps feed at 50 um pitch, alternating VDD and VSS. The bump
positions that sign-off assumes are written by the flow with the layout.

3 Clocks and timing
===================

clk_core runs at 941 ps and clk_ctl at 10 ns, asynchronous to each other.
The frequency-domain ports use 612 ps of the period outside the slice, and
the control ports 4.5 ns, both counted from the mean clock arrival at the
port registers. The chip's clock tree must deliver clk_core to the slice's
pin so that the slice's port registers and the transform partition's
registers see the same arrival within the chip's own skew budget. The
insertion delay from the clk_core pin to the port registers is recorded in
the latest run record of the top.

The two resets are asynchronous inputs. Each passes through a two-flop
synchronizer for both edges, so the clock must run for a reset to act.

4 Power
=======

Static IR drop is budgeted as 1.8% for the top and 0.6% for each lane at the
full-load workload, which is 3% per rail at 1.25 times full-load power. The
chip's grid above M9 must add no more than its own share. Each 256x128 macro
is counted as 2.5 mW and every other macro as 1.5 mW.

5 Software
==========

After power-up, software loads the training spectra of the sequences in use
(doc/interface.rst section 3.2), writes the ONU contexts, and may then grant
bursts. After memory BIST the training spectra must be loaded again, because
BIST overwrites them, and every ONU is untrained until its next header.
