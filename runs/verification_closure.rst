.. ============================================================================
.. verification_closure.rst : broken blocks, root-gate edges and mutants
.. ============================================================================

==============================================================
Runs verif-1 to verif-9: broken blocks, root gates and mutants
==============================================================

1 Changes
=========

The testbench was extended in four places, and the RTL was left as frozen
at ``f65b079``. Every run is named in section 2.

Broken blocks. Section 2.1 of the specification requires the four slots of a
block to arrive in four consecutive valid cycles, in order, with one frame
type and one ONU, and a header that contains a broken block gives no
retrain and sets STATUS.HDR_ERR. The headers run now ends with the nine
cases listed below. Each header is followed by four payload blocks of its
ONU, except case 7, where another ONU's payload follows. The reference model
checks every egress bin, and STATUS and TRAINED are read through the control
port. The bench also counts the writes of the coefficient macros, which must
stay unchanged after the broken header and rise by exactly 16 after the
ONU's next valid header of two pairs, whose payload must then leave
equalized. Odd cases train the ONU first and drift its channel, so that a
retrain would change W.

=====  ======  ==================================================  ==========
Case   ONU     Broken block in the header                          RTL
=====  ======  ==================================================  ==========
0      24      TRAIN_X with slots 0, 2, 1, 3                       pass
1      25      second TRAIN_Y of two pairs with slots 0, 1, 3, 2   pass
2      26      TRAIN_X whose slots 2 and 3 are TRAIN_Y             pass
3      27      TRAIN_Y whose slots 2 and 3 are PAYLOAD             pass
4      28      TRAIN_X whose slots 2 and 3 carry ONU 10            pass
5      29      TRAIN_Y whose slot 3 carries ONU 10                 pass
6      30      TRAIN_X cut after slot 1 by three idle cycles       pass
7      31      TRAIN_Y cut after slot 2, then ONU 10's payload     pass
8      32      TRAIN_X with two idle cycles between slots 1 and 2  fails
=====  ======  ==================================================  ==========

Reference model. The model already spoiled a header on a slot out of order,
a changed type or ONU and a block cut short by the next slot 0. It accepted
a block whose slots were split by idle cycles, which section 2.1 does not
allow, because gaps may lie only between blocks. A slot other than slot 0
now breaks its block unless it comes in the cycle after the block's previous
slot. Case 8 is the only stimulus that this changes.

Root-gate edges. Every lane macro is clocked by the lane's root gate, in the
RTL and in both netlists, where the clock tree is the only logic between.
The estimate macro's model therefore counts the rising edges of its clock
for its lane, found from its instance path, and the bench checks on every
core edge that no lane clock rises outside the windows below. The bench also
fails when a lane has no counting macro. The windows follow section 7.5 of
the specification, with two flops of synchronizer and the lane's enable
register for reset and BIST, and the two cycles from busy to the gate.

==============  =========================================================
Gate term       Last edge that the root gate may pass
==============  =========================================================
reset pending   2 edges after rst_core_n is first sampled high
BIST            2 edges after bist_mode is first sampled low
busy            LANE_HOLD + 2 = 118 edges after the last valid ingress
test_mode       any edge while it is high
==============  =========================================================

The check is on in all twelve runs. The idle run also prints each lane's
edges over its 6,000-cycle idle stretch, which are 0 on the RTL and on both
netlists of both levels. The first form of the counter was a monitor bound
to the kit's clock gate cell, which sign-off's design check refused (run
verif-3)::

  FAIL  design       13 of 14 items passed, 25 s
          fail bench/inside: 1 places where the bench reaches inside the design: tb/fdeq_tb.sv:2202 bind ICGx2_ASAP7_75t_R

W22 clamp. SATURATED is the OR of the four coefficients' clamp flags, and
the flag of W22 is the last one that the inversion loads. The headers run
now trains ONU 22 on a weak Y polarization with no crosstalk (gain 0.85, Y
at 0.1, no noise), so that W22 clamps in all 16 bins and no other element
clamps in any. The bench checks this on the model before it compares
STATUS.

2 Runs
======

The runs are listed below. Runs verif-1 and verif-2 give the figures before
the changes, and verif-5 and verif-6 those after them, on commit
``e246df1``, which holds every change but case 8 and the model's gap rule.
verif-1 ran from the checkout, whose bench was unchanged until the run had
built it. verif-2, verif-5 and verif-6 ran from an export of their commit
(``git archive``) with ``build`` linked to the same folder, so that later
edits could not reach them. verif-4 reused the folder of verif-3, whose
lines are kept above.

