.. ============================================================================
.. clock_power_2_0.rst : release 2.0's power by unit and its clock trees
.. ============================================================================

===========================================
Release 2.0: power by unit and clock trees
===========================================

Run clock-0 measured release 2.0 as built, before any change for release
2.1. It read the final netlists and databases of the release clone of
``a2c9967`` (run release-4, which rebuilt the layouts of signoff-2 exactly),
the sign-off extraction of both levels at TT, SS and FF, and the activity of
the three workloads of own-5 at 1.25 GHz. ``make power-breakdown`` and
``make clock-trees`` made the tables below, with the rules that the scripts
print in their headers: a logic cell belongs to the unit of the nearest
flip-flops that its output reaches, a clock gate to the unit of its
flip-flops, and clock buffers to the level's clock tree. The kinds add up to
the timer's standard-cell total within 0.01% in each workload. SRAM power is
left out, as in the specification's power targets.

1 Power by level and unit
=========================

The table below gives standard-cell power in mW at TT, the lanes summed
over all four.

===========================  =========  ===========  =====
Unit                         Full load  One in four  Idle
===========================  =========  ===========  =====
lane ingress                 0.707      0.180        0.002
lane multipliers             9.338      2.417        0.202
lane accumulators            1.154      0.297        0.015
lane estimate update         0.397      0.123        0.043
lane coefficient path        0.564      0.143        0.001
lane delay line              0.909      0.239        0.003
lane egress                  1.717      0.438        0.008
lane BIST collar             0.130      0.033        0.000
lane root and boundary       0.012      0.007        0.006
lane clock tree              5.733      1.666        0.312
**four lanes**               20.661     5.543        0.594
top port registers           1.173      0.519        0.300
top distribution             0.887      0.250        0.036
top merge                    0.722      0.192        0.014
top inversion                2.312      0.668        0.156
top retrain bus              0.223      0.073        0.023
top sequencer                0.125      0.083        0.069
top control                  0.042      0.033        0.029
top BIST                     0.052      0.052        0.051
top training store           0.080      0.058        0.050
top clock tree               2.272      1.825        1.676
**top**                      7.888      3.753        2.404
**slice**                    28.549     9.296        2.998
===========================  =========  ===========  =====

2 Power by kind
===============

The table below splits the slice's standard-cell power by kind, in mW.
Register clock pins are the part of the flip-flops' internal power that the
clock pin causes, found by a second pass with every other flip-flop pin
held still.

==========================  =========  ===========  =====
Kind                        Full load  One in four  Idle
==========================  =========  ===========  =====
clock buffers and wire      7.910      3.383        1.874
clock gates                 1.170      0.411        0.153
register clock pins         4.290      1.439        0.469
other switching             14.852     3.711        0.000
leakage                     0.326      0.352        0.502
==========================  =========  ===========  =====

In the idle workload the top's clock buffers, wire and gates take 1.80 mW
and the four lanes' 0.23 mW. The lanes' root gates stop everything below
them, so an idle lane costs its clock pin's branch and leakage alone.

3 The top's idle clock
======================

The table below splits the top's idle clock power (buffers, wire and gates)
by what each buffer drives. A buffer that drives both gated and ungated
flip-flops is shared by its count of sink pins.

==============================================  =====  =====
Part                                            Cells  mW
==============================================  =====  =====
trunk to the lane pins                          8      0.126
branches to ungated flip-flops                  45     0.328
branches to gated flip-flops, with the gates    622    0.698
mixed branches                                  37     0.648
ungated, with its share of mixed                       0.673
gated, with its share of mixed                         1.001
==============================================  =====  =====

The 281 ungated flip-flops' clock pins take another 0.429 mW, and the 3,240
gated ones 0.033 mW. The gated branches run on every cycle down to the 301
leaf gates, whose enables are low in idle, so about 1.0 mW of the top's
1.80 mW drives gates that pass nothing. The ungated flip-flops are mostly the
ingress port registers (172), which load on every cycle since release 2.0
(finding G-30).

4 Clock trees as built
======================

The table below describes both levels' clk_core trees from the final
databases, with arrivals at the sign-off extraction, midway between early
and late.

=================================  ======================  ==============================
Item                               fdeq_lane               fdeq_slice
=================================  ======================  ==============================
depth to a register (cells)        8 to 11, mean 8.0       12 for every register
depth to a lane pin                                        4
buffers                            253 BUFx12f, 9 BUFx8,   319 BUFx12f, 60 BUFx8 (SLVT),
                                   41 BUFx4 (SLVT)         2 BUFx5 (RVT)
clock gates                        222 ICGx2 (root gate    294 ICGx2 (4 from the RTL,
                                   and 221 leaf gates)     290 from synthesis)
clock wire                         6,986 um (M2 748, M3    10,276 um (M2 940, M3 2,278,
                                   2,029, M4 1,775, M5     M4 1,574, M5 1,847, M6 2,822,
                                   1,714, M6 721)          M7 816)
register arrival at SS             215.5 ps, 207.0 to      357.6 ps, 349.5 to 367.0
                                   225.2 (spread 18.2)     (spread 17.5)
register arrival at FF             136.1 ps, spread 21.1   233.2 ps, spread 13.8
flip-flops behind a gate           2,699 of 2,700          3,162 of 3,432 on clk_core
=================================  ======================  ==============================

The top's tree reaches the lane pins after four cells, at 133.6, 136.6,
145.8 and 146.1 ps at SS (94.0 to 106.4 ps at FF), and its registers after
twelve. Every register group lies within 10 ps of the mean: port registers
352.8 ps, distribution 356.6, merge 357.1, inversion 359.5, retrain bus
361.2, sequencer 358.0, control 356.1, BIST 355.6 and training store 356.7.

Every top gate sits at the last level, between 282 and 339 ps at SS, with 3
to 12 flip-flops behind it, and takes its enable from the logic of its own
register group (registers 114, AO21 67, OA211 34, OR and NAND cells the
rest). The RTL's gates are the merge's first stage (202 flip-flops, enable
from lane 0's out_valid), the retrain bus's estimate register (132), and the
training store's read and write gates (four macros each). The flip-flops
behind no gate are the ingress port registers (172), and 98 others spread
over the training store (21), sequencer (19), inversion (12), control (12),
retrain bus (11), distribution (10), BIST (7), merge (4) and the reset
synchronizer (2).

5 Cause
=======

Nothing above the top's leaf gates ever stops. Half of the top's idle clock
power drives 301 leaf gates whose registers are idle, and the inversion,
sequencer and merge groups account for most of those gates. The lane's tree
costs 0.23 mW in idle because its root gate stops it, so the lane's tree
shows no cause for a change. Release 2.1 therefore puts gates at the roots
of the top's register groups and leaves the lanes as they are
(specification, section 13).
