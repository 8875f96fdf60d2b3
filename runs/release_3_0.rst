.. ============================================================================
.. release_3_0.rst : layout, closure and release of release 3.0
.. ============================================================================

==========================================
Release 3.0: the slice in the chip's slot
==========================================

Release 3.0 lays out release 2.2's RTL and lane in the chip's slot of
310 x 194 um, on the outline and grid chosen in runs/outline_3_0.rst
(candidate A2). The lane is release 2.2's layout, rebuilt unchanged from
the same inputs; only the top was laid out again.

1 First layout
==============

Run slice-1 built the top on commit ``0299bbd`` (floorplan to clock tree on
four threads in the candidate run outline-2, routing to fill on eight; a
later rebuild on eight threads from the floorplan gave the same stages).
Global routing ended 29 tracks over the derated capacity with no edge
short of tracks, and detailed routing with no violation. Sign-off on its
extraction, with slack, clocks and electrical rules only, passed at 800 ps
with setup +19.5 ps and hold +11.2 ps.

The own checks on that layout (run own-9, sign-off's extraction of
slice-1) passed every target but one::

  clock_targets: FAIL fdeq_slice mean insertion 330.8 ps at SS and 225.6 ps at FF, skew 22.12 ps at SS and 28.67 ps at FF (limit 25.0), insertion limit 357.6 ps

Twelve fdo_data registers in the west strip came at 244.9 ps at FF, where
the earliest (u_bist, u_trn_store) came at 216.3 ps. Their gate,
clockgate$_2, stood in the band at (46.8, 44.8) um below lane 0, placed
beside its enable's driver, and its root buffer drove 158 um of wire to a
leaf buffer beside the registers at (5.9, 161.7) um. That wire took
32.6 ps at FF on sign-off's extraction, against 26.0 ps on the flow's,
and it hardly speeds up from SS to FF, so the branch aligned at SS came
last at FF. Release 2.2's top had the same form with fdo_valid alone.

2 Spread at FF
==============

Four fixes were tried, each on the whole top, and judged by sign-off's
extraction (slack, clocks and electrical rules) and the own clock report.

=========  ==========================================================  ===============  ================
Run        Change                                                      Spread SS / FF   Flow's spread
=========  ==========================================================  ===============  ================
slice-1    none                                                        22.12 / 28.67    23.0 / 22.3
slice-2    the final stage sizes the leaf cells of every register      23.06 / 29.21    23.0 / 21.4
           within 3 ps of the latest at FF (the root buffer became
           a BUFx8)
slice-3    slice-2, and a repeater halfway along each gate wire over   29.70 / 29.76    27.2 / 27.0
           100 um in the ECO stage (five gates)
clock-38   the trims count the FF spread with a margin of 6 ps         24.06 / 31.57    24.6 / 22.8
slice-4    placement puts each gate that clocks port registers alone   21.86 / 23.04    20.1 / 22.7
           beside them (17 gates)
=========  ==========================================================  ===============  ================

Slice-2 and slice-3 worked on the flow's timing of the long wire, which
reads it short, and the repeaters added their own delay at SS. Clock-38
let the trims trade the SS spread for the FF one, and the moves they have
did not change the FF spread. Slice-4 removes the long leaf wire: the
gates stand beside their registers, and the wire lies before them in the
merge branch, which the tree builder buffers. The placed setup slack rose
from +21.2 to +26.4 ps, and sign-off read setup +21.3 ps and hold +10.8 ps
at 800 ps. Slice-2, slice-3 and clock-38 were taken back; slice-4 is
commit ``ae4dd27``.

3 Release run
=============

Release 3.0 is commit ``7ee46c9``. A fresh clone of it beside the working
tree, where the locked files lie beside it, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release`` on eight threads (run release-8).
It rebuilt both levels from synthesis and gave SIGNOFF PASS with the
release bars, the lock check and the record check in all four
configurations, and every own check passed at 1.25 GHz. The final DEFs of
both levels have the MD5 sums of the working tree's slice-4 and of release
2.2's lane::

  SIGNOFF PASS fdeq_lane_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fdeq_slice_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS fdeq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fdeq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own-checks: scan, slvt, gating, power, sram-idle, flat-timing, floorplan, xprop, clock, hold, compare: PASS

The whole run took 55 minutes 5 seconds and ended with exit status 0. Its
own checks gave the figures of own-10.

