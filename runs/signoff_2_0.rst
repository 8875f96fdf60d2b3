.. ============================================================================
.. signoff_2_0.rst : sign-off of release 2.0 at both grades
.. ============================================================================

=====================================================
Runs signoff-2 and own-5: both levels at both grades
=====================================================

1 Runs
======

``make signoff SIGNOFF_FLAGS=--record`` ran on the layouts of grade-9, from
the working tree on commit ``6341feb``, whose RTL, constraints, flow and
sign-off configurations are those of release 2.0 but for the crossing entry
of ``e5208c5``. It ran the four configurations one at a time, each lane
before its top, and wrote their figures to runs/signoff.csv. The top at
1.25 GHz failed its crossings check there, which ``e5208c5`` mended; that
check then passed alone (``--only crossings``), and the top at 1.0625 GHz
ran whole after it. The own checks ran at 1.25 GHz on the same final
netlists and on the 1.25 GHz runs' extraction (own-5). The lanes' runs took
8 to 12 minutes, the tops' about 20, and the own checks 12.

2 Results
=========

The verdicts were::

  SIGNOFF PASS fdeq_lane_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL fdeq_slice_1250 (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS fdeq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fdeq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The crossings failure read::

  fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_lane3.scan_in[3] (clk_core).

The cut of scan_in's setup check (finding G-36) makes the search take the
port as asynchronous, since it has a false path. The lanes' scan inputs are
reached through their timing views, where case analysis does not reach the
scan flip-flops, so the top's configurations list the port as a static
crossing in func and bist, on the proof of the flat timing check.

The main figures are listed below. Every figure that crosses an SRAM rests
on its typical-only views and is an estimate.

===============================  =================  =================  =================  =================
Figure                           lane, 1.25 GHz     top, 1.25 GHz      lane, 1.0625 GHz   top, 1.0625 GHz
===============================  =================  =================  =================  =================
setup slack at SS                +28.8 ps           +21.2 ps           +120.4 ps          +70.2 ps
hold slack at FF                 +9.7 ps            +10.2 ps           +9.7 ps            +10.2 ps
clock insertion, skew at SS      215.4, 21.2 ps     357.6, 17.5 ps     same               same
power at full load, TT           21.52 mW           95.08 mW           18.38 mW           81.27 mW
IR drop, worst rail              0.503%             1.575%             0.428%             1.346%
mutants, all and control         29/30, 18/20       29/30, 19/20       29/30, 18/20       29/30, 19/20
coverage, lines and branches     100%, 100%         100%, 100%         100%, 100%         100%, 100%
DRC violations                   0                  0                  0                  0
===============================  =================  =================  =================  =================

The own checks of own-5 gave::

  scan_shift fdeq_slice: PASS 20 chains shift 14149 bits each, lengths 675 (16 times) 1144 1144 1144 89
  slvt_share fdeq_lane: PASS 24.0% SLVT, 4166 of 17360 cells (limit 32%)
  slvt_share fdeq_slice: PASS 24.0% SLVT, 6226 of 25943 cells (limit 32%)
  clock_gating fdeq_slice: PASS 92.0% of 3521 flip-flops gated (limit 90%), 4 lanes on the free clk_core
  power_ratio: PASS idle 10.5% of full load (2.997 of 28.548 mW, limit 15%)
  power_ratio: PASS quarter 32.6% of full load (9.295 of 28.548 mW, limit 40%)
  sram_idle: PASS 0 SRAM enables on 27871 idle cycles in 6 runs
  flat_timing func SS: scan_in reaches 20 scan inputs, each with its scan enable at 0
  flat_timing func SS: PASS setup +25.6 ps (TNS 0.0 ps), hold +25.3 ps
  flat_timing func FF: PASS setup +124.7 ps (TNS 0.0 ps), hold +9.7 ps
  check_floorplan fdeq_lane: pass (4 chains, 2700 scan flip-flops)
  check_floorplan fdeq_slice: pass (4 chains, 3521 scan flip-flops)
  XPROP PASS

3 Against release 1.1
=====================

The top's gated share fell from 96.4% to 92.0% with the 170 ingress port
registers ungated, and idle power rose from 10.3% to 10.5% of full load.
Full load's standard cells rose from 23.13 mW at 941 ps to 28.55 mW at
800 ps. The top's clock insertion at SS fell from 424.0 to 357.6 ps and its
skew from 35.5 to 17.5 ps. Scan chains 16 to 18 have 1,144 flip-flops each
where release 1.1 had 1,142, 1,153 and 1,137.

The surviving mutants are those of release 1.x, argued in
runs/verification_closure.rst, section 4: lane 21, 101 and 104, and top 3
and 114, which the draw now numbers 113 since ECO 1's lines joined the RTL.
No argument there rests on the period. The testbench is locked, so no test
was added for them.

4 Not checked
=============

The antenna check has nothing to judge in ASAP7, and LVS traces metal and
vias to the cells' pins without device extraction. The DRC deck ran on a
drawn share of each die's windows, and the stock blocks' marker classes
were not judged. Capture through the functional logic in scan is neither
timed nor simulated.
