.. ============================================================================
.. handoff.rst : hand-off packages of both levels
.. ============================================================================

========================================================
Runs handoff-1 and handoff-2: hand-off package
========================================================

1 Run
=====

``make handoff`` built the package from restricted sign-off runs, since no
whole sign-off of the current layout existed yet. The top was being laid
out again meanwhile, so its final layout of 12:41 was copied to
build/handoff_work/snap together with the lane's, and every input below
comes from that copy. The top's layout came from the working tree, whose
placement, ECO and settings scripts of the top held changes that no commit
holds yet. The inputs are listed below.

===================  ==========================================================================
Input                Run
===================  ==========================================================================
lane layout          build/fdeq_lane, netlist c5734b65, DEF a1bcd8ce (the netlist of own-2)
top layout           snapshot of build/fdeq_slice, netlist 91adb9e8, DEF bd525340
lane sign-off        ``signoff run signoff/fdeq_lane.toml --only power,ir,parasitics``,
                     build/signoff/handoff_lane
top sign-off         ``--only parasitics,power,ir,slack`` on a copy of the top's configuration,
                     build/signoff/handoff_slice3
activity             the own checks' netlist simulations of the snapshot, build/handoff_work/own2
top views            flow/fdeq_slice/views.tcl on the snapshot
===================  ==========================================================================

The package was then made and the datasheet's tables written with::

  make handoff -o final -o views -o slice-views BUILD=build/handoff_work/snap \
    HANDOFF_LANE_RUN=build/signoff/handoff_lane HANDOFF_SLICE_RUN=build/signoff/handoff_slice3 \
    HANDOFF_OWN=build/handoff_work/own2
  make handoff-doc HANDOFF_NAME=handoff-1 (same variables)

It took 2 minutes 42 seconds on three pinned CPUs and ended::

  handoff_ir: PASS, worst sum of the two levels against 2.4% at full load
  handoff: MANIFEST lists 49 files, commit 4d3cc23 with 4 modified files

2 Cause and fix
===============

The top's restricted run counted the lanes at 0 mW. The top finds a lane's
power in that lane's run in build/signoff/fdeq_lane, the folder of the whole
runs, while the restricted lane run stands in a folder of its own, and the
lane's report named in ``[[macro]] report`` was not taken for power either. The top then read 0.26% on VDD, its own cells
alone. The copy of the configuration in build/handoff_work therefore gives
each lane the 18.039 mW of run handoff_lane by ``power.macro_mw``, points
its files at the snapshot, and changes nothing else. A whole sign-off needs
no such copy.

The first power split read the netlists from the build folder, which the
top's new layout had replaced after its activity was simulated, and failed::

  handoff_power workload: FAIL, activity on 96.2% of pins, 99% needed

Every step after the first now reads the netlists, views and parasitics
from the package, which the first step checks against the sign-off runs and
the activity. The IR pictures also lost their title and legend at the
frame, which a box around both mended.

====================================  =============================  =============================
Figure                                First attempt                  handoff-1
====================================  =============================  =============================
top VDD drop                          1.79 mV, 0.26% (lanes at 0)    7.14 mV, 1.02%
top VSS drop                          2.30 mV, 0.33%                 9.24 mV, 1.32%
top power, full load                  7.10 mW                        79.25 mW
pins with activity, power split       96.2%, failed                  100.0%
====================================  =============================  =============================

3 Results
=========

The datasheet's tables hold every figure of this run. The main ones are
listed below beside those of signoff-slice-2 (commit ``8ff03a8``), the
last whole run of the top. Power and drop rest on the SRAMs' typical-only
views and are estimates.

===========================================  ==================  ==================
Figure                                       signoff-slice-2     handoff-1
===========================================  ==================  ==================
setup slack, SS                              +3.1 ps             +22.9 ps
hold slack, FF                               +8.4 ps             +10.0 ps
clk_core mean arrival, SS / FF               459.8 ps            429.0 / 264.1 ps
port registers against the mean, SS                              -11.1 to -0.6 ps
IR drop, VDD / VSS                           1.02% / 1.32%       1.02% / 1.32%
worst sum of both levels, VSS                                    1.525% (2.4%)
power, full load, TT                         79.2 mW             79.25 mW
cells, full load / quarter / idle                                22.62 / 7.09 / 1.98 mW
ratios quarter / idle                        31.6% / 9.1%        31.3% / 8.7%
===========================================  ==================  ==================

The sum adds the lane's own worst drop to the top's worst, which lies at
lane 3's supply node on both rails. Per rail the worst sum is 1.43% on VDD
and 1.53% on VSS, and 1.78% and 1.91% at 1.25 times full load, against 3%.
The top's map holds each lane as one node at its centre, so the pictures
show no drop inside a lane.

The split agrees with the lane's own run. Lane 0 draws 4.098 mW in cells at
full load, where run handoff_lane gives 4.098 mW (sequential, combinational
and clock), and 13.88 mW in macros against 13.94 mW. With the clocks
propagated through the trees the cells read 4.074 mW, so the split keeps
the constraints' ideal clocks, as the own checks do, and matches sign-off. The clock script's mean
arrivals equal sign-off's clock figures of run handoff_slice2 on the same
snapshot (429.2 ps at SS, 264.2 ps at FF). The scan shift simulation of the
snapshot's netlists found the chains of own-2: 16 of 675 in the lanes and
1,139, 1,137, 1,136 and 89 in the top.

