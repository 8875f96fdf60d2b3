.. ============================================================================
.. clock_2_1.rst : group gates and the top's clock distribution
.. ============================================================================

==============================================
Release 2.1: group gates and clock distribution
==============================================

Release 2.1 adds a clock gate at the root of each register group of the
band (specification, section 13.2) and lays the top's clock distribution
down from the floorplan (section 13.3). The lane is unchanged. Runs clock-1
to clock-16 built the top from the same synthesized and placed netlist of
commit ``b5c7302``, on the lane of release 2.0. Timing and arrivals marked
"flow" are the layout tool's estimates on placement or its own extraction;
the others come from the sign-off extraction.

1 Group gates on the stock tree
===============================

Run clock-1 kept release 2.0's clock script. The nine group gates alone met
every power target on the own checks' simulations of the final netlists,
with the flow's extraction of the top (estimates): idle 1.850 mW, one slot
in four 8.328 mW, full load 28.131 mW. The tree builder put the group gates
in line with everything else, so the top's registers came a level later:
396.2 ps at SS and 257.9 ps at FF (flow), against release 2.0's 357.6 ps.
Setup after the final stage was +9.7 ps (flow). The stock tree therefore
missed the insertion target, and it still ran from the clock pin to every
gate in one balanced tree.

2 Trunk trials
==============

The table below lists the trials of the designed trunk. Each was judged at
the clock stage, and the decisive ones after routing.

=========  ==============================================  ==============================  =============================================
Run        Change                                          Result                          Cause and next step
=========  ==============================================  ==============================  =============================================
clock-2    trunk that splits twice to equal lane pins,     lane pins 167.5 ps; registers   one tree call builds each net alone, so the
           one tree call on every gated net                280 to 413 ps; setup -239 ps    leaf gates were not balanced; the register
                                                                                           files hung unbuffered on one 250 um net
clock-3    leaves built deepest gate first, chains sized   spread 24.6 ps, mean 363.2 ps   the chain step was 14 ps, not 12; the lane
           over three rounds, register files buffered      (flow)                          insertion came from the lane's tree stage
clock-4    lane insertion from the lane's views; trunk     setup +19.0, hold +11.7 (flow); the router cannot keep wide wires in
           rule of twice width and spacing                 trunk nets open at sign-off     ASAP7 (DRT-9973)
clock-5    rule of twice the spacing; no gate on the root  trunk nets still open; lane     (opens traced in clock-15 to the net names);
                                                           pins 180 ps, mean 386.8 (flow)  each trunk stage takes 40 ps
clock-6    default rule; M6 and M7 for the trunk; a        lane pins 164 ps                the lane pins share their node with six
           spine buffer                                                                    gates
clock-7    lane drivers on a trunk to the east node,       lanes 2 and 3 at 191 to 194 ps  the west node drove the east node, two lane
           gates on its nodes                                                              drivers and six gates
clock-8    gates on two feeders off the root               lane pins 208 ps                the feeders loaded the root with 500 um
clock-9    a second buffer beside the root feeds the       lane pins 160.6 ps, mean 367.1  four stages to every lane pin
           feeders and the free branch                     ps (flow)
clock-10   west node drives lanes 0 and 1, east node       lanes overshoot to 193 ps       the nominal step; the west node sped up
           lanes 2 and 3; nearer lanes chained                                             once the chains took the pins' place
clock-11   lane chains sized by the delay they showed      the same                        the latest lane was read before the west
                                                                                           node's load fell
clock-12   lanes 0 and 1 start with one delay buffer       lane pins 139 to 149 ps, mean   the branches' leaves spread 20 ps
                                                           349.1 ps, spread 24.2 (flow)
clock-13   leaves bound to 12 ps of skew                   training-store branch 13 ps     its gate could not come earlier on its
                                                           late with no chain              feeder
clock-14   a late gate without a chain moves ahead of      spread 21.7 ps, setup +13.9,    seven trunk nets open at sign-off
           its feeder                                      hold +12.5 (flow)
clock-15   new nets named after their driver with a        parasitics pass; mean 350.7,    routing moves branch means by up to 8 ps
           suffix                                          spread 28.2 ps at SS
clock-16   ECO stage trims each branch on the routed       mean 352.9 ps, spread 24.7 ps   final layout of the release
           wires by slower twins of its chain buffers      at SS, 27.1 ps at FF
=========  ==============================================  ==============================  =============================================

The trunk cannot come much earlier than release 2.0's tree to the far lane
(finding CK-3): every stage of a BUFx24 or BUFx16f took about 40 ps with
80 to 130 um of wire, and lane 3's pin lies 346 um from the clock pin. The
final trunk reaches the lane pins in three stages at 136.4 to 145.6 ps at
SS, against release 2.0's 133.6 to 146.1 ps, and balances the nearer lanes
with two and three delay buffers.

