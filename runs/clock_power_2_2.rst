.. ============================================================================
.. clock_power_2_2.rst : clock power and spread of release 2.2 on a new lane tree
.. ============================================================================

==============================================================
Release 2.2: the lane's clock tree, power and the top's spread
==============================================================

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
wire (6,810), mean insertion 213.6 ps at SS and 134.0 ps at FF (217.5 /
136.9), and a register spread of 21.38 ps at SS and 21.57 ps at FF (17.16 /
20.12), within the 25 ps of section 13.7.

The setting stands in flow/fdeq_lane/setup.tcl (``clock_sink_buffer``).
The lane's tree is drawn with its clock nets in runs/lane_final_2_2.png.

.. image:: lane_final_2_2.png

4 The top on the new lane
=========================

The lane's new views moved its mean insertion 3.9 ps earlier at SS and 2.9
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

5 Figures against release 2.1
=============================

Run own-8 read clock-37's layouts with sign-off's extraction (the top's of
``signoff run signoff/fdeq_slice_1250.toml --only slack,clocks`` on them,
the lane's of lane-clock-10): ``make own-power own-clock own-hold``, and
``make power-breakdown`` on own-8's activity. The release run (runs
release-7, runs/release_2_2.rst) rebuilt these layouts exactly and gave the
remaining figures. Release 2.1's figures are those of signoff-3, own-6 and
clock-19; the first layout of release 2.2 is commit ``8011e2c`` (signoff-4,
own-7).

==============================================  ===========================  ===========================  ===========================
Figure                                          Release 2.1                  First layout of 2.2          Release 2.2
==============================================  ===========================  ===========================  ===========================
top spread of clk_core, SS / FF                 24.7 / 27.1 ps               17.30 / 25.00 ps             21.58 / 18.27 ps
lane spread of clk_core, SS / FF                18.2 / 21.1 ps               17.16 / 20.12 ps             21.38 / 21.57 ps
mean clk_core insertion at the top, SS / FF     352.9 / 238.2 ps             343.8 / 238.5 ps             340.0 / 237.6 ps
mean insertion in the lane, SS / FF             215.5 / 136.1 ps             217.5 / 136.9 ps             213.6 / 134.0 ps
lane pins at SS / FF                            136.4 to 145.6 /             134.5 to 144.2 /             134.9 to 144.5 /
                                                91.8 to 108.7 ps             90.3 to 105.4 ps             90.7 to 105.8 ps
top trunk nets on the spacing rule              none                         12 of 12, 880.1 um on the    12 of 12, 888.3 um on the
                                                                             rule, 2.0 um off it          rule, 1.8 um off it
top hold buffers                                3,824                        2,396                        2,461
  frequency-domain ports                        1,103                        943                          1,030
  control and test ports                        108                          81                           116
  between the trunk's branches                  1,048                        569                          500
  within one branch                             260                          258                          264
  to and from the lanes                         707                          127                          142
  clk_ctl to clk_core, shift only               598                          418                          409
lane clock buffers                              303                          315                          294
top clock buffers, wire and gates, full load    2.44 mW                      2.22 mW                      2.36 mW
lanes' clock trees at full load (four)          5.73 mW                      6.34 mW                      5.54 mW
slice standard cells, idle / one in four /      1.741 / 8.307 / 28.384 mW    1.683 / 8.328 / 28.622 mW    1.675 / 8.158 / 27.973 mW
full load (TT)
top cell area                                   3,875.3 um2                  3,765.3 um2                  3,784.9 um2
lane cell area                                  2,654.9 um2                  2,656.4 um2                  2,669.5 um2
top setup at SS / hold at FF, 800 ps            +23.6 / +12.4 ps             +24.1 / +10.9 ps             +20.9 / +8.9 ps
top setup at SS, 941 ps                         +72.7 ps                     +73.2 ps                     +70.1 ps
lane setup / hold, 800 ps                       +28.8 / +9.7 ps              +25.6 / +9.3 ps              +25.5 / +9.4 ps
lane setup, 941 ps                              +120.4 ps                    +100.3 ps                    +88.7 ps
flat timing, setup SS / hold FF                 +22.6 / +9.7 ps              +17.5 / +7.6 ps              +14.0 / +8.1 ps
SLVT share, lane / top                          24.0 / 24.0%                 24.0 / 24.9%                 24.0 / 24.4%
scan chains, lane / top                         675 x 4 / 1,144 x 3, 89      675, 675, 674, 675 /         675, 675, 674, 675 /
                                                                             1,146, 1,143, 1,143, 89      1,144, 1,145, 1,143, 89
lane memory writes after a one-cycle reset      at 16 and 21 positions a     none at any seed or          none at any seed or
in mid-retrain                                  seed                         position                     position
==============================================  ===========================  ===========================  ===========================

The lane's tree lost 21 clock buffers, and the four lanes' trees take 0.81
mW less at full load than in the first layout and 0.20 mW less than in
release 2.1. The top, placed again, takes 0.14 mW more in its clock than in
the first layout, of which the two sized leaf buffers and the four SLVT
gates are a part. The lane's insertion and spread in release 2.1's column come from
``make clock-trees`` on release 2.1's lane and its sign-off extraction
(run lane-clock-0), which gives 18.17 / 21.14 ps of spread.
The last five rows come from run release-7 (runs/release_2_2.rst). The
flat timing's setup at SS fell by 3.5 ps against the first layout and
stays above zero; the top's chains were stitched anew with its new
placement.

6 Not checked
=============

- Each setting of section 2 was tried on one placement of the lane; the
  cluster size that the builder forms for a named driver was measured, not
  derived, and may differ on another placement.
- The lane's spread grew from 17.16 / 20.12 ps to 21.38 / 21.57 ps; its
  cause was not traced.
- The late-leaf step sizes the cells of one register's own path; a late
  register that shares all its clock cells with others is left as it is,
  as the last round's line in the final stage's log states.
- The gate step reads slew at SS against a limit set from one gate's ratio
  of SS to TT slew (1.57); sign-off's TT check is the measure.
- Sign-off's clock_skew figure reads 30.5 ps; how it is measured was not
  read (runs/release_2_2.rst).
