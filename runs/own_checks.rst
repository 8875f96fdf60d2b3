.. ============================================================================
.. own_checks.rst : the project's own checks on the placed netlists
.. ============================================================================

==========================================
Run own-1: own checks on placed netlists
==========================================

1 Run
=====

``make own-checks`` ran from commit ``67901ef`` on the placed netlists of
both levels, which the checks copy first. The copies had the sums below.
Every figure of this record comes from this run and is marked as placed.
The whole took 9 minutes on three pinned CPUs.

==========  ========================  ========================
Level       Netlist                   sha256, first 16 digits
==========  ========================  ========================
fdeq_lane   build/fdeq_lane/place.v   aef8229b326b3cb3
fdeq_slice  build/fdeq_slice/place.v  58e629d96128634e
==========  ========================  ========================

The testbench files were those of the working tree, which were still being
finished and changed during the run, so the power windows rest on a bench
that no commit holds yet.

2 Results
=========

The results are listed below. Power is at TT without parasitics or clock
trees, and the nets into the SRAMs are loaded by their typical-only views,
so every power figure is an estimate.

=========================  ===========  ==========================================  ===========  ======
Check                      Level        Figure                                      Limit        Result
=========================  ===========  ==========================================  ===========  ======
scan shift                 fdeq_lane    4 chains of 675, inverting, 2,700 flops     every flop   pass
scan shift                 fdeq_slice   16 lane chains of 675, top 1,137 x 3 + 89   every flop   pass
SLVT share                 fdeq_lane    15.1% (2,353 of 15,584 cells)               32%          pass
SLVT share                 fdeq_slice   25.1% (5,324 of 21,235 cells)               32%          pass
gated flip-flops           fdeq_lane    2,699 of 2,700, root gate present           90%          pass
gated flip-flops           fdeq_slice   87.5% of 3,500                              90%          fail
lane clock pins            fdeq_slice   4 lanes on the free clk_core                free clock   pass
cell power, full load      both         13.272 mW (macros 22.119 mW apart)          none         -
idle power                 both         1.024 mW, 7.7% of full load                 15%          pass
one-in-four power          both         4.451 mW, 33.5% of full load                40%          pass
SRAM enables, idle cycles  both         0 on 27,040 idle cycles in 6 runs           0            pass
flat setup, func SS        both         +89.0 ps                                    0            pass
flat hold, func SS         both         -9.2 ps                                     0            fail
flat hold, func FF         both         -12.4 ps                                    0            fail
floorplan check            both         pass at both levels                         own script   pass
four states after reset    both         no script to run                            run passes   fail
=========================  ===========  ==========================================  ===========  ======

The bist mode timed as func, and shift met setup by 4.8 ns with the same
hold misses. The scan runs shifted every chain from an unknown state, and
each chain's length and polarity came from the shift itself. The chains of
each level together held exactly the scan flip-flops of its netlist.

3 Misses
========

Of the top's 3,500 flip-flops, 437 have no clock gate. Most sit in the merge
(205) and the retrain bus (143), and the rest are spread over the training
store, sequencer, inversion, distribution, control port and BIST controller::

  clock_gating fdeq_slice: 87.5% of flip-flops gated, limit 90%, ungated such as u_bist.bist_done$_SDFFE_PP0P_
  clock_gating fdeq_slice: FAIL 87.5% of 3500 flip-flops gated (limit 90%), 0 behind two gates or more, 4 lanes on the free clk_core

Gating the merge's pipeline registers by valid would close the gap. That is
an RTL change and is left to the top's RTL.

The flat hold misses at SS are 168 endpoints, all reached from input ports
with no minimum delay: 124 port registers of the distribution, 43 of the
control front end and one scan input of the inversion. The worst are
scan_in[18] and fdi_data[85]::

  Startpoint: scan_in[18] (input port clocked by clk_core)
  Endpoint: u_inv.g_mult[1].u_cmul.p_re[27]$_DFFE_PP_
           -9.2   slack (VIOLATED)

The placed netlists have had no hold repair and no clock tree, so this is
expected to change after the tree. No endpoint inside a lane missed setup
or hold.

The four-state run after reset needs ``tools/xprop_run.sh``, which does not
exist yet, so that check fails as it should. All three misses stand in
signoff/pending.

4 Fixes found on the way
========================

Two faults of the first power runs were mended before this run. The
simulator escapes dots, brackets and dollar signs in instance names of its
activity file, which the power analysis did not match, so every backslash
is now taken out of a copy. A second run then read activity from an earlier
top netlist, and the check failed on its coverage. The netlists are now
copied by content, so that a changed netlist makes every result from it
stale. Both are shown below.

