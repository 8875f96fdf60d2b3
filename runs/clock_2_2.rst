.. ============================================================================
.. clock_2_2.rst : reset in mid-retrain, trunk rule, skew and hold buffers
.. ============================================================================

====================================================================
Release 2.2: reset in mid-retrain, trunk rule, skew and hold buffers
====================================================================

Release 2.2 lets the lanes clear on the top's stretched core reset, puts the
top's clock trunk on a rule of twice the spacing, trims the clock branches
at both corners and repairs hold once, last, on the routed tree
(specification, sections 7.2 and 13.6). Pins, outline and function at the
ports stay release 2.1's, apart from the STATUS difference of section 7.2.

1 Release 2.1 measured
======================

Run clock-19 read release 2.1's final top (commit ``f8e6334``) with
sign-off's extraction of run release-5 and the lane's views, one corner and
one mode a session (``make hold-classes``). Every top hold buffer was
classed by the worst hold path through it at FF, in func, bist or shift.

=================================  =========  =========  ==================  ==================  ============
Class                              Release    Release    Hold slack at FF    Skew at FF (ps),    Buffers in
                                   2.0        2.1        (ps), mean / min    midway / derated    series
=================================  =========  =========  ==================  ==================  ============
frequency-domain ports             1,084      1,103      26.7 / 13.9         -2.7 / 31.6         4.9
control and test ports             78         108        25.1 / 17.3         -2.0 / 12.6         2.7
between the trunk's branches       608        1,048      41.2 / 23.0         1.1 / 25.6          2.5
within one branch                  with the   260        26.9 / 17.5         1.3 / 10.6          1.2
                                   above
to and from the lanes              483        707        83.7 / 65.9         12.9 / 35.2         4.8
clk_ctl to clk_core (shift)        584        598        70.8 / 65.7         149.7 / 173.3       12.8
all                                2,837      3,824
=================================  =========  =========  ==================  ==================  ============

The arrivals that cause them are midway values of the registers' clock
pins. "Derated" is late capture less early launch with the common path's
pessimism removed, as the FF hold check sees it. The branches split at the
branch buffer and the feeders, so the 5% derates act on about 190 ps of
unshared clock path between two branches. Most buffers, however, stand on
paths that end with far more slack than the 10 ps margin: the buffers were
placed by three stages in turn (clock stage 1,734, route stage 3,047, ECO
3,824), each on its own estimate of the arrivals, and the route stage's
hold repair alone added 1,244 buffers for 100 endpoints under the margin.
A path from lane 1 to the merge ends with +92.2 ps at FF through five hold
buffers of 86 ps, and would end with about +6 ps without them. The
clk_ctl to clk_core class exists in shift mode only, where the two clocks
are timed together and clk_ctl's tree is 150 ps shorter at FF; it is as
large as in release 2.0.

The branch delays, split into wire, trunk and leaf buffers, chains and
gates, are given in the specification, section 13.6. The parts scale from
SS to FF as listed below.

==========================  ================
Part                        FF over SS
==========================  ================
wire                        0.92 to 1.00
trunk and leaf buffers      0.57 to 0.64
chains (SLVT, LVT, RVT)     0.52 to 0.60
RVT clock gates             0.48 to 0.54
lane insertion              0.635
==========================  ================

Against the lanes' registers, the free branch was 16.0 ps late at SS and
2.0 ps late at FF (its 122 ps chain), and the retrain bus 7.5 ps late at SS
and 12.5 ps at FF (its 92 ps of wire). The spread of the top's registers was
24.7 ps at SS and 27.1 ps at FF, the same as the clock tree report's.

2 A core reset in mid-retrain
=============================

2.1 Cause
---------

Run reset-1 traced the reset sweep of the port comparison at seed 1 on
release 2.1's RTL, with the reset at t_p + 20 (R = core cycle 25,772, the
cycle in which core_rst_n is low). The signals in each cycle are listed
below.

=========  ======  ==========================================================
Cycle      Core    Event
=========  ======  ==========================================================
R - 4      25768   lane 1 gets its estimate request for bin 5
R - 2      25770   rst_core_n pin low
R - 1      25771   synchronizer's first stage low, inversion output of bin 0
R          25772   core_rst_n low, the lanes' reset_n_q still high, lane 0's
                   coef_we pin high (bin 0), lane 1's estimate update valid
E(R)               the top clears (sequencer window and requests, retrain
                   bus coef_we and inv_valid), the lanes load reset_n_q low
