.. ============================================================================
.. spares_3_1.rst : spare cells of release 3.1 and their cost
.. ============================================================================

===============================
Release 3.1: spare cells, runs
===============================

Release 3.1 adds spare cells to both levels of release 3.0 (specification,
section 15). The plan was written and reviewed before the flow changed
(rows SP-1 to SP-9 of doc/design_review.rst), and the reach was derived
from the kit's tables (run reach-1, ``scripts/spare_reach.py``) and the
slack of release 3.0's registers (run slack-1, ``make endpoint-slack``).
The runs below were made in the working tree on commits ``2a25270`` and
after, each level rebuilt from its placement, with sign-off's slack,
clocks and electrical checks (``--only``) and the own checks on each
layout. The layout of spare-4 is the one that landed; the release run
rebuilt it from a clean clone.

1 Runs
======

Each run changed what its row names and kept the rest. Timing is
sign-off's at 800 ps, spread and power the own checks' on sign-off's
extraction.

========  ====================================  ==============  ==============  ==============  ========================
Run       Change                                Lane setup /    Top setup /     Top spread SS   Cells full / quarter /
                                                hold            hold            / FF            idle
========  ====================================  ==============  ==============  ==============  ========================
3.0       release-8, no spares                  +25.5 / +9.4    +21.3 / +10.8   21.86 / 23.04   27.896 / 8.146 / 1.684
spare-1   25 um reach, spare flip-flops as      +29.8 / +3.2    +16.4 / +10.6   not run         not run
          tree sinks of their nearest gate
spare-2   the lane's ECO reads its constraints  +29.7 / +10.5   +21.4 / +9.6    26.30 / 27.04   28.460 / 8.253 / 1.635
          after the parasitics
spare-3   20 um reach, XOR2x1, flip-flops on    +25.9 / +9.5    +10.4 / +9.3    not run         28.034 / 8.221 / 1.736
          quiet leaves, off the tree builder
spare-4   SLVT hold buffers on every fdi path   +25.9 / +9.5    +20.9 / +9.3    17.94 / 29.55   28.040 / 8.222 / 1.737
spare-5   trims and repairs of the top on an    +25.9 / +9.5    +12.0 / -2.0    not run         not run
          extraction equal to sign-off's
spare-6   trims alone on that extraction        +25.9 / +9.5    +20.8 / -3.0    23.08 / 25.26   not run
spare-7   spare-6 and a hold repair after the   +25.9 / +9.5    +11.9 / -5.2    23.13 / 25.94   not run
          last trim
========  ====================================  ==============  ==============  ==============  ========================

2 Causes and fixes
==================

**Spare flip-flops as sinks (spare-1, spare-2).** Each spare flip-flop was
clocked from the nearest gate of any unit before the tree was built. The lane's
tree builder then formed its sink clusters anew and took 324 clock buffers
against 290, the top's register spread read 26.30 / 27.04 ps, and the
slice's standard cells at full load read 28.460 mW, over release 2.1's
28.384 mW, with 0.544 mW more in the clock. Spare flip-flops now leave
their gates' nets while the tree builder runs and then join the leaf of
their gate whose driver stands nearest, and only leaf gates of units that
are open on under 5% of cycles at full load clock them (finding SP-10).
The lane came back to 291 clock buffers and the top to 611 (612 in 3.0),
and at full load the spare flip-flops are clocked on 1.65% (lane) and
2.34% (top) of cycles on average, at most 5.00%.

**The lane's port hold (spare-1).** Sign-off read the hold of scan_in[1]
at +3.2 ps where the flow read +10.0 ps: the lane's ECO read its
constraints before the routed parasitics, so its port budgets counted from
a register chosen on unrouted arrivals, 7.2 ps after sign-off's at FF. The
ECO reads them again once the parasitics are in (finding SP-11), and
sign-off then read +10.5 ps. An input hold lead of 10 ps was tried first
in the same stage and taken back, since it gave 287 hold buffers a lane.

**The fdi setup (spare-3).** With the new placement, sign-off read
fdi_valid to u_dist.port_valid at +10.4 ps. Two RVT hold buffers behind the
AND2 of that path took 72 ps at SS for a path with 20 ps of hold at FF,
and the ECO's SLVT rebuild only reached the chain before the first gate.
The rebuild now takes off every hold buffer between an fdi port and its
register, 615 of them in spare-4, and repairs hold with SLVT buffers. The
top's worst setup is then the inversion's multiplier at +20.9 ps.