====================================  =================================  ==============================
Fault                                 Before                             After
====================================  =================================  ==============================
escaped names in the activity file    80,148 of 353,574 pins without     0 pins without activity
                                      activity
activity from an earlier netlist      99.0% of pins annotated, FAIL      100.0%, rerun on the new copy
====================================  =================================  ==============================

5 Seen to fail
==============

Each check was run once on a faulty input from ``tests/cases``, and each
exited with status 1. The netlist cases are sed scripts, applied to a copy
of the lane's placed netlist in build/own/cases, as their headers show.

===================================  ================================================================================
Case                                 Failing lines
===================================  ================================================================================
own_scan_enable_low.sed              ``chain 3: the marker never reached scan_out``,
                                     ``lane 0: chains hold 2025 flip-flops, the netlist 2700``
own_slvt_heavy.sed                   ``FAIL 66.2% SLVT, 10324 of 15584 cells (limit 32%)``
own_root_ungated.sed                 ``clk also feeds 1 pins beside the root gate, such as reset_n_q$_DFF_P_/CLK``
own_power_partial.saif               ``power workload: FAIL, activity on 0.0% of pins (2 of 353311), 99% needed``
no activity file                     ``power workload: FAIL, no build/own/cases/missing.saif``
own_power_idle_high.txt              ``power_ratio: FAIL idle 18.8% of full load (2.500 of 13.273 mW, limit 15%)``
own_sram_idle_enabled.log            ``sram_idle: FAIL 4 SRAM enables on 12666 idle cycles in 2 runs``
OWN_STAGE=final, no final netlist    ``flat_timing func SS: FAIL, no build/fdeq_slice/final.v``
OWN_STAGE=final on placed netlists   ``flat_timing func SS: FAIL, no build/signoff/fdeq_slice/parasitics/SS.spef``
no tools/xprop_run.sh                ``xprop: FAIL, tools/xprop_run.sh is missing``
===================================  ================================================================================

The gating check also failed on the real top, as section 3 shows. The
floorplan check's own faults are recorded with the flow checks.

6 Not checked
=============

The following were not run or rest on stand-ins:

- No parasitics and no clock trees exist yet, so power and flat timing
  ran on placed netlists with ideal clocks. ``OWN_STAGE=final`` switches
  both to the final netlists and sign-off's extracted parasitics.
- The power windows were found by RTL runs with registers starting at
  zero. In four states the lane's coefficient-bank and multiplier
  assertions fire at 471 ns and 1,412 ns on unknown values, before the
  lanes' reset has reached them. The netlist runs themselves start from
  unknown values and showed no bench error inside the windows.
- SRAM enables were counted in the three power workloads only. The other
  bench runs count them too, but under sign-off's bench check.
- The scan check shifts only. Capture through the functional paths is
  not simulated.

Run own-2: own checks on the final netlists
===========================================

``make own-checks OWN_STAGE=final`` ran on the final netlists of commit
``746bd48`` (the layouts that signoff-lane-2 and signoff-slice-2 judge),
with sign-off's extracted parasitics of both levels. Power and flat timing
were run again after two script faults that the first pass showed (the
power wrapper named the bench's error count where the bench no longer keeps
it, and the flat link needed the hierarchy to read a lane's parasitics by
instance). The results are listed below. Every power figure rests on the
SRAMs' typical-only views and is an estimate.

=========================  ===========  ==================================================  ===========  ======
Check                      Level        Figure                                              Limit        Result
=========================  ===========  ==================================================  ===========  ======
scan shift                 fdeq_lane    4 chains of 675                                     every flop   pass
scan shift                 fdeq_slice   16 lane chains of 675, top 1,139, 1,137, 1,136, 89  every flop   pass
SLVT share                 fdeq_lane    11.5% (1,976 of 17,121 cells)                       32%          pass
SLVT share                 fdeq_slice   21.8% (5,216 of 23,886 cells)                       32%          pass
clock gating               fdeq_lane    100.0% of 2,700 flops, root gate present            90%          pass
clock gating               fdeq_slice   97.0% of 3,501 flops                                90%          pass
idle power                 slice        2.06 of 22.59 mW, 9.1%                              15%          pass
one slot in four           slice        7.14 of 22.59 mW, 31.6%                             40%          pass
SRAM enables, idle cycles  slice        0 on 27,040 idle cycles in 6 runs                   0            pass
flat timing, SS            slice        setup +12.0 ps, hold +25.7 ps                       0            pass
flat timing, FF            slice        setup +149.0 ps, hold +8.4 ps                       0            pass
floorplan                  both         lane and top targets                                             pass
four-state after reset     slice        no unknown on 600 core and 60 control edges                      pass
=========================  ===========  ==================================================  ===========  ======