A trial of a rule of twice the spacing on the trunk was read as open at
sign-off in runs clock-4 and clock-5. Run clock-15 found the cause in the
nets' names, which equalled their drivers'. Run clock-18 then put the rule
of twice the spacing on M6 and M7 back onto the final script, in a copy of
the tree on three threads: the router kept it but for 30 um near pins
(``DRT-9922``), sign-off's parasitics, slack and clocks checks passed with
setup +18.0 ps and hold +12.5 ps, and the registers spread by 22.1 ps at SS
and 22.9 ps at FF around 349.1 ps. There was no time to rebuild it on the
flow's eight threads and sign it off before the release, so release 2.1
keeps the default rule (open item).

3 Run clock-16
==============

Sign-off's parasitics, slack and clocks checks of the top at 1.25 GHz
passed on run clock-16 (commit ``10303a4``):

::

    PASS  parasitics   3 of 3 items passed, 119 s
    PASS  slack        54 of 54 items passed, 120 s
    PASS  clocks       24 of 24 items passed, 235 s
    figures: period_ns=0.8 setup_slack_ns=0.023647 hold_slack_ns=0.012439

The layout of run clock-16 is drawn in runs/slice_final_2_1.png, and its
clock nets alone, over the lanes and register files, in
runs/slice_clock_2_1.png (``make picture LEVEL=fdeq_slice STAGE=final
PICTURE_CLOCK=1``): the trunk runs up the west strip and along the band
under the lanes, and the gated branches fill the band.

.. image:: slice_clock_2_1.png

The clock tree report on the same extraction gives the figures below,
against release 2.0's (run clock-0).

=======================================  ==============  ==============
Figure (top, clk_core)                   Release 2.0     Run clock-16
=======================================  ==============  ==============
depth to a register (cells)              12              up to 14
clock wire                               10,276 um       14,005 um
lane pins at SS                          133.6 to 146.1  136.4 to 145.6
lane pins at FF                          94.0 to 106.4   91.8 to 108.7
mean register arrival at SS              357.6 ps        352.9 ps
mean register arrival at FF              233.2 ps        238.2 ps
register spread at SS                    17.5 ps         24.7 ps
register spread at FF                    13.8 ps         27.1 ps
clock gates                              294             303
=======================================  ==============  ==============

Sign-off's clock_skew_ns figure is the larger spread of the two corners,
27.2 ps, where release 2.0's was its SS spread. The target of 25 ps is set
at SS.

The ECO stage's trim lines show the branches brought to the latest one:

::

    eco: u_ctl_core.u_group_gate.u_icg from 368.8 to 380.9 ps against 379.5 ps, 3 chain buffers slower
    eco: u_seq.u_group_gate.u_icg from 366.5 to 380.4 ps against 379.5 ps, 3 chain buffers slower
    eco: u_trn_store.u_group_gate.u_icg at 365.3 ps, 14.2 ps early, a chain buffer added

Every group gate's enable met setup at SS on the same extraction, with 30.7
to 96.4 ps of slack, and each one's slowest term is the synchronized core
reset (specification, section 13.4, gives the table). The gates lead their
registers by 189 to 234 ps, under the clock stage's limit of 260 ps.

The trim reads each branch's late arrival, while the spread counts the
midpoint of early and late, so the training store's branch still lies
4 ps under the others (348.8 ps) and the free branch 7 ps over (363.6 ps).

4 Verification
==============

