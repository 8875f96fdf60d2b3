.. ============================================================================
.. clock_power_2_2.rst : clock power and spread of release 2.2 on a new lane tree
.. ============================================================================

=============================================================
Release 2.2: the lane's clock tree, power and the top's spread
=============================================================

The first layout of release 2.2 (commit ``8011e2c``, runs signoff-4 and
own-7) missed the power targets of the specification, section 13.7: 28.622
mW of standard cells at full load against release 2.1's 28.384 mW (and the
28.55 mW of section 13.5), and 8.328 mW with one slot in four against
8.307 mW. The power breakdown of own-7 put the cause in the lanes' clock
trees, 0.61 mW over release 2.1's for the four lanes, after the lanes were
laid out again for the reset change. This record finds which part of the
lane's tree costs the power, tries the tree builder's settings that act on
that part, and takes the one setting that was measured to remove it.

1 What the lane's tree spends
=============================

Run lane-clock-1 read release 2.2's lane (final netlist and the flow's
extraction) with the activity of own-7's full-load run, and summed the
power of every clock cell of lane 0 by its place in the tree (OpenSTA at
TT, ``report_power -instances``).

============================================  =======  ==============  ==============
Clock cells of lane 0, full load              Cells    Internal (uW)   Switching (uW)
============================================  =======  ==============  ==============
BUFx12f above the gates, free-running         47       350.5           441.5
BUFx12f behind a gate (leaf of its flops)     218      272.9           171.9
BUFx4 and BUFx8 above the gates               43       145.4           93.4
ICGx2 gates                                   223      160.9           58.1
============================================  =======  ==============  ==============

A buffer above the gates switches on every edge and takes 7.5 uW of
internal power at full load, six times a leaf behind a gate (1.25 uW),
which switches only while its gate is open. The tree is built as: the root
gate, four levels of BUFx12f, a leaf buffer for each cluster of gates, the
222 gates, and one BUFx12f behind each gate for its twelve or so flops. In
release 2.2's lane, 45 leaves above the gates drive 221 gate clock pins,
4.9 each, where a BUFx12f would drive many more within the slew aim of 37.5
ps that the builder reports. The number of free-running buffers above the
gates is what the power follows.

2 Attempts
==========