R + 1      25773   core_rst_n high, reset_n_q low, lane 1's est_valid high,
                   which is also its estimate memory's write enable, lane
                   0's bank write register high, so its coefficient memory
                   is written at E(R + 1); the retrain bus, out of reset,
                   takes est_valid of lane 1
R + 2      25774   inv_valid high
R + 14     25786   inversion output of bin 5 (est_count has no reset)
R + 15     25787   coef_we of lane 1 at its pin, coef_in_time fires at
                   E(R + 15) in both copies' sequencers
R + 16     25788   lane 1's bank write register high, coefficient memory
                   written at E(R + 16)
=========  ======  ==========================================================

The reading was confirmed, with three corrections. The estimate write and
the late coefficient write are one event: the write-back of a request made
at R - 4 both writes the estimate memory at E(R + 1) and enters the retrain
bus. The positions that leak follow the request grid (t_p + 5 + 3i), not
the seed, so the old bench's one reset position fired at seeds that placed
it on the grid. The write at R + 16 lands only while traffic after the
reset keeps the lane's root gate open; the assertion fires either way.

3 Reset fix
===========

The lanes now clear on the top's stretched core reset and their root gates
open on the core reset through seq_gate_en (specification, section 7.2).
The first form of the fix kept the lane's own reset term in the root
gate's enable, which with the stretched reset held a closed gate open one
edge longer than the locked testbench allows: all of its runs failed at
the first reset (run reset-2, finding RM-7). With the reset term taken to
seq_gate_en, the locked testbench passes its twelve runs (sign-off's bench
check, run reset-3) and ``make compare`` passes every case at seeds 1 to 16
against release 2.1 (160 runs, 19 s on eight CPUs).

The sweep places a one-cycle core reset at every cycle from a retrain's
trigger to one past its last coefficient write, 76 to 132 positions a seed, as the seed sets the header length.
Release 2.1's copy writes an estimate memory after the reset at 16
positions of each seed (t_p + 5 to t_p + 50, every third cycle) and a
coefficient memory at 21 (t_p + 5 to t_p + 65), and its coef_in_time
assertion fires at the 16 positions that leak an estimate. Release 2.2's
copy writes no memory after any reset at any seed or position, and no
assertion fires under it. The check was seen to fail three ways: on release
2.1's RTL as the RTL under test (every seed), on
tests/cases/compare_lane_reset_late.sed, which registers the lanes' reset
once more (21 leaking resets a seed), and on a log with the reference's
reports removed. ``reset_gate_closed`` passes on both copies and fails on
tests/cases/bench_root_gate_open.sed.

Leaked writes could set STATUS.SINGULAR or STATUS.SATURATED in release 2.1.
In the sweep, 4 to 12 STATUS reads a seed differ there, which the
comparison names as the one expected difference; every other output
matches on every edge.

4 Trunk rule, branch trim and hold
==================================

Runs clock-20 to clock-33 built the top of release 2.2 on the lane of run
reset-3 (commit ``4b51277``), each judged at the clock stage and after the
ECO and final stages on the flow's extraction. The table lists them.

=========  ==============================================  ===============================  ==============================================
Run        Change                                          Result (flow)                    Cause and next step
=========  ==============================================  ===============================  ==============================================
clock-20   trunk rule; trim by SLVT chain buffers at both  spread 22.7 ps at SS, 31.2 at    hold buffers placed on estimated wires; the
           corners; hold repaired in the ECO stage only    FF; 3,577 hold buffers           branches' FF over SS differ by wire share
clock-21   surplus hold buffers taken out on the routed    1,838 hold buffers, hold +9.1    Vt steps move a branch's FF against its SS
           wires; Vt twins as trim moves                   ps; spread 27.6 / 29.5 ps        by about 1 ps only
clock-22   chain cells of the ECO                          stopped: a new chain net took a  the serial numbers of new chain cells go on
                                                           name the clock stage had used    from the database
clock-23   strong SLVT group gates (ICGx8DC), BUFx4        spread 29.6 / 31.6 ps; 1,731     a BUFx4 step is 20.6 ps at SS and 13.3 at FF,
           chains                                          hold buffers                     too coarse to trim with
clock-24   branch buffer between the feeders               lane pins at 167.4 ps, target    the root's net carried another 100 um; stopped
                                                           377.5 ps                         at the clock stage
clock-25   branch buffer beside the west node              mean 371.9 ps at SS after the    abandoned; the branch buffer stays beside the
                                                           route; hold +2.6 ps              root
