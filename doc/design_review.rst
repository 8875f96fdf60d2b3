.. ============================================================================
.. design_review.rst : review findings and their coverage
.. ============================================================================

=============================
Simpsonite-FDEQ design review
=============================

1 Scope
=======

The plan was read against the requirements before any design work, with
concrete cases worked through its area, pin counts, timing budgets, clock and
power plans and hazards. A second reading of the revised plan added findings
R-13 to R-16, and a reading of the landed layout and bench added L-17 to
L-22. The change of release 1.1, the register HDR_ERR_INFO, was read as the
interface specified it, without its patch, which added E-23 to E-29. The
1.25 GHz grade of release 2.0 changes the architecture's clock, so its plan
(specification, section 12) was read with the requirements and the
specification before the RTL changed, which added G-33 to G-37. G-30 to G-32
are the two path classes that release 1.1's figures showed at 800 ps and the
budget of the 1.0625 GHz grade. Release 2.1's clock distribution and group
gates (specification, section 13) were read against the requirements,
release 2.0's records and RTL, which gave CK-1 to CK-5, and its written plan
was read once more before the layout, which gave CK-6 to CK-8. Release
2.2's reset change, trunk rule, branch trim and hold step (specification,
sections 7.2 and 13.6) were read against the requirements and release 2.1's
RTL and records, which gave RM-1 to RM-4, and the written plan was read
once more before the RTL and the clock scripts changed, which gave RM-5 and
RM-6. The locked testbench's first run of the changed RTL gave RM-7, and the
runs of the lane's and the top's clock after the first layout of release
2.2 gave RM-8 and RM-9. Release 3.0's move into the chip's slot of 310 x
194 um was read against the requirements and release 2.2's records before
the plan was written, which gave AR-1 to AR-5, and the written plan
(specification, section 14) was read once more before the floorplan
scripts changed, with cases worked on release 2.2's layout and a scratch
placement and global route of the first candidate, which gave AR-6 and
AR-7. The own clock check of the first layout on the slot gave AR-8. The
spare cells of release 3.1 were read against the requirements, release
3.0's specification, flow, own checks and the sign-off command's notes
before the plan was written, which gave SP-1 and SP-2. A fresh reviewer
worked cases through the written plan (specification, section 15) before
the flow was committed, with release 3.0's layout and the kit's tables,
which gave SP-3 to SP-9. The first layouts with spares gave SP-10 and
SP-11, and the release run SP-12. Cases worked against release 3.1's RTL
and the specification gave HB-1 and HB-2, and a reading of CI, the
documents and the layout comments against the requirements and the scripts
gave HB-3 to HB-5. Every finding below
changed the specification or
the interface, except where the fix column says otherwise. Bench runs are
named by their plusargs (for example test=gate).

2 Findings
==========