The locked testbench's runs passed on the RTL with the group gates
(sign-off's bench check, 52 s, before any layout). ``make compare`` ran
release 2.0's RTL beside release 2.1's on the same stimulus, and every case
matched at every port on every edge at seed 1:

==========================  ===================
Case                        Core cycles
==========================  ===================
reset_one_cycle_bist_read   7,482
reset_mid_retrain           6,250
bist_done_cycle             12,641
bist_abort                  7,610
retrain_cut_by_bist         10,017
scan_entry_exit             4,598
idle_wakeup                 9,160
random                      12,118
==========================  ===================

Each fault script in tests/cases takes one term out of an enable, or moves
one a cycle, in a copy of the RTL. The cases that failed on each are listed
below.

=====================================  ======================================================
Fault                                  Cases that failed
=====================================  ======================================================
compare_dist_enable_late.sed           all eight (first on fdo_valid)
compare_merge_egress_kept.sed          all eight (first on fdo_valid)
compare_dist_stage_late.sed            all eight (first on fdo_slot or fdo_type)
compare_bist_short_reset.sed           reset_one_cycle_bist_read (108 mismatches on ctl_rdata)
compare_bist_enable_registered.sed     reset_one_cycle_bist_read, bist_done_cycle,
                                       retrain_cut_by_bist, random (bist_done a cycle late)
compare_est_count_gated.sed            reset_one_cycle_bist_read, reset_mid_retrain,
                                       bist_abort (fdo_data)
=====================================  ======================================================

At seeds 4 to 9, one case each ends with exit status 1 after a PASS
verdict: the sequencer's assertion ``coef_in_time`` fires about 16 cycles
after a one-cycle core reset placed 22 to 49 cycles after a retrain's
trigger, in both copies alike. A one-cycle reset in mid-retrain lets a
coefficient write of that retrain land after the reset in release 2.0 as
well. The ONU is untrained after the reset, so its payload leaves with zero
data until its next header rewrites the coefficients, and the ports match.
The make target runs seed 1, and the finding stays open.

The two new own checks were each run once on a faulty input:

=====================================  ==========================================================================
Input                                  Failing line
=====================================  ==========================================================================
tests/cases/own_clock_spread_wide.txt  ``clock_targets: FAIL fdeq_slice mean insertion 361.2 ps at SS and 233.2 ps
                                       at FF, skew 30.0 ps at SS (limit 25.0) and 13.8 ps at FF, insertion limit
                                       357.6 ps``
tests/cases/own_power_idle_high.txt    ``power_targets: FAIL idle 2.500 mW in standard cells (limit 2.25 mW), no
                                       parasitics``
=====================================  ==========================================================================

The power breakdown failed on tests/cases/own_power_partial.saif
(``activity on 0.0% of pins``) and the clock tree report on a missing
extraction (``no input .../SS.spef``).

5 Release 2.1 against release 2.0
=================================

Run signoff-3 signed off both levels at both grades on commit ``10303a4``,
where every check passed but the record check of the two top
configurations, which the top's larger cell area failed (3,875.3 against
3,729 um2, 3.9%). Run own-6 passed every own check at 1.25 GHz on the same
layouts, and run clock-17 broke the power down again and reported the trees
(``make power-breakdown`` and ``make clock-trees`` on signoff-3's
extraction and own-6's activity). The table below compares the two
releases.

===========================================  ==================  ==================
Figure                                       Release 2.0         Release 2.1
===========================================  ==================  ==================
slice standard cells, full load (TT)         28.548 mW           28.384 mW
slice standard cells, one slot in four       9.295 mW            8.307 mW
slice standard cells, idle                   2.997 mW            1.741 mW
top clock power, idle                        1.827 mW            0.725 mW
lanes' clock power, idle                     0.312 mW            0.312 mW
top clock power, full load                   2.581 mW            2.487 mW
mean insertion at SS, top / lane             357.6 / 215.5 ps    352.9 / 215.5 ps
mean insertion at FF, top / lane             233.2 / 136.1 ps    238.2 / 136.1 ps
register spread at SS, top / lane            17.5 / 18.2 ps      24.7 / 18.2 ps
register spread at FF, top / lane            13.8 / 21.1 ps      27.1 / 21.1 ps
top clock buffers / gates                    381 / 294           705 / 303
top clock wire                               10,276 um           14,007 um
top hold buffers (hold* cells)               2,837               3,824
top cells placed / after synthesis           25,943 / 19,131     27,083 / 19,123
SLVT share, lane / top                       24.0 / 24.0%        24.0 / 24.0%
flip-flops behind gates, top                 92.0%               94.3%
top chains 16 to 18, 19                      1,144 x 3, 89       1,144 x 3, 89
setup at SS, top, 800 / 941 ps               +21.2 / +70.2 ps    +23.6 / +72.7 ps
hold at FF, top, both grades                 +10.2 ps            +12.4 ps
flat timing, setup at SS / hold at FF        +25.6 / +9.7 ps     +22.6 / +9.7 ps
IR drop of the top at full load              1.575%              1.575%
===========================================  ==================  ==================

The top's idle clock power of 0.725 mW splits into 0.113 mW for the trunk
to the lane pins, which runs because each lane's root gate needs the clock
to open, 0.506 mW for the branch to the 189 ungated flip-flops with its
delay chain (the 172 ingress port registers load on every cycle, finding
G-30, and the rest are synchronizers and the reset stretch), 0.056 mW for
the group gates' own clock pins and the buffers ahead of them, and
0.051 mW of the clock cells' leakage. The group gates stop the 953 clock
cells below them, which took 1.0 mW in release 2.0's idle workload. The top
by unit in idle is listed below (mW, clock-17).

=================  ======================  ============  ===========  ========  =======
Unit               Clock buffers and wire  Clock gates   Register     Leakage   Total
                                                         clock pins
=================  ======================  ============  ===========  ========  =======
port registers     0                       0             0.273        0.016     0.289
distribution       0                       0.001         0.003        0.000     0.004
merge              0                       0.001         0.002        0.000     0.002
inversion          0                       0.001         0            0.100     0.101
retrain bus        0                       0.001         0            0.001     0.002
sequencer          0                       0.001         0.010        0.001     0.011
control            0                       0.001         0.012        0.001     0.013
BIST               0                       0.001         0.004        0.000     0.005
training store     0                       0.001         0            0.000     0.001
clock tree         0.669                   0             0            0.051     0.720
top                0.669                   0.006         0.303        0.170     1.148
=================  ======================  ============  ===========  ========  =======

The hold buffers grew by 987, most of them on the ports and the paths
between branches, since the branches' leaves now come from separate trees.
The top's cell count rose 4.4% with them and the clock's own cells.

6 Not checked or open
=====================

- The trunk keeps the default routing rule (section 2).
- The skew target at SS is met by 0.3 ps. At FF the spread is 27.1 ps, and
  sign-off's clock_skew figure is the larger corner's.
- The sequencer's assertion finding of section 4 stays open.
- Release 2.1's figures at 1.0625 GHz come from the same layouts; the
  power at 941 ps is that of the hand-off run.