**The top's FF spread (spare-4, open).** The merge branch, whose leaves
climb from the band to the west strip, arrives 8.9 ps after the mean at
FF on sign-off's extraction (mean 244.0 against 235.1 ps), and the earliest
registers (u_ctl_core) 12.3 ps before it. The flow's trims balanced the
top at 20.0 / 23.9 ps on the layout tool's extraction. The own clock
script read 20.16 / 23.63 ps on the flow's SPEF and 17.94 / 29.55 ps on
sign-off's, and an OpenROAD extraction with the platform's rules and via
values gave sign-off's figures exactly, with 9% less wire capacitance and
1.4% more resistance than the flow's. Three attempts used that extraction
in the top's ECO and last trim (spare-5 to spare-7). On it the trims
reached 22.6 / 24.8 ps, and sign-off read 23.08 / 25.26 ps, but each
attempt broke hold at sign-off (-2.0, -3.0 and -5.2 ps on merge and fdi
paths), because the branches then moved against the hold repair that the
flow's own extraction had set. They were taken back, and the spread at FF
is listed in signoff/pending. The lane's spread fell to 15.92 / 14.56 ps.
A fourth attempt after the release (spare-8) read that extraction in the
top's ECO and final stages for trims and repairs alike, with TT in their
sessions and the final stage's constraints read again after its
parasitics, so that the port budgets count from sign-off's register. Its
trims reached 26.0 ps at FF, and sign-off read 23.00 / 25.78 ps with hold
at -2.8 ps on fdi_valid, so it was not taken either.

A via resistance for the flow's own extraction was also tried (the
technology LEF gives the cut layers none); the layout tool's extraction
did not change by it, so it was taken back.

3 Cost against release 3.0
==========================

The table compares release 3.0's release run with spare-4, whose layout
the release run rebuilt (own checks own-11). The release run's figures are
in runs/release_3_1.rst.

==========================================  ==========================  ==========================
Figure                                      Release 3.0                 Release 3.1 (spare-4)
==========================================  ==========================  ==========================
lane cells, final (without spares)          17,659                      18,135 (17,847)
lane standard-cell area (without spares)    2,669.5 um2                 2,712.3 um2 (2,679.8 um2)
lane utilization, placed / final            54.9% / 56.3%               55.3% / 56.8%
top cells, final (without spares)           25,544                      26,096 (25,565)
top standard-cell area (without spares)     3,743.4 um2                 3,810.8 um2 (3,751.0 um2)
spare clusters, cells, area                 none                        lane 18, 288, 32.5 um2;
                                                                        top 33, 531, 59.8 um2
spare flip-flops                            none                        lane 18, top 36
farthest register from a cluster            none                        lane 18.6 um, top 18.6 um
scan chains                                 lane 675, 675, 674, 675;    lane 681, 677, 680, 679;
                                            top 1,144 x 3, 89           top 1,158, 1,156, 1,154, 89
lane setup / hold at 800 ps                 +25.5 / +9.4 ps             +25.9 / +9.5 ps
top setup / hold at 800 ps                  +21.3 / +10.8 ps            +20.9 / +9.3 ps
setup at 941 ps, lane / top                 +88.7 / +70.3 ps            +87.8 / +71.5 ps
flat timing at 800 ps, setup / hold         +13.8 / +9.3 ps (FF)        +18.4 / +7.7 ps (SS), +9.3 (FF)
top hold buffers                            2,666                       2,613
register spread, lane SS / FF               21.38 / 21.57 ps            15.92 / 14.56 ps
register spread, top SS / FF                21.86 / 23.04 ps            17.94 / 29.55 ps
mean insertion, top SS / FF                 334.3 / 228.0 ps            341.6 / 235.1 ps
mean insertion, lane SS / FF                213.6 / 134.0 ps            222.0 / 139.4 ps
slice standard cells, idle / quarter /      1.684 / 8.146 / 27.896 mW   1.737 / 8.222 / 28.040 mW
full load (TT)
SLVT share, lane / top                      24.0 / 24.8%                24.0 / 25.2%
gated flip-flops, lane / top                100% / 94.3%                100% / 94.4%
static IR at full load, lane VDD            0.504%                      0.503% (release-9)
static IR at full load, top VDD / VSS       1.112% / 1.078%             1.114% / 1.080% (release-9)
IR of both levels summed, 1.25 x load       2.020%                      2.021% (handoff-9)
global route of the top, last pass          30 tracks over, 0 short     15 tracks over, 0 short
top trunk nets on the rule                  12 of 12, 838.6 / 2.2 um    12 of 12, 815.2 / 2.3 um
==========================================  ==========================  ==========================

The idle figure rose by 0.053 mW. The top's idle clock went from 0.650 to
0.731 mW, almost all on the free branch to the port registers (0.382 to
0.470 mW, 59 to 63 cells), which the new placement rebuilt, while the
lanes' idle clock fell by 0.037 mW (power breakdown of spare-4 and of
release-8's netlists). It stays 0.004 mW under release 2.1's 1.741 mW.
The spares' own leakage is about 0.17 uW.

4 Pictures
==========

The top with its clusters: red squares mark each cluster's centre and
cells, orange diamonds its 20 um reach, blue dots the registers, grey the
lanes and macros. The west strip carries gate clusters between the port
registers.

.. image:: spares_3_1_slice.png

The lane, at the same scale per um:

.. image:: spares_3_1_lane.png

The top's final layout:

.. image:: slice_final_3_1.png

5 Not run or not checked
========================

- The frozen settings of section 15.5 have not been run on a change, and
  no spare has been reconnected.
- The IR of the spares rests on the release run's sign-off of the whole
  slice; it was not estimated alone.
- The spare check reads the final DEF; the placement stage's own checks
  see the spares only for their supplies and clocks.
- CI's global placement comes before the spares, so CI does not see them.