clock-26   gate ladder as a trim move, BUFx4 chains        no move found at 30.5 / 30.7 ps  chains back to BUFx2
clock-27   BUFx2 chains, one move at a time                23.2 / 28.6 ps predicted,        a branch and its opposite crossed between
                                                           26.7 / 31.6 ps final; a last     the corners; the free branch came early at
                                                           hold round put 1,596 buffers on  FF by its chain of eight
                                                           110 ends
clock-28   free branch's buffer beside the west feeder;    21.0 / 32.4 ps final; 2,468      a gate of another size moved its neighbours
           moves combined on a branch                      hold buffers                     on the shared feeder by up to 8 ps
clock-29   every branch timed after each trial             23.4 / 27.7 ps final             the routed gates were placed anew and their
                                                                                            feeders routed again
clock-30   gates keep their cell on routed wires           stopped: the trim went back and  a chain buffer taken out and a Vt step on it
                                                           forth on one branch              do not add up
clock-31   a worse outcome is taken back                   29.2 / 28.2 ps at the ECO's end  the retrain bus's only chain cell, a BUFx2,
                                                                                            drove its tree: 44 ps at SS, 19 at FF
clock-32   surplus hold and last trim in the final stage   29.2 / 28.0 ps final             as clock-31
clock-33   a new chain ends in a BUFx12f                   16.1 / 21.8 ps final; 2,396      release layout
                                                           hold buffers; setup +18.9, hold
                                                           +12.1 ps
=========  ==============================================  ===============================  ==============================================

Two causes decided the skew at FF. Wire delay hardly changes from SS to FF
while cell delay falls by about 40%, so a branch's FF arrival follows its
SS arrival only if its share of wire, gates and chains is like the others'.
The RVT ICGx2 that synthesis gives a group gate took 52 ps at SS and 25 ps
at FF where it drove its branch's tree, and a BUFx2 at the end of a chain
took 44 and 19 ps: both slowed their branch at SS far more than at FF, and
the trim could neither remove nor add them in small steps. With strong
SLVT gates and chains that end in a BUFx12f, a chain buffer is a step of
about 14 ps at SS and 8.8 ps at FF, the branches' parts scale alike, and
the routed wires moved the spread by less than a picosecond between the
ECO's trim and the final stage's.

5 Sign-off and figures
======================

Run signoff-4 (``make signoff`` on commit ``7342b1f``, the layouts of run
clock-33) gave SIGNOFF PASS for both lane configurations. Both top
configurations passed every check but the record, whose cell area had
moved from release 2.1's 3,875.3 um2 to 3,765.3 um2 (the 941 ps
configuration also failed levels, because the lane's record at 941 ps had
moved its setup figure from 120.4 to 100.3 ps). Run signoff-4-record
renewed those figures in runs/signoff.csv with ``--record --only
size,placement,slack`` on the same layouts.

::

    PASS  slack        54 of 54 items passed, 73 s
    PASS  clocks       15 of 15 items passed, 181 s
    figures: ... cell_area_um2=3765.3 ... power_mw=95.483 period_ns=0.8 setup_slack_ns=0.024107 hold_slack_ns=0.010891

The own checks of the same run (own-7) passed but for the power targets at
full load and with one slot in four:

::

    clock_targets: PASS fdeq_slice mean insertion 343.8 ps at SS and 238.5 ps at FF, skew 17.3 ps at SS and 25.0 ps at FF (limit 25.0), insertion limit 357.6 ps
    hold_classes fdeq_slice: PASS, 2396 hold buffers, limit 2837 (a 943, b 81, c 569, d 127, e 258, f 418), spread 17.3 ps at SS and 25.0 ps at FF
    power_targets: FAIL workload 28.622 mW in standard cells (limit 28.55 mW), extracted parasitics

The spread at FF is 25.00 ps on sign-off's extraction, where the flow's
read 21.8 ps, so the target is met with no margin, and sign-off's own
clock_skew figure reads 25.03 ps. The clock tree report gave the spread to
a tenth of a picosecond until this run, so the own check now reads it to a
hundredth. The full-load power
rose because the lanes, laid out again for the reset change, came out with
315 clock buffers each against 303 and took 0.61 mW more in their clock
trees, while the top took 0.24 mW less (``make power-breakdown`` on the
extractions and activity of own-6 and own-7). No second layout of the lane
was tried, and the two power figures stand in signoff/pending.