========  ======================================  ===========  ==========================  ==========
Run       Folder (build/signoff/)                 Commit       Checks                      Verdict
========  ======================================  ===========  ==========================  ==========
verif-1   verif_slice_before                      ``54777e8``  top bench, mutants, cov.    pass
verif-2   verif_lane_before                       ``54777e8``  lane bench, mutants, cov.   pass
verif-3   verif_design                            ``6f1d589``  top design, bench           design fails
verif-4   verif_design                            ``7a4038e``  top design, bench           pass
verif-5   verif_slice                             ``e246df1``  top bench, mutants, cov.    pass
verif-6   verif_lane                              ``e246df1``  lane bench, mutants, cov.   pass
verif-7   verif_gates                             ``919084e``  top gatesim                 22 of 24
verif-8   verif_gates_lane                        ``919084e``  lane gatesim                22 of 24
verif-9   verif_bench                             ``55d586c``  top design, bench           bench fails
========  ======================================  ===========  ==========================  ==========

The gate simulations ran on the synthesized and final netlists that the
layout runs had left in ``build/fdeq_lane`` and ``build/fdeq_slice`` at
12:13 and 12:32. Every run passed from all four starts except test=headers,
which fails on both netlists at both levels exactly as on the RTL (section
5). The new checks compile on the netlists, where the lane's estimate macro
keeps its instance path. No RTL run of the bench took more than 0.5 s
(test=collide), far within the 40 s of the design file.

3 Results
=========

The figures before and after the changes are given below.

=======  ==========================  ========================  ========================
Level    Figure                      Before (verif-1, -2)      After (verif-5, -6)
=======  ==========================  ========================  ========================
top      mutants, all                29 of 30 (96.7%)          29 of 30 (96.7%)
top      mutants, control            18 of 20 (90%)            19 of 20 (95%)
top      lines                       885 of 888 (99.66%)       888 of 888 (100%)
top      branches                    356 of 357 (99.72%)       357 of 357 (100%)
lane     mutants, all                28 of 30 (93.3%)          29 of 30 (96.7%)
lane     mutants, control            18 of 20 (90%)            18 of 20 (90%)
lane     lines                       261 of 261 (100%)         261 of 261 (100%)
lane     branches                    84 of 84 (100%)           84 of 84 (100%)
=======  ==========================  ========================  ========================

The coverage lines of the top before and after were::

  lines pass 99.662 % (at least 90), 885 of 888 covered; not rtl/fdeq_seq.sv:236, rtl/fdeq_seq.sv:237, rtl/fdeq_seq.sv:238
  lines pass 100 % (at least 90), 888 of 888 covered
  branches pass 100 % (at least 90), 357 of 357 covered

The two mutants that the new checks catch are recorded in mutants.csv as::

  11,all,caught,test=gate,"rtl/fdeq_lane.sv:73: '!rst_n || bist_mode' stuck at 1, in the logic of gate_enable_q"
  108,control,caught,test=headers,"rtl/fdeq_inv.sv:310: u_inv.age[11] inverted as the condition of 'if (age[11]) begin', in the logic of u_inv.coef_clamped"

4 Survivors
===========

Five mutants survive, and no legal input of the slice can show any of them.
The lane is tested only where it stands in the top, so its inputs are those
that the top drives.

Top 3, ``coef_addr`` loaded on the cycles without ``inv_out_valid``. The
inversion's last tag stage loads a bin's tag at age 9 and keeps it through
age 12, because the next bin comes 3 cycles later (INV_II). The mutant loads
``coef_addr`` at age 11, skips age 12 and writes at age 13, so it writes the
same address. Only bins off the 3-cycle grid would differ, which the
sequencer never sends and the inversion asserts against.

Top 114, lane 2's ``average_q`` loaded on the cycle before ``data_q``. The
header sums of the requested slot are taken one cycle early. For bin 0, the
first request, the last write of its sums (from the TRAIN_Y slot 0 four
cycles before the trigger) lands at the edge that starts that cycle, as a
trace of the workload run shows. Slot s is written s cycles later than slot
0, and bin 4s + p is requested 3(4s + p) cycles later than bin 0, so every
other bin has more margin, and gaps only add to it. No accumulator is
written again before the next header, which cannot start while the retrain
is busy.