The top's gating rose from 87.5% to 97.0% with the own gates of the merge's
first stage and the estimate register (commit ``07bbae4``).

Run own-3: own checks on the final netlists of commit 2c2dfb0
==============================================================

``make own-checks OWN_STAGE=final`` ran on the final netlists of commit
``2c2dfb0``, which signoff-lane-3 and signoff-slice-3 judge, with sign-off's
extracted parasitics of both levels. The lane's netlist is that of own-2
(``c5734b65``) and the top's is new (``f9904900``). Every check passed, with
the figures below. Every power figure rests on the SRAMs' typical-only views
and is an estimate.

=========================  ===========  ==================================================  ===========  ======
Check                      Level        Figure                                              Limit        Result
=========================  ===========  ==================================================  ===========  ======
scan shift                 fdeq_slice   16 lane chains of 675, top 1,137, 1,138, 1,137, 89  every flop   pass
SLVT share                 fdeq_lane    11.5% (1,976 of 17,121 cells)                       32%          pass
SLVT share                 fdeq_slice   23.3% (5,876 of 25,218 cells)                       32%          pass
clock gating               fdeq_lane    100.0% of 2,700 flops, root gate present            90%          pass
clock gating               fdeq_slice   97.0% of 3,501 flops                                90%          pass
idle power                 slice        2.33 of 23.10 mW, 10.1%                             15%          pass
one slot in four           slice        7.47 of 23.10 mW, 32.3%                             40%          pass
SRAM enables, idle cycles  slice        0 on 27,040 idle cycles in 6 runs                   0            pass
flat timing, SS            slice        setup +3.1 ps, hold +25.9 ps                        0            pass
flat timing, FF            slice        setup +150.6 ps, hold +7.6 ps                       0            pass
floorplan                  both         lane and top targets                                             pass
four-state after reset     slice        xprop passes                                                     pass
=========================  ===========  ==================================================  ===========  ======

Flat setup fell from +12.0 to +3.1 ps, on the output ports::

  3.1 u_merge.fdo_data[75]$_SDFFE_PP0P_ -> fdo_data[75]
  3.6 u_merge.fdo_data[68]$_SDFFE_PP0P_ -> fdo_data[68]

The fences put the output registers beside their pins, and hold repair
then padded the short paths with up to three buffers (about 110 ps at SS).
Flat timing counts the port budget from the mean over every register, the
lanes' included, which lies about 20 ps before the output registers, where
the top's own sign-off counts it from the top's registers and reads these
paths with more than 22 ps to spare. The ECO's trim of hold buffers judged
the top's view alone and left them. Flat hold at FF fell from +8.4 to
+7.6 ps.

Run own-4: own checks on the final netlists of commit 827e6a7
==============================================================

``make own-checks OWN_STAGE=final`` ran on the final netlists of commit
``827e6a7``, which signoff-lane-4 and signoff-slice-4 judge. The lane's
netlist is that of own-2 and own-3, and the top's is new (``3c182d67``),
with 160 hold buffers fewer. Every check passed. The figures that differ
from own-3 are listed below, and the others are those of own-3.

=========================  ===========  ==================================================  ===========  ======
Check                      Level        Figure                                              Limit        Result
=========================  ===========  ==================================================  ===========  ======
SLVT share                 fdeq_slice   23.4% (5,876 of 25,105 cells)                       32%          pass
idle power                 slice        2.33 of 23.09 mW, 10.1%                             15%          pass
one slot in four           slice        7.47 of 23.09 mW, 32.3%                             40%          pass
flat timing, SS            slice        setup +13.8 ps, hold +25.9 ps                       0            pass
flat timing, FF            slice        setup +150.6 ps, hold +7.5 ps                       0            pass
=========================  ===========  ==================================================  ===========  ======

The worst flat setup paths are still the output ports, now with margin::

  13.8 u_merge.fdo_data[7]$_SDFFE_PP0P_ -> fdo_data[7]
  14.5 u_merge.fdo_data[188]$_SDFFE_PP0P_ -> fdo_data[188]

The worst flat hold path at FF is fdi_type[0] into the port register of
``port_training`` (+7.5 ps).