A second fresh clone ran ``.ci/run`` with an empty home folder and an
environment cleared but for PATH, FLOW_HOME and PDK_ROOT, on four pinned
CPUs beside release-8 (run ci-10). Every step passed, and the run ended
after 679 seconds with exit status 0, within CI's 20 minutes. The release
clone then ran ``make handoff`` with PYTHON_EXE set (run handoff-8).
It packed release 3.0 at both grades in 9 minutes 38 seconds, 67 files in
its MANIFEST at commit ``7ee46c9``. The summed IR of the worst lane and
rail is 1.616% on VDD at lane 0 (2.020% at 1.25 times the load), and at
1.0625 GHz the slice's standard cells take 23.77 mW at full load.

Sign-off's IR of the top read 1.11% on VDD and 1.08% on VSS; the
estimate on the same layout (ir-12) read 1.115% and 1.094%, so the wider
straps left its 1.6 um source squares within 0.02 points.

4 Before and after
==================

The table below gives release 3.0's figures (release-8, own-10 on the same
layouts, handoff-8) beside release 2.2's (release-7, own-8, handoff-7). The
lane's figures are release 2.2's, since its layout is the same.

==============================================  ==========================  ==========================
Figure                                          Release 2.2                 Release 3.0
==============================================  ==========================  ==========================
top die                                         335 x 205 um, 68,675 um2    310 x 194 um, 60,140 um2
lane die, utilization                           70 x 145 um, 54.9% placed   the same
channels, band from die edge to lanes           11.94 um, 58.65 um          4.30 um, 47.65 um
bumps                                           28 centred, M9/M8 1.6 um    24 from (45, 30) um, M9 3.0
                                                                            um, M8 2.0 um
global route, tracks over derated capacity      18 (0 edges short)          30 (0 edges short)
top setup / hold at 800 ps                      +20.9 / +8.9 ps             +21.3 / +10.8 ps
top setup / hold at 941 ps                      +70.1 / +8.9 ps             +70.3 / +10.8 ps
lane setup / hold at 800 ps, 941 ps             +25.5 / +9.4, +88.7 ps      the same
flat timing, setup SS / hold FF                 +14.0 / +8.1 ps             +13.8 / +9.3 ps
IR of the top, VDD / VSS                        1.215 / 1.572%              1.112 / 1.078%
IR of the lane, VDD / VSS                       0.504 / 0.239%              the same
IR summed, worst rail (at 1.25 x)               1.810% VSS (2.263%)         1.616% VDD (2.020%)
register spread of clk_core SS / FF, top        21.58 / 18.27 ps            21.86 / 23.04 ps
register spread SS / FF, lane                   21.38 / 21.57 ps            the same
mean clk_core insertion SS / FF, top            340.0 / 237.6 ps            334.3 / 228.0 ps
sign-off's clock_skew of the top                30.5 ps                     25.8 ps
top trunk on the spacing rule                   12 of 12, 888.3 um on,      12 of 12, 838.6 um on,
                                                1.8 um off                  2.2 um off
top hold buffers                                2,461                       2,666
slice standard cells, idle / quarter / full     1.675 / 8.158 / 27.973 mW   1.684 / 8.146 / 27.896 mW
top power at full load (sign-off, with lanes)   94.62 mW                    94.48 mW
top cells after synthesis / final               18,887 / 25,955             18,887 / 25,544
SLVT share, lane / top                          24.0 / 24.4%                24.0 / 24.8%
scan chains, lane / top                         675, 675, 674, 675 /        the same /
                                                1,144, 1,145, 1,143, 89     1,144, 1,144, 1,144, 89
==============================================  ==========================  ==========================

The picture below shows the top of release 3.0 (lanes blue, the band
along the south edge), and the next its clock wires by part: trunk in
red, branches and chains in orange, leaves in blue, group gates in green.

.. image:: slice_final_3_0.png

.. image:: slice_clock_3_0.png

The hand-off's IR pictures of the top are below, VDD then VSS.

.. image:: handoff_3_ir_slice_VDD.png

.. image:: handoff_3_ir_slice_VSS.png

5 Not checked and open
======================

The top's hold buffers grew by 205 to 2,666, within the 2,837 allowed:
646 between trunk branches (500 before) and 369 within one branch (264
before); the cause was not traced. Candidate B's top was not taken past
global route. Figures that cross an SRAM rest on its typical-only views
and are estimates.