The findings, their fixes and the test or run that covers each are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With every lane port registered below the root gate, the gate closes
       after a burst and freezes its own enable, so the second burst is
       lost. In reset the gate never opens, and in shift the registered
       test_mode never reaches the gate.
     - serious
     - Enable register on the lane's free clock ahead of the gate, test_mode
       straight to the gate's test enable, enable = reset pending or BIST or
       busy, busy held until the lane's last output.
     - test=gate, the four-state check after reset, the scan shift
       simulation with idle lanes
   * - DR-2
     - Training spectra written while the lanes are idle are lost, because
       the store was on a gated lane clock.
     - serious
     - The store runs on the top's clock through its own write and read
       gates.
     - test=train_load
   * - DR-3
     - A core reset between a write's acknowledge and the host's request
       falling makes the core perform the write again and acknowledge twice.
     - serious
     - The core serves nothing after its reset until the front end has
       answered with the request low. The front end holds ctl_ack low
       meanwhile and does not re-issue an acknowledged access.
     - test=reset_core, test=reset_ctl
   * - DR-4
     - BIST entered mid-burst reads March data out as egress, and ONUs stay
       trained against erased estimates after BIST.
     - serious
     - In BIST, ingress is ignored, egress is low and the delay-line
       tracking is cleared. BIST clears every trained flag as it starts, and
       the store is reloaded.
     - test=bist_mid, test=bist
   * - DR-5
     - Payload with no header, a header broken by another ONU, or a
       singular channel leaves W undefined or far outside 12 bits.
     - serious
     - Retrain only after a valid header of the same ONU, untrained payload
       leaves as zero, \|det\|^2 floored to W = 0, W saturated, sticky
       SINGULAR and SATURATED bits.
     - test=headers
   * - DR-6
     - Sixteen estimates reach the single inversion input within four
       cycles with nowhere to wait.
     - serious
     - The sequencer pulls estimates at the inversion's rate in bin order,
       and each lane updates its estimate macro on request.
     - test=workload, first synthesis count of the top
   * - DR-7
     - A header of 3 pairs needs a division by 3 for its average.
     - serious
     - N is 1, 2, 4 or 8, so the average is a shift. Any other header gives
       no retrain and sets HDR_ERR.
     - test=headers
   * - DR-8
     - Lane port budgets from the ideal clock leave no room for the lane's
       insertion delay and clock-to-output at SS.
     - serious
     - Port delays count from the mean clock arrival at the port registers,
       and the top tree delivers each lane's clock early by the lane's
       insertion delay.
     - placed and routed timing of each level at SS and FF, flat timing
       across both levels
   * - DR-9
     - Filler blocks kept the lanes and the delay lines running on an idle
       line.
     - serious
     - fdi_valid is low between bursts. OTHER is only a block inside a
       burst.
     - test=idle (SRAM enable count), the idle power ratio
   * - DR-10
     - The lane row needed 371 um against a 360 um outline.
     - minor
     - Outline of 375 x 234 um.
     - the floorplan check in CI
   * - DR-11
     - The coefficient read was issued before its address left the delay
       line.
     - minor
     - Delay line read at 3 + L, coefficient read at 4 + L from registered
       tags, D unchanged.
     - test=workload, lane timing
   * - DR-12
     - The shortest burst contradicted the range of N.
     - minor
     - Shortest burst of one pair and 16 payload blocks, full load built
       from it.
     - test=workload
   * - R-13
     - A core reset of about 4 cycles falls between two clk_ctl edges, so
       the front end never sees it and keeps its request high, while the
       core waits for the request to fall. The port hangs.
     - serious
     - The core holds a reset flag until the front end has answered it
       through a return handshake with the request low. The front end then
       issues the unacknowledged request again.
     - test=reset_core (resets of 1 and 4 core cycles)
   * - R-14
     - A core reset that ends inside a TRAIN_X block lets slots 2 and 3
       through, and the cut header is taken as valid, storing a wrong
       estimate for half the bins.
     - serious
     - After a core reset or BIST, ingress is ignored until a valid cycle
       with fdi_slot = 0, so the cut header loses its TRAIN_X and gives no
       retrain.
     - test=reset_core, test=bist_mid
   * - R-15
     - An asynchronous reset edge reaches synchronous-reset logic inside a
       setup window and can corrupt a training store write, which the
       store's survival across reset does not allow.
     - serious
     - Both edges of each reset are synchronized, and the synchronized
       reset is timed as an ordinary path to flops, gate enables and SRAM
       controls.
     - sign-off timing and crossings of the reset synchronizers
   * - R-16
     - An access interrupted by a reset of either side can be performed
       twice, which the plan ruled out.
     - minor
     - No change to the logic, because a reset can destroy the record of a
       completed access. The specification states that an interrupted
       access may be performed twice and that the host lowers ctl_req while
       rst_ctl_n is low.
     - test=reset_core, test=reset_ctl (acknowledged accesses counted
       exactly once)
   * - L-17
     - No bench run sent a broken block, and a TRAIN_X block split by idle
       cycles retrained where section 2.1 gives no retrain.
     - serious
     - A cycle without a slot inside a block breaks the block, as a slot out
       of order does (RTL change after the freeze).
     - test=headers (broken block cases 0 to 8)
   * - L-18
     - A lane's root gate held open changed no test result.
     - minor
     - No change to the logic. The bench counts the root-gated clock of each
       lane and fails on an edge outside the windows of section 7.5.
     - every bench run, test=idle and test=quarter above all
   * - L-19
     - The header tracker's broken-slot branch was never reached.
     - minor
     - No change to the logic. Reached by the broken-block cases.
     - sign-off coverage of the top
   * - L-20
     - The top met setup by 3.1 ps on the frequency-domain inputs, with
       their port registers up to 90 um from the pins and hold buffers sized
       on estimated clock arrivals.
     - serious
     - Port registers are fenced beside their pins during placement, and
       the ECO takes out hold buffers of late paths that hold does not
       need.
     - sign-off timing of the top (+21.6 ps), record slice_closure
   * - L-21
     - Detailed routing of the top started with global route overflow.
     - minor
     - Reduced but not removed. The remaining edges are one track over on
       M4 beside the grid's via stacks under the lanes' pins.
     - global route report of the top, record slice_closure
   * - L-22
     - clk_core reached the top's registers at 469 ps at SS, and OCV takes
       5% of it on every port path.
     - minor
     - The top's tree lost its BUFx4, which took 58 ps on the trunk to the
       lanes. The lanes' own 254 ps stays.
     - sign-off clock figures of the top (422.8 ps), record slice_closure
   * - E-23
     - The change asked for a clear of HDR_ERR_INFO on leaving memory BIST,
       exactly as STATUS, but STATUS is not cleared by BIST. A capture held
       through a BIST run reads either zero or 0x8000_0107.
     - moderate
     - The register follows STATUS.HDR_ERR, which is its valid bit, so BIST
       clears neither. The interface says so.
     - test=bist_mid (capture read during and after BIST)
   * - E-24
     - A training block near the end of a retrain counts as an error or
       starts a header, and the documents gave no cycle for that end.
     - moderate
     - The interface gives the window, slot 0 at the port register in
       cycles t_p + 1 to t_p + 100, as the sequencer implements it.
     - test=headers (TRAIN_X during a retrain). The window's last cycles
       are not tested.
   * - E-25
     - A valid header replaced by a new TRAIN_X of its own ONU, or
       discarded by another ONU, counted in the sequencer but not in the
       specification's list, so COUNT could read 0 or 1.
     - moderate
     - The interface lists every block decision that counts and the ONU it
       captures.
     - test=headers for the invalid headers and retrain cases. The model
       still leaves the two cases of valid headers open, so the bench does
       not check them.
   * - E-26
     - A header left open when BIST starts could count an error at the next
       block, with no entry latency given.
     - moderate
     - The interface states that BIST entry discards an open header with no
       error, and that none is counted while BIST is active in the core.
     - test=bist_mid (a header error sent during BIST is not counted). A
       header cut by BIST is left open in the model.
   * - E-27
     - No row said what HDR_ERR_INFO reads after either reset, or what a
       clear replayed after a core reset does to a capture made since.
     - moderate
     - Rows for both resets and for the replayed clear are added to the
       requests that meet.
     - test=reset_core, test=reset_ctl (read in the first cycle after each
       reset ends)
   * - E-28
     - The rows on a clear or a read in the cycle of a capture named no
       cycle, so a bench could not aim at them, and a read could mix two
       cycles.
     - moderate
     - The capture is given at edge k + 2 of its slot 0, and a read returns
       the register of one core cycle. The order within that cycle can't be
       seen at the ports, so the bench checks that each read and clear
       agrees with one of its possible cycles.
     - test=collide (clears, writes of 0x6 and reads swept over nine cycles
       around a capture or a count)
   * - E-29
     - At full load a header error between the host's read of
       HDR_ERR_INFO and its clear is cleared unseen.
     - minor
     - No change, since the register clears with HDR_ERR as asked. The
       interface states the limit.
     - none
   * - G-30
     - fdi_valid drives the enable of the clock gates of the ingress port
       registers. At 800 ps only 280 ps lie inside the period, the gate is
       clocked about 150 ps ahead of the mean and its enable check takes
       63 ps, so the path misses by about 27 ps, and placement and sizing
       reach only the pin buffer and the wire.
     - serious
     - The ingress port registers load on every cycle without a gate
       (specification, section 12.2). Their content is read only with
       port_valid. The top's gated share falls to about 91%.
     - run grade-1 (the miss, -19.2 ps on release 1.1); the clock gating own
       check and test=idle power on release 2.0; the twelve bench runs at
       800 ps
   * - G-31
     - The retrain reads a bin's header sums one cycle after the last
       training block's products reach them. A register stage between the
       port registers and the accumulators that does not also delay the
       sequencer's first request loses the last TRAIN_Y block of bin 0 on
       every retrain.
     - serious
     - No stage is added. The specification states the rule and the
       request delay of each fallback, with its last coefficient write.
     - test=headers and test=workload at 800 ps, which check every egress
       bin of a retrained ONU
   * - G-32
     - 65% of 941 ps is 611.65 ps. A constraint that computes the
       frequency-domain budget from the period gives less than the 612 ps
       that the limits hold, and the 1.0625 GHz sign-off fails its port
       check.
     - moderate
     - One grade setting gives both values of each grade, 941 and 612 ps,
       800 and 520 ps.
     - the sdc check of signoff/fdeq_slice.toml on release 2.0's layout
   * - G-33
     - The plan kept the frequency-domain ports on fenced port registers,
       which release 1.1's layout already had, so nothing acted on the 296
       endpoints of that class.
     - serious
     - The outputs meet once resynthesized. The inputs are bound by hold,
       since the 5% derates on about 250 ps of insertion at the fast
       corner ask 60 ps of the input path, which its hold buffers spend
       about 2.5 times over at the slow corner. SLVT clock buffers cut the
       insertion, and the ECO takes the inputs' hold buffers off and
       repairs their hold again with SLVT buffers alone, 4 ps above the
       hold margin.
     - runs grade-5 to grade-9; the setup and hold of
       signoff/fdeq_slice_1250.toml (+21.2 and +10.2 ps in signoff-2)
   * - G-34
     - The RTL ties the retrain window to DELAY_L, and the specification's
       section 2.5 ended it at the last coefficient write. A fallback with
       L = 99 would move the window that HDR_ERR shows at the ports, so a
       TRAIN_X at t_p + 100 would open a header in place of an error.
     - moderate
     - Section 2.5 now gives the window of the interface, t_p + 1 to
       t_p + 100. A fallback that moves L must keep that window by a
       constant of its own.
     - none at 2.0, where L stays 100
   * - G-35
     - The fallback stage in the inversion was given as INV_LAT = 13, but
       the product that misses sits inside the shared multiplier, whose
       four dependent product levels each gain a cycle. A stage in the
       lane's multiply covers two of the four lane classes only.
     - minor
     - The specification lists one fallback a class, with its L, EST_LAT,
       INV_LAT = 16 for the inversion, and its last write.
     - none, since no fallback is taken
   * - G-36
     - The scan ports were timed at the core clock in func and bist against
       half the period, although they carry data only in shift. The
       distant lanes' scan ports then drew repairs and SLVT cells.
     - moderate
     - Their setup checks are cut in func and bist and their hold checks
       kept. The interface states that scan_out is not sampled outside
       shift.
     - the flat timing own check, which fails if a path from scan_in ends
       anywhere but a scan input whose scan enable is held at 0; the
       exceptions check of both top configurations
   * - G-37
     - The interface gave clk_core only as 941 ps, so a bench written from
       it would run the old grade alone.
     - minor
     - The port table gives both grades.
     - none (document)
   * - CK-1
     - A distribution gate enabled by the lanes' busy drops the first two
       slots of every burst: stage 1 loads one edge after the port
       register, but a busy registered from port_valid, and a further
       enable register, first open the gate two edges later. An enable
       from fdi_valid at the pin is G-30's path with the gate further
       upstream.
     - major
     - Each group's enable is high before its first loading edge, derived
       cycle by cycle. The distribution's is port_valid, stage_valid and
       lane_valid into the gate with no further register, and no group
       enable comes from a pin.
     - the locked bench; the comparison with release 2.0 (make compare),
       whose every case fails on tests/cases/compare_dist_enable_late.sed
   * - CK-2
     - Registered reset and BIST terms miss a one-cycle core reset, so a
       gated BIST controller keeps its old result where a BIST read must
       return zero, and BIST starts a cycle late. A gate over the
       bist_mode synchronizer never lets BIST start.
     - major
     - The synchronized core reset and bist_active enter every group
       enable directly, and the reset and BIST synchronizers stay on the
       free clock.
     - make compare cases reset_one_cycle_bist_read (fails on
       compare_bist_short_reset.sed) and bist_done_cycle (fails on
       compare_bist_enable_registered.sed)
   * - CK-3
     - The top's trunk cannot cut the insertion much: lane 3's pin lies
       346 um from clk_core, about 138 ps with SLVT buffers, and the lane's
       own tree takes 215 ps.
     - moderate
     - No insertion target beyond release 2.0's 357.6 ps at SS, skew at
       most 25 ps, and the lane's tree changes only for a cause shown in
       the breakdown.
     - the own check clock_targets on the sign-off extraction
   * - CK-4
     - A drop-in hides what the chip must re-align: its tree follows the
       slice's mean insertion at SS and FF, and its test program the
       chain lengths.
     - moderate
     - Pins, order, outline and function stay. The integration notes
       republish the insertion at SS and FF and the chain lengths, and
       say what the chip re-aligns.
     - the hand-off's clock table and the scan shift check's chain lengths
   * - CK-5
     - est_count has no reset and only retrain_start clears it. Behind a
       gate with a registered retrain term, a retrain cut by a reset at
       about t_p + 20 leaves it near 5, and every later retrain writes each
       W into another bin.
     - major
     - A register that only an event clears stays on the free clock or
       has that event in its group's enable without a register. The
       specification, section 13.2, names each such register.
     - make compare case reset_mid_retrain, which fails on
       compare_est_count_gated.sed
   * - CK-6
     - The enable timing assumed that a gate leads its registers by at
       most 260 ps, but the clock script could hang a gate on the trunk's
       root, about 30 ps from the pin, which gives a lead near 320 ps and
       leaves lane 0's out_valid term about 7 ps at 800 ps.
     - moderate
     - Group gates hang only on the trunk's centre and branch nodes, and
       the clock script stops when a gate leads its registers by more
       than 260 ps. The specification's section 13.4 takes its figures
       from the layout.
     - the clock stage's gate lead lines; sign-off's setup checks of every
       gate enable in func and bist
   * - CK-7
     - The enable derivation for lane-pin terms gave 77 and 218 ps where
       its own terms give 67 and 208 ps, and est_valid from lanes 0 and 3
       crosses up to 160 um, not 100.
     - minor
     - Section 13.4 is derived again with the gate's setup time and the
       distances of the layout.
     - none (document); the layout's enable slacks are recorded in
       runs/clock_2_1.rst
   * - CK-8
     - The plan's idle clock figure of 1.83 mW did not match the sum of its
       parts, 1.80 mW.
     - minor
     - Section 13.1 states that 0.03 mW of the 1.83 mW is the clock
       cells' leakage.
     - none (document)
   * - RM-1
     - A check of the assertions alone cannot see a memory write that
       lands after the reset. With lane 0's coef_we high in the reset
       cycle R, the bank's write register loads 1 and the memory is written
       at the end of R + 1, while coef_in_time sees nothing and the ports
       match. A fix in the top alone passes the assertions and leaves 21
       positions that write a memory after the reset.
     - major
     - The sweep's pass condition bounds each lane's coefficient and
       estimate memory write enables from the edge after the reset to the
       lane's next request, besides the assertions, and it must fail on
       release 2.1 at positions of both kinds.
     - make compare case reset_sweep, which fails on release 2.1's RTL at
       every seed and on tests/cases/compare_lane_reset_late.sed
   * - RM-2
     - A case with every lane's root gate closed cannot fail on release
       2.1: the gate stays open for LANE_HOLD after the last ingress, so a
       closed lane has drained, and only the delay line's pointer misses
       the reset.
     - minor
     - The drain argument stands in section 7.2, and the case runs as a
       regression on both copies.
     - make compare case reset_gate_closed, which fails on
       tests/cases/bench_root_gate_open.sed
   * - RM-3
     - The lane's registered reset cannot move to the free clock: a
       register there beside the root gate fails the own gating check and
       still clears the lanes an edge late. An OR of the pin's reset into
       the gate's enable fails the same check.
     - major
     - The lanes take the top's stretched reset (core reset and the
       merge's reset_q) and clear on it directly, with no register of
       their own. The control port stays on the core reset.
     - the own gating check; sign-off timing of the lanes' rst_n at 800
       ps; make compare case reset_sweep
   * - RM-4
     - A side-by-side run cannot pass while the reference's assertion
       fires, and ignoring the exit status would also ignore the new
       copy's assertions.
     - moderate
     - Assertion reports are counted by the copy that gave them: none
       under the RTL under test, at least one under release 2.1 in the
       sweep.
     - the verdict of make compare, seen to fail on a log without the
       reference's reports
   * - RM-5
     - The claim that no lane memory is written after a reset until the
       lane's next request or coefficient write fails when BIST starts
       right after the reset: the BIST collar writes every memory with no
       request first.
     - minor
     - Section 7.2 names memory BIST as the third event that may write
       after a reset. The sweep's bound window also ends at BIST.
     - make compare case reset_sweep (window ends at seq_req or
       bist_mode); case reset_one_cycle_bist_read
   * - RM-6
     - The lane's port table still called rst_n the synchronized core
       reset and accepted ingress from the second cycle after it rises,
       which held only with the lane's own reset register. The merge's
       comment said the same.
     - minor
     - The interface gives rst_n as the stretched reset, low in the reset
       cycle and the next, ingress accepted from the first cycle after it
       rises, and the reset rule. The merge's comment is corrected.
     - none (document)
   * - RM-7
     - With the lanes on the stretched reset and the lane's own reset term
       in its root gate's enable, a closed gate stays open for the edge
       that ends R + 2, one edge after the window in which the locked
       testbench lets a root gate pass edges after a reset. Every one of
       its runs failed on the first reset.
     - major
     - The lane's enable register takes BIST and seq_gate_en alone, and the
       top raises seq_gate_en while the synchronized core reset is low.
       A closed gate then opens for the edge that ends R + 1 only, as in
       release 2.1, and the lane clears there on the stretched reset.
     - the locked testbench (every run counts root gate edges outside
       their windows); make compare case reset_sweep
   * - RM-8
     - The lanes' clock trees, built again for the reset change, took 0.61
       mW more at full load, and the slice's standard cells missed the
       power targets (28.622 against 28.384 mW): 45 free-running leaves
       above the lane's 222 gates, 4.9 gates each.
     - major
     - The lane's sink clusters are formed for an SLVT BUFx4, which gathers
       about ten gates under a leaf (specification, section 13.6). The
       flow changed, not the design.
     - own check power (runs lane-clock-1 to lane-clock-10, own-8,
       release-7)
   * - RM-9
     - The top built again on the new lane: its latest register at FF,
       fdo_valid beside its port in the north-west corner, came 8.5 ps
       after all others on sign-off's extraction (FF spread 26.68 ps),
       where the flow's extraction read it 6 ps earlier; and a clk_ctl
       gate from synthesis gave 60.8 ps of clock slew at TT against 60.
     - major
     - The final stage sizes the cells that clock the latest register at
       FF alone; the ECO stage makes a gate whose registers see over 80 ps
       of slew at SS its SLVT twin before the port budgets and the hold
       repair. The flow changed, not the design.
     - own check clock on sign-off's extraction and sign-off's clocks
       check (runs clock-34 to clock-37, release-7)
   * - AR-1
     - The die-area goal of 60,140 um2 was called locked while both top
       limits files still read 68,675 um2, which release 2.2 meets: a
       pending row would list nothing that fails, and a project copy at
       60,140 would fail the lock check.
     - major
     - Both top limits files set the goal at most 60,140 um2, and the
       first commit of release 3.0 copies them; die_area_um2 stands in
       signoff/pending with release 2.2's figure until the new outline
       lands.
     - the lock check in CI and in the release run
   * - AR-2
     - Clones of releases 2.2, 2.1, 2.0, 1.1 and 1.0 carry 68,675 um2 in
       both top limits files, so beside the new lock the lock check fails
       in two of four configurations and --release cannot pass.
     - major
     - Earlier releases sign off beside a lock folder made from their own
       commit's limits files and testbench (scripts/release_lock.sh), or
       with no lock beside them; the README gives the procedure.
     - one lock check of release 2.2 beside such a folder (LOCK PASS) and
       beside the new lock (LOCK FAIL), run lock-1
   * - AR-3
     - At fixed current, 12 bumps a net against 14 take the top's VSS drop
       to 1.572% x 14 / 12 = 1.834%, over the 1.8% share, and the worst
       node of release 2.2, lane 3's supply node, keeps one VSS bump
       column on the centred 6 x 4 array. No estimate existed before
       sign-off.
     - major
     - The grid is sized for the worst lane's node on both rails with a
       table of each lane's bumps for each origin, and an estimate is
       named and compared with release 2.2's sign-off figures on both
       rails before outlines are compared (section 14.5): wider M9 and M8
       straps and the origin (45, 30) um.
     - make ir-estimate (runs ir-1 to ir-11), sign-off's ir check of both
       levels, the summed IR of make handoff
   * - AR-4
     - Two layouts of release 2.2's RTL differed by 0.65 mW at full load,
       so a target of release 2.2's own figures can be missed by a new
       placement with nothing wrong.
     - moderate
     - The power targets stay release 2.2's (2.25 / 8.84 / 28.55 mW and
       not above release 2.1's 1.741 / 8.307 / 28.384 mW), and release
       3.0's figures are published beside release 2.2's (section 14.7).
     - own check power_targets on release 3.0's final netlist
   * - AR-5
     - The top's floorplan reads the lane's abstract, which is built from
       the lane's final layout, so a reshaped lane cannot be judged by a
       top floorplan alone.
     - moderate
     - Candidate B's lane of 67 x 151.2 um was laid out in full first, with
       its utilization, timing at both grades and IR (section 14.6).
     - runs outline-3 to outline-5
   * - AR-6
     - Candidate A's global route ended 1,540 tracks over the derated
       capacity (release 2.2: 18), 114% in its tightest area, all on M2,
       M4 and M6 between x = 180 and 200 um: lane 2's training macro stood
       at x = 187.6 um under the band's most crossed cut (about 1,170
       nets), where only 14.3 um of M2 and M4 remain above it. The east
       trunk feeder, routed through that area, read 580 ps of slew at SS
       on global-route wires (365 ps in release 2.2).
     - major
     - Each training macro stands at the least crossed cut under its own
       lane, lane 2's 60 um east of the lane's west edge (section 14.2).
       The global route then ends 29 tracks over, 105% at its tightest.
     - runs outline-1 and outline-2; global route overflow of the release
       build
   * - AR-7
     - The row equation of section 14.2 compared a row counted from the
       die's west edge with the core's width, so candidate A's row of
       307.888 um read as over the 307.84 um allowed.
     - minor
     - The row ends inside the core's east edge at 308.92 um.
     - none (document)
   * - AR-8
     - On the slot's first layout the own clock check read the top's
       register spread at FF as 28.67 ps on sign-off's extraction (limit
       25): twelve fdo_data registers at 244.9 ps against 216.3 ps for the
       earliest, behind a gate that stood in the band below lane 0 and
       drove 158 um of leaf wire to the west strip. The flow's extraction
       read the same registers 6 ps earlier, so its trims saw 22.3 ps.
     - major
     - The placement stage puts each synthesized gate that clocks port
       registers alone beside them (specification, section 14.4). Sizing
       the late leaf cells, a repeater on the long wires and a margin on
       the FF spread in the trim's objective were tried first and each
       read wider at FF on sign-off's extraction.
     - own check clock on sign-off's extraction (runs slice-1 to slice-4,
       clock-38)
   * - SP-1
     - A spare flip-flop with clock, data and scan pins tied and its output
       open is an unclocked register. Sign-off's constrained check, the
       flow's endpoint check (check_setup -no_clock) and the own gating
       check ("flip-flops reach no clock port") each fail on it, and off
       the chains the scan shift simulation (fewer flip-flops on chains
       than in the netlist) and the floorplan check ("scan flip-flops on
       no chain") fail too. On the top's free branch instead, 21 spare
       flip-flops at 2.7 uW would use the 0.057 mW between release 3.0's
       idle figure and release 2.1's.
     - major
     - Spare gates have inputs tied and outputs open. A spare flip-flop
       has only D tied, is clocked from the leaf of a gate behind the
       lane's root gate or a top group gate, never the free branch, and
       stands on its level's chain (specification, section 15.3).
     - spare check (fails on release 3.0 and on an open input), the
       placement stage's clock check at every spare flip-flop, sign-off's
       timing, own checks gating, scan and power
   * - SP-2
     - The west strip's 7.9 um of rows hold the fenced frequency-domain
       port registers. About 285 of the 375 west pins and their registers
       lie north of the band, up to 144 um from its top row (y = 45.65
       um), which is about 58 ps of wire each way. Spares kept out of the
       strip would leave about 190 registers beyond a 50 um reach, or set
       the reach by the exclusion instead of deriving it.
     - major
     - Clusters stand on free sites of the strip between the port
       registers once those are placed, with every other cell locked, so
       no port register moves (specification, section 15.2).
     - spare check's reach for every register of each level; sign-off's
       port budgets of the top
   * - SP-3
     - The reach assumed x1 spares at 6.4 ps/fF, but the XOR2xp5 of the
       mix drives at 12.8 to 13.0 ps/fF with about 30 ps of its own. At
       25 um its detour costs 122 ps in the plan's own model and 139 ps
       from the kit's tables, against an allowance of 80 ps; it meets 80 ps
       at about 10.5 um.
     - major
     - The mix takes the kit's XOR2x1 (14.7 um at 80 ps, 95 ps at the
       20 um reach), and the specification gives each kind's reach and
       what a change through an XOR2 needs (section 15.2).
     - scripts/spare_reach.py (run reach-1); spare check on both levels
   * - SP-4
     - The delay formula charged the spare at the tables' 20 ps input
       slew, while an INVx1 into 25 um of wire gives about 75 ps. From
       the tables with the slew carried, a detour at 25 um costs 85 to
       94 ps for the x1 gates (NOR2x1 93.7 ps), so a path with 95 ps of
       slack would keep +1.3 ps, not +15 ps.
     - moderate
     - The reach is taken from the kit's tables with the driver's slew
       carried into the spare: 20 um (NOR2x1 20.6 um), planned at 18 um.
       The top then has 33 clusters and the lane 18.
     - scripts/spare_reach.py (run reach-1); spare check reach on both
       levels
   * - SP-5
     - The IR statement took the spares at leakage alone, but the IR
       figures are at full load, where the spare flip-flops' gates open.
       Bounded at 2.7 uW each, 152 spare flip-flops give 0.41 mW, and
       with the clusters of SP-4 about 0.58 mW, against 0.488 mW between
       release 3.0's full load and release 2.1's.
     - moderate
     - Spare flip-flops stand only behind leaf gates of units that are
       open on under 5% of cycles at full load, and a cluster with no such
       gate within 20 um has none (section 15.3). The full-load figure is
       measured.
     - own checks power and spares (full-load clocking printed)
   * - SP-6
     - The frozen setting layers = ["M1"] would hold every V1 via, whose
       pad the DEF writes on M1 (61,493 of them in release 3.0's lane), so
       moving a spare's input from its tie to a new net would fail the
       comparison on the change the plan intends.
     - moderate
     - No layer is listed; base_layers keeps the cells, their places and
       the fill (section 15.5).
     - none (document); the settings have not been run on a change
   * - SP-7
     - The change's route, an incremental global route and a detailed
       route of the touched nets, also moves neighbouring wires and the
       clock trunks on a routed database, which the sign-off command's
       notes state, while the trunk rule must hold for all 12 trunk nets
       and the top's FF spread had 1.96 ps to spare.
     - moderate
     - The change is routed from the DEF with every held net made special,
       and its configuration runs the trunk rule and the own clock check
       (section 15.5).
     - none (document); no change has been made
   * - SP-8
     - The 2.5 um planning margin does not bound later moves: from release
       3.0's placement to its final layout the lane's root-gate enable
       register moved 29.6 um and 15 top registers more than 2.5 um (the
       farthest 11.2 um).
     - minor
     - The cover counts the enable register at the place beside the clock
       pin where the clock stage puts it, and the reach is checked on the
       final layout (section 15.2).
     - spare check reach on both final layouts
   * - SP-9
     - The flip-flop's D is tied low for the lower leakage, but that holds
       only averaged over the scan input: with the scan input high, D low
       leaks 298.4 pW against 293.6 pW for D high.
     - minor
     - The specification gives the figure as the mean over the scan
       input's levels (section 15.3).
     - none (document)
   * - SP-10
     - On the first layout (run spare-1) each spare flip-flop was a sink of
       its nearest gate of any unit when the tree was built. The lane got
       34 more clock buffers (324 against 290), the top's register spread
       read 26.30 ps at SS and 27.04 ps at FF on sign-off's extraction,
       and the slice's standard cells at full load read 28.460 mW, over
       release 2.1's 28.384 mW.
     - major
     - Spare flip-flops leave their gates' nets while the tree builder
       runs and then join the nearest leaf of their gate, and only leaf
       gates of quiet units clock them (section 15.3). The flow changed,
       not the design.
     - own checks clock, power and spares (runs spare-3 and after)
   * - SP-11
     - Sign-off read the hold of scan_in[1] in the lane at +3.2 ps, where
       the flow read +10.0 ps. The lane's ECO read its constraints before
       the routed parasitics, so its port budgets counted from a register
       chosen on unrouted arrivals, 7.2 ps after sign-off's at FF.
     - moderate
     - The lane's ECO reads its constraints again once the parasitics are
       in. Sign-off then read the lane's hold at +10.5 ps.
     - sign-off slack of the lane (runs spare-2 and after)
   * - SP-12
     - The release run's equivalence check (equiv) reported the next states
       of 8 of the lane's 18 and 13 of the top's 36 spare flip-flops as
       undecided, while it proved every output, clock, reset and macro
       input. It pairs registers one to one with the synthesized netlist,
       which has no spares, and no setting names registers that were added
       after synthesis; a spare flip-flop with its clock tied would be a
       constant but an unclocked register, which its constrained check and
       the own checks fail (SP-1).
     - major
     - Every undecided flip-flop was the second of its cluster, whose D was
       on the same TIELO as the first one's, so the two had one next state.
       The second flip-flop now holds 1 (specification, section 15.3),
       which also leaks less with its scan input high, and equiv proves
       every spare. The own check equivalence, which stood in while the
       item was open, still runs.
     - sign-off equiv at both levels (runs equiv-tie-1, layout-tie-1);
       spare check, which fails on the first layout of release 3.2
   * - HB-1
     - A retrain whose payload followed its header after 116 to 127 idle
       cycles (or an OTHER block that ended 116 or more cycles before the
       payload) wrote wrong coefficients. The lanes' root gates had closed
       LANE_HOLD cycles after the last valid cycle, and the gate enable and
       lane 0's first request rose together at the trigger, so lane 0's
       gate passed its first edge one cycle after the request. The retrain
       bus numbers estimates as they arrive, so every bin got its
       neighbour's W.
     - major
     - The sequencer holds the lanes' gate enable while a header is open
       (specification, section 7.5), and the top asserts that no ingress
       bin, request or coefficient write reaches a lane at an edge its gate
       holds back.
     - test=gate (gaps of 116 and 127 cycles and an OTHER block in the gap,
       trained and untrained)
   * - HB-2
     - The header tracker kept the last block's type and ONU and an open
       header with no bound in time, so a TRAIN_Y that ended one burst
       kept the next burst's TRAIN_X from starting a header, a header cut
       at a burst's end counted its pairs into the next burst's, and a
       broken header swallowed the next burst's training blocks.
     - major
     - A burst ends at the 128th cycle in a row without a valid cycle, which
       drops the block and header state and counts a header still open as
       a header error with its ONU (specification, section 2.3; interface,
       section 3.2).
     - test=headers (a lone TRAIN_Y, a cut header before 8 pairs and before
       one pair, a broken pair, and a header whose payload comes after
       exactly 128 idle cycles)
   * - HB-3
     - CI ran the lock, design, testbench and mutants at both levels but
       not the coverage check, which the requirements ask for from RTL
       freeze on.
     - moderate
     - The ci target runs coverage at both levels. The design did not
       change.
     - make ci (run ci-13)
   * - HB-4
     - The documents said that BIST clears the trained flags on leaving,
       that a header error is counted when the next block arrives, gave no
       reset width for rst_ctl_n, gave the reciprocal within 0.2% where the
       normalizer allows 0.39%, and left seven outcomes open that a
       testbench must not guess.
     - minor
     - The documents state the design's behaviour, which meets the
       requirements. The design did not change.
     - none (document)
   * - HB-5
     - Two comments of the top's layout scripts gave 12 um channels between
       lanes (4.3 um as built) and 1.6 um straps on M8 and M9 (2.0 and
       3.0 um as set).
     - minor
     - The comments state the scripts' values. The layout did not change
       for them.
     - none (comment)