The figures of release 2.1 (signoff-3, own-6, clock-19) and of release 2.2
(signoff-4, own-7 and the power breakdown on own-7's activity) are listed
below.

==============================================  ===========================  ===========================
Figure                                          Release 2.1                  Release 2.2
==============================================  ===========================  ===========================
top spread of clk_core, SS / FF                 24.7 / 27.1 ps               17.30 / 25.00 ps
lane spread of clk_core, SS / FF                18.2 / 21.1 ps               17.2 / 20.1 ps
mean clk_core insertion at the top, SS / FF     352.9 / 238.2 ps             343.8 / 238.5 ps
lane pins at SS / FF                            136.4 to 145.6 /             134.5 to 144.2 /
                                                91.8 to 108.7 ps             90.3 to 105.4 ps
top trunk nets on the spacing rule              none                         12 of 12, 880.1 um on the
                                                                             rule, 2.0 um off it
top hold buffers                                3,824                        2,396
  frequency-domain ports                        1,103                        943
  control and test ports                        108                          81
  between the trunk's branches                  1,048                        569
  within one branch                             260                          258
  to and from the lanes                         707                          127
  clk_ctl to clk_core, shift only               598                          418
top clock buffers, wire and gates, full load    2.44 mW                      2.22 mW
lanes' clock trees at full load (four)          5.73 mW                      6.34 mW
slice standard cells, idle / one in four /      1.741 / 8.307 / 28.384 mW    1.683 / 8.328 / 28.622 mW
full load (TT)
cells after synthesis, top / lane               19,123 / 15,069              18,887 / 15,189
top cell area                                   3,875.3 um2                  3,765.3 um2
SLVT share, lane / top                          24.0 / 24.0%                 24.0 / 24.9%
scan chains, lane / top                         675 x 4 / 1,144 x 3, 89      675, 675, 674, 675 /
                                                                             1,146, 1,143, 1,143, 89
top setup at SS / hold at FF, 800 ps            +23.6 / +12.4 ps             +24.1 / +10.9 ps
top setup at SS, 941 ps                         +72.7 ps                     +73.2 ps
lane setup / hold, 800 ps                       +28.8 / +9.7 ps              +25.6 / +9.3 ps
flat timing, setup SS / hold FF                 +22.6 / +9.7 ps              +17.5 / +7.6 ps
lane memory writes after a one-cycle reset      at 16 and 21 positions a     none at any seed or position
in mid-retrain                                  seed
==============================================  ===========================  ===========================

The top's layout is drawn in runs/slice_final_2_2.png, and its clock wires
by part in runs/slice_clock_2_2.png (both drawn again for the later layout
of release 2.2, runs/clock_power_2_2.rst; this layout's pictures are those
of commit ``8011e2c``) (``make clock-picture``): the trunk in
red runs up the west strip and along the band under the lanes, the
branches and chains in orange, the leaves in blue, and the nine group
gates in green.

.. image:: slice_clock_2_2.png

6 Checks seen to fail
=====================

Each new or tightened own check was run once on a faulty input.

==========================================  ==================================================================
Input                                       Failing line
==========================================  ==================================================================
release 2.1's routed top,                   ``check: 12 trunk nets off trunk_rule``
tests/cases/trunk_rule_faults.tcl
release 2.1's top on its sign-off           ``hold_classes fdeq_slice: FAIL, 3824 hold buffers, limit 2837``
extraction, make hold-classes
tests/cases/own_clock_spread_wide_ff.txt    clock_targets: FAIL fdeq_slice, skew 24.6 ps at SS and 27.1 ps at FF
release 2.1's RTL under test,               compare reset_sweep seed 1: FAIL, rtl writes after 21 core resets
make compare-reset_sweep
tests/cases/compare_lane_reset_late.sed     compare reset_sweep seed 2: FAIL, rtl writes after 21 core resets
on release 2.2's RTL
==========================================  ==================================================================

7 Not checked
=============

- The lanes were laid out once after the reset change. Their clock power
  was not brought back to release 2.1's in this layout; the later layout
  of release 2.2 does it (runs/clock_power_2_2.rst).
- The top's spread at FF meets 25 ps with no margin on sign-off's
  extraction.
- The sign-off extraction's SS and FF parasitics are the same file, so wire
  delay at FF rests on one set of RC rules.
- The hold buffers between clk_ctl and clk_core exist for shift mode only,
  where the two clocks are timed together; their count was not reduced.