.. image:: handoff_ir_slice_VSS.png

.. image:: handoff_ir_lane_VDD.png

The other two pictures are handoff_ir_slice_VDD.png and
handoff_ir_lane_VSS.png.

4 Seen to fail
==============

Each check of the package was run once on a bad input and stopped with
status 1 and the lines below.

========================================  ========================================================================
Bad input                                 Lines
========================================  ========================================================================
top run folder without a report           ``handoff: FAIL, no sign-off report build/signoff/handoff_slice/report.json``
activity of the earlier top netlist       ``handoff: FAIL, build/handoff_work/own/netlists/fdeq_slice.v is not ...``
lane report with another DEF checksum     ``handoff: FAIL, sign-off run ... judged another layout than .../fdeq_lane/final.def``
top FF Liberty removed                    ``handoff: FAIL, missing or empty: .../fdeq_slice/views/fdeq_slice_ff.lib``
lane drops eight times larger             ``handoff_ir: FAIL, worst sum of the two levels against 2.4% at full load``
                                          (VDD 3.51%)
top's idle cells tripled                  ``ratio idle 23.7% of full load (5.351 of 22.616 mW), limit 15%, FAIL``
netlist other than the activity's         ``handoff_power workload: FAIL, activity on 96.2% of pins, 99% needed``
========================================  ========================================================================

The first four stopped before any view was copied, but left the package of
an earlier run in place. The package folder is now emptied first, and the
activity case, run again on a folder holding an earlier MANIFEST, left no
package folder behind.

5 Not checked
=============

The following were not run or rest on stand-ins:

- No whole sign-off of this layout exists. The figures are provisional
  until ``make signoff``, ``make handoff`` and ``make handoff-doc`` run on
  the final layout with the default folders, which this run did not try.
- The layout prerequisites were skipped (``-o``), because the package was
  built from the snapshot.
- The top's IR rests on a copy of its configuration with the lanes' power
  typed in.
- The check that the power split sums to the timer's own groups was never
  seen to fail.
- The kit's SRAMs and register files have no layout, so their cells in
  both GDS files are empty.

6 Run handoff-2
===============

``make handoff`` then ``make handoff-doc HANDOFF_NAME=handoff-2`` ran on
commit ``b3bbd79``, after the whole sign-off runs signoff-lane-3 and
signoff-slice-3 of commit ``2c2dfb0`` and the own checks of the same
layouts (own-3), all in their default folders. The package took 2 minutes
48 seconds, its MANIFEST lists 49 files, and the datasheet's marked tables
were written again from it. No restricted run or configuration copy was
needed, since the top's whole run finds the lane's power in the lane's
default folder.

==========================================  ==================  ==================
Figure                                      handoff-1           handoff-2
==========================================  ==================  ==================
clk_core mean arrival, SS / FF              429.0 / 264.1 ps    422.7 / 254.5 ps
port registers against the mean, SS         -11.1 to -0.6 ps    -16.0 to +5.7 ps
IR drop of the top, VDD / VSS               1.02% / 1.32%       1.02% / 1.32%
worst sum of both levels, VSS               1.525%              1.525%
worst sum at 1.25 times full load, VSS      1.906%              1.907%
cells, full load / quarter / idle           22.62 / 7.09 /      23.10 / 7.47 /
                                            1.98 mW             2.33 mW
ratios quarter / idle                       31.3% / 8.7%        32.3% / 10.1%
macros at full load, Liberty                56.51 mW            56.51 mW
==========================================  ==================  ==================

The top's own cells take 0.5 mW more at full load and 0.35 mW more idle
than on the snapshot of handoff-1, mostly in the clock (2.47 against
2.13 mW).
Power and drop rest on the SRAMs' typical-only views and are estimates.
The pictures of this run are below, the top's VSS map and the lane's VDD
map, with the worst point marked.

.. image:: handoff_2_ir_slice_VSS.png

.. image:: handoff_2_ir_lane_VDD.png

The other two pictures are handoff_2_ir_slice_VDD.png and
handoff_2_ir_lane_VSS.png.

7 Run handoff-4
===============

``make handoff`` and ``make handoff-doc HANDOFF_NAME=handoff-4`` ran again
after the whole sign-off runs signoff-lane-4 and signoff-slice-4 of commit
``827e6a7``, whose ECO took out 160 more hold buffers, and the own checks
own-4. The drops of both levels and their sums are those of handoff-2. Its
pictures of the lane equal those of handoff-2, and those of the top differ
from them in 125 pixels (VSS) and 16 pixels (VDD) of 800 x 383, so the
committed pictures stand. The top's own cells take 6.63 mW at full load
(6.65 mW in handoff-2), the slice 23.09 mW, and the ratios stay at 32.3%
and 10.1%. The port registers lie from -16.1 to +5.7 ps around the mean at
SS. The datasheet's tables were written again from this run.