Each attempt rebuilt the lane's clock stage and the later stages on
release 2.2's placement with one change to ``clock_tree_synthesis``, and
was read at the final stage: clock buffers, free-running buffers above the
gates, gate pins for each leaf that drives gates, the builder's latency,
and the clock group of OpenSTA's power report at TT with every clock net
switching on each edge (lane alone, the flow's extraction). Runs
lane-clock-2 to lane-clock-9 ran side by side on four threads each; the
chosen setting was run again on the flow's eight threads (lane-clock-10)
and built the same layout.

=============  =======================================  ========  =========  =========  ============  ==========  ===============
Run            Setting                                  Clock     Above the  Gate pins  Latency at    Clock       Setup / hold,
                                                        buffers   gates      a leaf     SS (ps)       group (mW)  flow's (ps)
=============  =======================================  ========  =========  =========  ============  ==========  ===============
lane-clock-1   release 2.2 (builder's own pick)         311       80         4.9        217.2-227.0   1.774       +18.9 / +8.5
lane-clock-2   sink cluster driver SLVT BUFx4           290       53         10.0       211.7-226.5   1.583       +20.3 / +9.8
lane-clock-3   the same, buffer list BUFx4 and BUFx8    300       59         8.5        231.3-244.6   1.557       +26.3 / +10.0
lane-clock-4   sink cluster driver SLVT BUFx8           312       82         5.5        222.0-233.1   1.693       +24.9 / +10.1
lane-clock-5   slew aim 50 ps (load ratio 0.8)          317       89         5.1        225.1-237.7   1.736       +24.0 / +9.7
lane-clock-6   slew aim 50 ps and BUFx4 driver          310       82         5.4        216.0-228.5   1.745       +25.7 / +10.1
lane-clock-7   clusters of 12 sinks within 50 um        289       56         9.6        232.1-245.0   1.590       +25.1 / +10.0
lane-clock-8   clusters of 20 sinks within 60 um        296       67         7.6        211.6-225.0   1.633       +19.4 / +9.8
lane-clock-9   clusters within 40 um                    318       74         5.3        219.4-230.4   1.759       +25.7 / +8.8
=============  =======================================  ========  =========  =========  ============  ==========  ===============

The clock group follows the count of buffers above the gates in every run.
A slower slew aim (lane-clock-5, -6) did not make the leaves behind the
gates smaller, and left the gate clusters at five. Clusters set by count
and span (lane-clock-7) formed about ten gates to a leaf, but split the
trunk into more levels with BUFx4 and BUFx8 and came 15 ps later at SS,
which the top would have to take out of its own insertion (357.6 ps
limit, 343.8 ps in release 2.2). Naming the SLVT BUFx4 as the sink
clusters' driver (lane-clock-2) formed ten gates to a leaf with the
trunk as it was, 27 fewer free-running buffers, and a tree 4 ps earlier.
The builder sizes each leaf to its load afterwards, so the leaves are
still BUFx12f. Why the builder forms larger clusters for a weaker named
driver is not stated in its help; the effect was measured, not derived,
and it is deterministic for a placement (four and eight threads gave the
same tree). A buffer list of BUFx4 and BUFx8 added to it (lane-clock-3,
given after the flow's own list, and the builder still placed BUFx12f)
formed 8.5 gates to a leaf and a tree 14 to 18 ps later.

3 Power of the chosen tree
==========================

Runs lane-clock-1p and lane-clock-2p simulated the slice's final netlists
with release 2.2's top and each lane netlist on the three workloads
(``make own-power`` with the lane's netlist and the flow's extraction of
that lane; the top's extraction is signoff-4's), so that each lane is
measured with its own activity.

==================================  ==================  ==================
Standard cells at TT (mW)           lane-clock-1p       lane-clock-2p
                                    (release 2.2's)     (BUFx4 driver)
==================================  ==================  ==================
idle                                1.684               1.691
one slot in four                    8.383               8.217
full load                           28.840              28.159
==================================  ==================  ==================

The flow's extraction gives 0.22 mW more at full load than sign-off's on
release 2.2's lane (28.840 against own-7's 28.622), so these figures are
compared with each other only. Per lane at full load, the 31 free-running
BUFx12f above the gates took 221.3 uW of internal power against 350.5 uW
for the 47 of release 2.2.

Run lane-clock-10 (the setting on eight threads, as the flow runs it) gave
the same final DEF as lane-clock-2. On sign-off's extraction (``signoff run
signoff/fdeq_lane_1250.toml --only slack``) the lane has setup +25.5 ps
and hold +9.4 ps at 800 ps (release 2.2's first layout: +25.6 / +9.3), and
the clock tree report gives 294 clock buffers (315), 6,838 um of clock
wire (6,810), mean insertion 213.6 ps at SS and 134.0 ps at FF (217.3 /
136.1), and a register spread of 21.38 ps at SS and 21.57 ps at FF (17.16 /
20.12), within the 25 ps of section 13.7.

The setting stands in flow/fdeq_lane/setup.tcl (``clock_sink_buffer``).
The lane's tree is drawn with its clock nets in runs/lane_final_2_2.png.

.. image:: lane_final_2_2.png

4 The top on the new lane
=========================

The lane's new views moved its mean insertion 3.7 ps earlier at SS and 2.1
ps at FF, so the top was placed and built again from its floorplan (run
clock-34, ``make final`` on commit ``4d70296``). Its flow trimmed the
branches to 18.7 ps at SS and 21.9 ps at FF on the flow's extraction, but
sign-off's extraction (``signoff run signoff/fdeq_slice_1250.toml --only
slack,clocks``, with ``make own-clock`` on it) read otherwise:

::

    clock_targets: FAIL fdeq_slice mean insertion 340.0 ps at SS and 237.6 ps at FF, skew 21.49 ps at SS and 26.68 ps at FF (limit 25.0), insertion limit 357.6 ps
    fail slew/func/TT: 60.772 ps (at most 60), u_ctl_front.core_wdata[28]$_DFFE_PP_/CLK; 4 of 3521 pins over

Two causes, each one cell or one net:

- The latest register at FF is one alone: u_merge.fdo_valid at 255.5 ps,
  8.5 ps after the next (u_retrain_bus at 247.0 ps); at SS it is 349.9 ps,
  within the merge's own 350.0 ps. It stands beside the fdo_valid port in
  the north-west corner, 150 um from the rest of the merge, and its clock
  runs from the merge's gate through seven buffers and 92, 108 and 46 um
  nets on M6 and M7. The flow's extraction reads these wires about 6 ps
  faster than sign-off's (249.4 ps at FF), both with the same total
  resistance and capacitance but sign-off's in fewer, longer segments.
  Wire delay does not fall from SS to FF, so a leaf aligned at SS comes
  last at FF. Release 2.2's first layout had the same register last at FF
  at 254.6 ps, which left its spread at 25.00 ps.
- Synthesis's RVT ICGx2 gates on clk_ctl drive their eleven registers
  directly. One of them, clockgate$_293, gave 95.7 ps of slew at SS on the
  flow's extraction and 60.8 ps at TT by sign-off's; release 2.2's first
  layout was at 57.6 ps.

Run clock-35 let the final stage size the buffers that clock the latest
register at FF and nothing else, one at a time, as long as the larger of
the two spreads falls, with BUFx8, BUFx12f and BUFx16f in SLVT. It made
the two BUFx8 of fdo_valid's own path BUFx12f: the flow's FF spread fell to
15.3 ps, and sign-off's to 18.21 ps (21.49 ps at SS). Run clock-36 made
every synthesized clock gate whose registers see more than 80 ps of slew at
SS its SLVT twin in the final stage (clockgate$_293, _295, _296, _297):
sign-off's clocks check passed (worst slew 43.6 ps at TT), but hold fell
from +9.9 to +6.3 ps, because the gates changed after the ECO's hold repair
and port budgets. Run clock-37 moved that step into the ECO stage, after
the branch trim and before the port budgets are read again and hold is
repaired: the flow then read hold +12.1 ps and setup +12.9 ps at the final
stage.