Lane 21, bit 6 of the negative clamp value of the header average. The most
negative product part is -512 x 32767 - 512 x 32768, and its average rounds
to -32767, so the clamp at -32768 is never taken (headers run, full-scale
case).

Lane 101, ``estimate_q`` loaded on every cycle. The update reads
``estimate_q`` only in the cycle after ``data_q``, when both designs have
just loaded it for a trained request, and ignores it for an untrained one.
It would differ only if ``untrained_q`` changed between those two cycles,
that is with requests 3 cycles apart, where the interface requires 5.

Lane 104, ``onu_q`` loaded on every cycle except that of a request. It takes
``seq_req_onu`` one cycle after the request, and the macro address uses it
only 2 and 5 cycles after. The top changes ``seq_req_onu`` only when a
retrain is triggered, at least DELAY_L = 100 cycles after the previous one,
while the last write back of a retrain lands about 50 cycles after its
trigger. A lane alone could see the pin change between requests, since the
interface defines it only with ``seq_req``, but no such bench exists.

5 Seen to fail
==============

Each new check was run once on a faulty input from ``tests/cases``. The
sed script makes a copy in ``build/verif/cases``, and the bench was built
with that copy in place of the original, as design.json lists the files, by
Verilator with ``--binary --timing``, and run with ``+period_ns=0.941``.

===============================  ============  ==========================================================
Faulty input                     Run           First error
===============================  ============  ==========================================================
bench_root_gate_open.sed         idle,         ``edge 58: lane 0 root gate passed an edge while it must be
                                 quarter       closed``, 41,448 and 52,012 edges on closed cycles
bench_clamp_flag_early.sed       headers       ``read 0x001 gave 0x00000000, expected 0x00000004``
bench_model_whole_blocks.sed     headers       ``edge 28006: onu 24 slot 0 type 3 data 000...0, expected
                                               169e8f...`` (case 0)
bench_w22_crosstalk.sed          headers       ``the W22 case does not clamp W22 alone``
bench_root_clock_unseen.sed      workload      ``lane 0 has 0 estimate macros counting its clock``
===============================  ============  ==========================================================

The model's gap rule and the coefficient count fail on the RTL itself, in
case 8.

6 Block tracker change
======================

Case 8 failed on the frozen RTL. The block tracker of the sequencer
(``fdeq_seq``) saw only valid cycles, so a TRAIN_X block whose slots 2 and 3
came after two idle cycles was taken as whole, and the header retrained ONU
32. The first errors, on the RTL (verif-9) and on both netlists at both
levels (verif-7 and verif-8), were::

  ERROR at 36155.102 ns: edge 38422: onu 32 slot 0 type 3 data 171e8f169e9b16b168e95e97166e98168e8f167e9816116a, expected 000000000000000000000000000000000000000000000000 (ingress edge 38309)
  ERROR at 36172.981 ns: broken block case 8: a header with a broken block wrote 16 coefficients
  ERROR at 36248.217 ns: read 0x001 gave 0x00000000, expected 0x00000001
  ERROR at 36408.217 ns: read 0x005 gave 0x00000101, expected 0x00000100

Commit ``7bea392`` closes an open block on any cycle without an accepted
slot, as a slot out of order already did (record ``rtl_freeze``). The bench
then passed all twelve runs on the RTL (run rtlfix-1, folder
``build/signoff/rtlfix_bench``), and the mutants and coverage checks passed
at both levels (``rtlfix_mut_slice``, ``rtlfix_mut_lane``) with the
survivors of section 4. The whole sign-off runs signoff-lane-3 and
signoff-slice-3 on commit ``2c2dfb0`` then gave the figures below.

=======  ==========================  ==============================
Level    Figure                      signoff-lane-3, signoff-slice-3
=======  ==========================  ==============================
top      bench                       16 of 16 items
top      gate simulation             24 of 24 runs, four starts each
top      mutants, all / control      29 of 30, 19 of 20
top      lines / branches            888 of 888, 357 of 357
lane     bench                       15 of 15 items
lane     gate simulation             24 of 24 runs, four starts each
lane     mutants, all / control      29 of 30, 18 of 20
lane     lines / branches            261 of 261, 84 of 84
=======  ==========================  ==============================

7 Open
======

The five survivors of section 4 stand, each argued and none shown by a
test. The lane is tested only where it stands in the top, so the lane 104
argument rests on the top's behaviour.
