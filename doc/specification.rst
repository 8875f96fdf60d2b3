.. ============================================================================
.. specification.rst : Simpsonite-FDEQ design specification
.. ============================================================================

=================================
Simpsonite-FDEQ specification
=================================

1 Design
========

Simpsonite-FDEQ is one slice of the training-aided frequency-domain equalizer
in a 100G coherent PON OLT receiver. The receiver has 16 slices, and each owns
16 of the 256 overlap-save bins. The upstream is 25 GBd dual-polarization QPSK
at 1.5 samples a symbol with 25% overlap, sent in bursts from up to 64 ONUs.

The slice takes 4 bins a cycle from the transform partition. It estimates each
ONU's 2x2 Jones channel from the repeated training header, inverts it, and
returns 4 equalized bins a cycle with the same tags after a constant latency.
It never stalls. The data-aided estimation follows the frequency-domain
equalizer of *A 100-Gb/s Real-time Burst-mode Coherent PDM-DQPSK Receiver*
(section Improved DSP Architecture), which derives the channel from repeated
training sequences of constant amplitude.

The block is built in ASAP7 for a core clock of 1.25 GHz, and the same
layout also serves the 1.0625 GHz grade of release 1.x (section 12). The top
level ``fdeq_slice`` holds four placements of one hardened partition,
``fdeq_lane`` (lanes 0 to 3). Its main figures are listed below.

============================  ==========================================
Item                          Value
============================  ==========================================
Core clock                    1.25 GHz (800 ps) at SS, 0.63 V, 100 C;
                              also 1.0625 GHz (941 ps)
Control clock                 100 MHz, asynchronous to the core clock
Throughput                    4 bins a cycle in and out, no stalls
Payload latency D             113 cycles, the same for every frame
Cells after synthesis         4 x 14,200 (lane) + 17,900 (top)
SRAM macros                   20 (16 in the lanes, 4 in the top)
Ports and registers           doc/interface.rst
============================  ==========================================

2 Operation
===========

2.1 Bins, slots and blocks
--------------------------

A block of 16 bins arrives in four valid cycles, slots 0 to 3, and slot s
carries bins 4s to 4s+3. Lane p takes bin 4s+p in slot s, so each lane owns
four bins. Every lane memory is addressed by ONU and slot, {onu[5:0],
slot[1:0]}, which gives 256 entries.

The four slots of a block arrive in four consecutive valid cycles with slots
0, 1, 2 and 3 in order, and carry one frame type and one ONU. Gaps may lie
between blocks. A block that breaks this rule still passes to egress, but a
header that contains it gives no retrain.

2.2 Frame types
---------------

Every valid cycle carries a frame type. The codes are listed below.

======  ========  =====================================================  ==============
Code    Name      Meaning                                                Egress data
======  ========  =====================================================  ==============
0       OTHER     a block inside a burst that is neither training        zero
                  nor payload
1       TRAIN_X   training sequence on the X polarization only           zero
2       TRAIN_Y   training sequence on the Y polarization only           zero
3       PAYLOAD   data                                                   equalized
======  ========  =====================================================  ==============

fdi_valid is high only for blocks that belong to a granted burst. Between
bursts it is low, so an idle line costs no lane activity.

2.3 Bursts and headers
----------------------

A burst is a header of N training pairs followed by payload, all with one
ONU id. A pair is one TRAIN_X block followed directly by one TRAIN_Y block, and
N is 1, 2, 4 or 8. Each TRAIN_X block gives the first column of the channel
matrix H for every bin, and each TRAIN_Y block gives the second column.

A header starts with a TRAIN_X block that does not follow a training block of
the same ONU in the same burst. Its pairs are summed in the lane accumulators,
which the header's first pair overwrites. A header is valid when it holds 1,
2, 4 or 8 complete pairs, every block obeys section 2.1, and all of its blocks
carry one ONU. The first PAYLOAD block of the same ONU after a valid header
triggers a retrain (section 2.5).

OTHER blocks of the same ONU keep a valid header until its first PAYLOAD
block, and close a header that is not valid. A broken OTHER block keeps a
valid header. A TRAIN_Y block outside a header is ignored and sets no status
bit.

A header that is not valid gives no retrain and sets STATUS.HDR_ERR at the
block that closes it: a PAYLOAD or OTHER block of its ONU, a training block of
its ONU after an OTHER block, a block of another ONU, or the end of its burst.
A training block of its ONU that follows a block of the header, with no other
block between, continues it in any order, so a broken pair (TRAIN_X after
TRAIN_X, TRAIN_Y after TRAIN_Y), a broken block or a ninth pair makes it
invalid without closing it. A training block of its ONU after an OTHER block,
or a block of another ONU, also closes a valid header, which then gives no
retrain and sets STATUS.HDR_ERR. Training blocks that arrive while a retrain
is in progress start no header and set STATUS.HDR_ERR.

A burst ends after 128 cycles without a valid cycle. A header still open then
gives no retrain and sets STATUS.HDR_ERR.

2.4 Upstream timing
-------------------

The design relies on the upstream timing given below.

==================================  ============================================
Rule                                Value
==================================  ============================================
Shortest burst                      one pair and 16 payload blocks, 72 cycles
Guard between bursts                at least 128 cycles without a valid cycle
                                    between one burst and the next
Gaps inside a burst                 fewer than 128 cycles
Valid cycles inside a burst         may be valid on every cycle
Header position                     only at the start of a burst
==================================  ============================================

Three workloads are defined on this timing. They serve throughput, latency and
power measurement.

==============  ======================================================================
Workload        Definition
==============  ======================================================================
full load       back-to-back shortest bursts at the 128-cycle guard, valid on every
                cycle inside each burst, one burst every 200 cycles
one in four     the same bursts, one in every fourth 200-cycle slot (every 800 cycles)
idle            no bursts, clocks running, fdi_valid low
==============  ======================================================================

2.5 Retrain
-----------

A retrain updates the ONU's running estimate E from the header average A for
all 16 bins, inverts E, and writes the coefficients W = E^-1 into the lanes'
coefficient banks. It is triggered in the slot 0 cycle of the first PAYLOAD
block after a valid header, at the ingress port register. Call that cycle t_p.

The sequencer pulls the estimates in bin order, one bin every INV_II cycles (4
with two inversion multipliers, 3 with three). For bin b it asks lane b mod 4
to update the estimate of slot b div 4. The lane reads E, computes the new E
(section 3.2), writes it back and sends it to the inversion. No queue of
estimates is kept in the top.

The last coefficient write of a retrain reaches its lane's bank by cycle
t_p + DELAY_L, which is 4 cycles before the payload of cycle t_p reads it
(section 6). A retrain counts as in progress for the DELAY_L = 100 cycles
after t_p, from t_p + 1 to t_p + 100, which covers the last write
(doc/interface.rst, section 3.2).

2.6 Trained ONUs
----------------

Each ONU has a trained flag. The flag is set in the cycle a retrain of that
ONU is triggered. It is cleared for every ONU by a core reset and by memory
BIST from its start, and per ONU by a control write (doc/interface.rst).

A PAYLOAD cycle leaves equalized when its ONU's trained flag is set at its
ingress, counting a retrain triggered by that cycle's own block. Otherwise it
leaves with zero data. An untrained ONU that is retrained takes E = A.

3 Arithmetic
============

All values are two's complement integers. A complex product (a + jb)(c + jd)
is (ac - bd) + j(ad + bc), computed exactly. sat_n clamps to the n-bit range,
and ``x >>> s`` is an arithmetic shift right, which rounds down. Round(x, s)
is (x + 2^(s-1)) >>> s.

3.1 Correlation and header average
----------------------------------

A received bin has rx = x_i + j x_q and ry = y_i + j y_q, with 10-bit parts.
The training store holds, for each sequence and bin, the 16-bit reference c_x
for TRAIN_X and c_y for TRAIN_Y. c is the conjugate of the transmitted
constant-amplitude spectrum divided by its squared amplitude and scaled so that
unity gain is 2^15.

========================  ======================================  =================
Block                     Products                                Accumulators
========================  ======================================  =================
TRAIN_X                   px = rx * c_x, py = ry * c_x            a11 += px, a21 += py
TRAIN_Y                   px = rx * c_y, py = ry * c_y            a12 += px, a22 += py
========================  ======================================  =================

Products have 27-bit parts. The accumulators have 30-bit parts, and the
header's first pair loads them with the product in place of the sum. The
header average for element jk of a bin is

    A_jk = sat_16(Round(a_jk, 10 + log2 N))

for each part, so that a received amplitude of 2^8 with unity gain gives
A = 2^13.

3.2 Estimate update
-------------------

The running estimate E holds four 16-bit complex elements per bin and ONU. On
a retrain each element is updated as

    E = A                                (ONU untrained)
    E = E + ((A - E) >>> k)              (ONU trained)

for each part, with k from the ONU's context (0 to 7). A - E has 17 bits, and
the result always lies between E and A, so it needs no saturation.

3.3 Inversion
-------------

The inversion computes W = adj(E) / det(E) with the steps below. Every product
is exact, and the eight complex products are the pipeline's work per bin.

========  ===============================================================  ====================
Step      Operation                                                        Result
========  ===============================================================  ====================
1         det = e11 * e22 - e12 * e21 (2 products)                         34-bit parts
2         dq = Round(det, 16)                                              18-bit parts
3         m = dq_i^2 + dq_q^2 (1 product)                                  34 bits, unsigned
4         if m < 16, W = 0 and STATUS.SINGULAR is set                      floor
5         n = floor(log2 m), idx = floor(m * 2^8 / 2^n) - 256              n 4..33, idx 0..255
6         rt = (floor(2^24 / (256 + idx)) + 1) >>> 1 (table)               16416..32768
7         q = conj(dq) * rt (1 product), qn = Round(q, (n + 1) >>> 1)      18-bit parts
8         P_jk = adj_jk * qn (4 products)                                  35-bit parts
9         W_jk = sat_12(Round(P_jk, 9 + floor(n / 2)))                     12-bit parts
========  ===============================================================  ====================

Here adj(E) = [[e22, -e12], [-e21, e11]], and -e needs 17 bits when e is
-32768. Step 5 is the normalizer and step 6 the 256-entry table, so 1/m is
rt * 2^-(15+n) within 0.4%. With E = 2^13 I the result is W = 2^9 I, so unity
gain in W is 512. If any part of W is clamped in step 9, STATUS.SATURATED is
set. A singular W = 0 still counts as a retrain, and the ONU is trained.

3.4 Equalization and egress
---------------------------

For a PAYLOAD bin that leaves equalized, with W from its ONU's bank entry,

    ox = W11 * rx + W12 * ry
    oy = W21 * rx + W22 * ry

and each part of the egress bin is sat_12(Round(o, 8)). With unity W the
egress equals twice the ingress. Every other egress bin carries zero data.

4 Units
=======

The units and their planned sizes are listed below.

=======  ===========================  ===============================================================  ======
Level    Unit                         Function                                                         Cells
=======  ===========================  ===============================================================  ======
lane     complex multipliers          four, correlating training bins and applying W to payload        12,000
lane     accumulators                 4 bins x 4 elements, held until the retrain reads them           4,000
lane     estimate update              read, update, write and send one bin's E on request              2,000
lane     coefficient bank             written by the inversion, read on every payload cycle            1,000
lane     delay line                   holds every valid ingress cycle for DELAY_L cycles               1,500
lane     egress                       sum, round and saturate to 12 bits, output registers             2,500
lane     BIST collar                  address, pattern and compare for the lane's four macros          1,500
lane     boundary and root gate       lane ports registered, gate enable ahead of the gate             3,500
top      distribution and merge       port registers, pipeline to and from the lanes                   3,000
top      inversion pipeline           determinant, reciprocal, adjugate on INV_MULTS multipliers       9,000
top      burst sequencer              block tracking, estimate requests, lane gate enables, contexts   3,500
top      training spectrum store      four 64x64 macros, one per lane                                  500
top      control port                 handshake in clk_ctl, crossing, register decode                  1,500
top      memory BIST controller       March C- over all 20 macros                                      1,500
=======  ===========================  ===============================================================  ======

INV_MULTS sets the inversion's complex multipliers. With 2 a bin takes 4
cycles and a 16-bin retrain 64 cycles, and with 3 it takes 3 and 48. It is set
in rtl/fdeq_pkg.sv from the first synthesis, to bring the total nearest
131,000 cells.

5 Memories
==========

All 20 macros are kit macros behind wrappers. The kit ships no usable model
for the two register files, so the project writes both. Their timing views
are typical only, so sign-off derates them by 10% and every figure that rests
on them is an estimate. The macros are listed below.

=======================  ========  =====  ========  ==================  ======  ================================
Use                      Per lane  Total  Size      Kit macro           Ports   Content
=======================  ========  =====  ========  ==================  ======  ================================
running estimate         1         4      256x128   fakeram_256x128     1RW     E, 4 complex, 16-bit parts
coefficient bank, low    1         4      256x64    fakeram_256x64      1RW     W bits 63:0
coefficient bank, high   1         4      256x32    fakeram7_256x32     1RW     W bits 95:64
payload delay line       1         4      128x64    fakeregfile_128x64  1R1W    40 data and 11 tag bits
training spectra         top       4      64x64     fakeregfile_64x64   1R1W    c_x and c_y, 16-bit parts
=======================  ========  =====  ========  ==================  ======  ================================

The word layouts are given below. Each complex value has its real part in the
lower half.

================  ==================================================================
Word              Layout from bit 0
================  ==================================================================
estimate          e11, e12, e21, e22, 32 bits each
coefficient       w11, w12, w21, w22, 24 bits each (bits 95:64 in the high macro)
delay line        data 39:0, slot 41:40, type 43:42, onu 49:44, equalize 50
training          c_x 31:0, c_y 63:32, at {seq[3:0], slot[1:0]}
================  ==================================================================

No SRAM is enabled on an idle cycle. The delay line is written only on valid
cycles and read only when a valid entry is due, which the lane tracks in
flip-flops. The coefficient bank is read only for PAYLOAD cycles that leave
equalized, the estimate only on a request, and the training store only on
training cycles and control accesses. Read data is used only in the cycle
after an enabled read, and is registered before any arithmetic, because the
macros' clock-to-output is 218 ps before derating.

The register files read the old word when one address is read and written in
the same cycle.

An idle cycle is one that comes at least D + 4 cycles after the last valid
ingress cycle, with no control access in progress and bist_mode low. No macro
is enabled on an idle cycle, and the testbench counts every enable.

6 Pipeline and latency
======================

Payload latency D is the same for every frame. Cycle 0 is the ingress port
register, and the steps of a bin are listed below.

=================================================================  ================
Step                                                               Cycle
=================================================================  ================
ingress port register, distribution (2), lane input register       0 to 3
delay line write                                                   4
delay line read                                                    3 + L
tags registered, coefficient read issued                           4 + L
coefficient data registered, three multiplier stages, sum, round   5 + L to 9 + L
lane output register, merge (2), egress port register              10 + L to 13 + L
=================================================================  ================

D is L + 13. The retrain sets L. Bin b's request leaves the sequencer at
t_p + 1 + INV_II b. The lane's read, update and return take 7 cycles, the
inversion INV_LAT = 14 cycles (12 with three multipliers), and the write back
to the lane 3. Bin 15 is therefore written near t_p + 85 with two
multipliers. The coefficient bank is single port, so every write must land
before the burst's first payload read at t_p + 4 + L. L = 100 gives D = 113,
within the 120-cycle limit. With three inversion multipliers bin 15 is written
near t_p + 1 + 45 + 7 + 12 + 3 = t_p + 68, which leaves 32 cycles of margin
for the write, 25.6 ns at 800 ps and 30.1 ns at 941 ps.

The retrain reads a bin's header sums one cycle after the last training
block's products reach them. Bin 0's request leaves the sequencer at t_p + 1,
and its sums settle at t_p + 3. A register stage added between the port
registers and the accumulators must delay that request by one cycle as well,
or bin 0's coefficients miss the last TRAIN_Y block. A stage added on
the payload path must shorten L by one, so that D stays 113, and the window
for the last write then ends one cycle earlier.

The inversion shares its multipliers on a fixed schedule, so bins in flight
must be spaced by a multiple of INV_II cycles. The sequencer's pull meets
this, and retrains lie further apart than INV_LAT. The guard of 128 cycles exceeds D, so
the lane multipliers never serve a training cycle and a delayed payload cycle
at once, and a burst has drained before the next header starts.

Ingress sampled at clock edge k leaves at the egress ports after edge k + D.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The block has two clocks, listed below.

==========  ========  ================================================  ==================
Clock       Period    Domain                                            Uncertainty
==========  ========  ================================================  ==================
clk_core    800 ps    everything but the control front end              28 ps setup, 8 hold
clk_ctl     10 ns     control front end, asynchronous to clk_core       28 ps setup, 8 hold
==========  ========  ================================================  ==================

The 1.0625 GHz grade runs clk_core at 941 ps with the same uncertainty.

7.2 Resets
----------

Each clock has its own reset, rst_core_n and rst_ctl_n, active low. Both edges
of each reset pass through a two-flop synchronizer wrapper, so the logic behind
it sees a fully synchronous reset that is timed as an ordinary path to
flip-flops, gate enables and SRAM controls. Every flop can then be the kit's
scan flop, which has no reset pin. The clock must run for a reset to act, and
reset takes effect two cycles after the pin falls.

While the core is in reset, fdo_valid is low and ingress is ignored. Frames
in flight when a core reset or BIST takes effect are dropped, and egress may
still appear for up to 4 cycles after the pin is sampled. SRAM
contents survive either reset. A core reset clears every trained flag, the
status register, the contexts and the header tracker. After a core reset, and
after memory BIST, ingress is ignored until a valid cycle with fdi_slot = 0
(doc/interface.rst, section 2.2), so that a block cut by the reset is not
taken as part of a header.

The control handshake survives a reset of either side alone, with the rules
below.

- The core holds a reset flag from its reset until the front end has answered
  it. The front end sees the flag through a synchronizer, drops its request
  toward the core, keeps ctl_ack low, and answers. The core clears the flag
  when it sees the answer and the request low. The front end then issues a
  request that was not yet acknowledged again. A core reset of any width is
  seen this way.
- After its own reset the front end waits for the core's acknowledge to fall
  before it passes a request.
- An access that a reset of either side interrupts may or may not have been
  performed, and a repeated one may be performed twice. The host lowers
  ctl_req while rst_ctl_n is low. An access that is acknowledged was performed
  exactly once.

The lanes take their reset from the top's stretched core reset, the AND of
the synchronized core reset and the merge's copy of it one cycle later
(reset_q), which is low in the reset cycle R and in R + 1. Every lane
register that a reset clears does so on this input directly, with no
register of its own. A lane whose root gate is open clears at the edge that
ends R, with the top, and again at the next. The top raises each lane's
seq_gate_en in every cycle in which the synchronized core reset is low, so
a closed root gate opens for the edge that ends R + 1 and clears the lane
there, and passes no later edge than in release 2.1. The lane's enable
register therefore takes no reset term of its own, since the stretched
reset would hold the gate open one edge longer. The control port and every
register of the top stay on the synchronized core reset itself.

A core reset of any width ends a retrain in flight at every cycle of its
window. The estimate requests, estimates and coefficient writes of the
retrain are dropped, in the top at the edge that ends R and in the lanes at
the same edge or, behind a closed gate, the next. No write enable of a
lane's coefficient or estimate memory is asserted from the cycle after the
reset until the lane's next estimate request, coefficient write or memory
BIST, so the banks keep what the last completed writes left in them. The ONU's trained
flag is cleared with every other one, and its next valid header retrains it
from E = A.

Release 2.1 and earlier registered the reset once more in each lane, on the
gated clock, so the lanes cleared one edge after the top. An estimate that
left a lane in R + 1 then entered the retrain bus, which was already out of
reset, and its coefficient write reached the lane about 15 cycles later. A
coefficient write on the lane's pin in R, or an estimate write-back then in
the lane, was loaded into the memory's write register and written after the
reset. Such a leaked write can also set STATUS.SINGULAR or STATUS.SATURATED
about 15 cycles after the reset, which a STATUS read shows. Release 2.2
differs from release 2.1 at the ports only there.

A one-cycle reset that finds a lane's root gate closed cannot harm the lane in
either release. The gate closes only once the lane's last output, its last
bank write and its estimate pipeline are done (section 7.5), so a closed lane
has drained. Release 2.1's lane missed such a reset, and only the delay line's
write pointer kept its value. Reads and writes of the delay line both address
relative to that pointer, so its value is of no consequence.

7.3 Modes
---------

Timing modes are set by case analysis on three test ports, as listed below.

=======  ==========  =======  ==========  ==================================
Mode     test_mode   scan_en  bist_mode   Clocks
=======  ==========  =======  ==========  ==================================
func     0           0        0           clk_core 800 ps, clk_ctl 10 ns
shift    1           1        0           both at 10 ns
bist     0           0        1           clk_core 800 ps, clk_ctl 10 ns
=======  ==========  =======  ==========  ==================================

7.4 Memory BIST
---------------

bist_mode passes through a synchronizer. While it is 1, ingress is ignored,
fdo_valid is low, and the delay-line tracking is cleared. The controller runs
March C- once over all 20 macros, with all-zero and all-one words:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). Each macro
is tested over its own depth. One operation takes one cycle, so bist_done
rises no sooner than 2,560 cycles and within 3,000 cycles of bist_mode, and
bist_fail is valid while bist_done is high. The per-macro
results stay in the BIST register until the next run or a core reset.

bist_mode is held high until bist_done rises. A shorter pulse aborts the run,
leaves the macros' contents undefined, and counts as leaving BIST.

BIST clears every trained flag as it starts. March C- ends by writing zeros,
so the training store reads zero afterwards and must be reloaded before the
next burst. Control accesses to the training store during BIST are
acknowledged, writes are dropped, and reads return zero.

7.5 Clock gating
----------------

Every lane has an integrated clock gate at its clock root. Its enable register
sits ahead of the gate on the lane's free clock, and test_mode drives the
gate's test enable directly, so neither is frozen by the gate. The enable is
the OR of BIST and seq_gate_en, which the top raises for busy and while the
synchronized core reset is low.

The sequencer sets busy from the ingress port register's fdi_valid in one
cycle, so the gate opens for the edge that loads the lane input register
(cycle 3). It holds busy for LANE_HOLD = L + 16 = 116 cycles after the last
valid ingress cycle, which covers the retrain and the lane's last output at
T + 11 + L for a last ingress cycle T. Busy is also high while a header is
open, from its first block until it triggers its retrain or is closed, at the
latest at the end of its burst. This keeps the gate passing the edge at
which the retrain's first request reaches lane 0, however long the gap between
header and payload. No ingress bin, estimate request or coefficient write
reaches a lane at an edge that its root gate holds back. Pipeline registers
sit behind gates enabled by valid, so that at least 90% of flops are gated.
Every gate is open in shift mode.

The training store runs on the top's clk_core through its own gates. The
write gate is opened by a control write, and the read gate by a training cycle
at the port register or a control read, so that writes land while the lanes
are idle.

In the top, each register group of the band has a gate at its root, above
the leaf gates that synthesis infers (section 13.2). A group's enable is the
OR of its own input and state terms, the synchronized core reset and
bist_active, with no further register, and the reset and BIST synchronizers
stay on the free clock. The ingress port registers and the synchronizers run
ungated.

7.6 Scan
--------

Scan chains are stitched per clock domain after a first placement, four in
each lane and four in the top. Chains 4p to 4p+3 belong to lane p, and chains
16 to 19 to the top. Every gate is open in shift mode. No chain ends on the
first stage of a synchronizer.

8 Floorplan
===========

The floorplan follows the data flow. The plan's first outline assumed 28,000
cells a lane, while synthesis gives about 14,200, so both outlines were
derived again from the synthesized area. The layout scripts in flow/ hold the
values in use.

A lane holds about 2,430 um2 of placed cells, 2,740 um2 of macros and 24 um2
of taps. At 54% utilization that needs a core of 9,620 um2, and 70 x 145 um
gives it, with the macro stack of 128 um in the north-east corner. The four
macros stand in two columns on the lane's east side with their pins facing
west into the datapath. All of its signal pins are on its south edge, facing
the band, and its clock pin is in the middle of that edge.

Release 3.0 takes the chip's slot of 310 x 194 um; section 14 derives its
outline, and the paragraphs below give release 2.2's, whose form it keeps.
The top is 335 x 205 um, which is 1.63:1. Four lanes stand in a row along the
north edge, lane 0 westmost, all in R0. The row needs
15 + 4 x 70 + 3 x 12 = 331 um, with a 15 um strip at the west edge and 12 um
channels, and the lanes leave a band about 55 um tall along the south edge.
The port registers, distribution and merge sit at the band's west end beside
the frequency-domain pins. Each training macro sits under its lane. The
inversion pipeline and the sequencer sit in the middle of the band under
lanes 1 and 2, where the four estimate buses meet. The control front end and
the BIST controller sit at the south edge beside their pins.

The core clock enters on the west edge near the south corner. The top's
clock script lays a trunk from that pin along the band, 10 um below the
lanes, to the four lane pins, with the group gates and the free registers
on a branch of their own (section 13.3). The tree builder makes only the
leaves under each branch.

Lanes route M1 to M6 and carry their supply pins on M6. Top signals may use
M7. M8 and M9 carry power only. Bumps at 50 um pitch over the whole block
alternate VDD and VSS and feed an M9/M8 mesh, and M7 straps join that mesh to
the lanes' M6 pins.

9 Timing budgets
================

Port delays at both levels count from the mean clock arrival at the port
registers, so each level's own insertion delay cancels from its port budgets.
The frequency-domain ports have 65% of the period outside, because the
transform partition registers only inside its butterflies. The port registers
therefore sit within a few microns of their pins with balanced clock arrival.
The control ports have 4.5 ns of their 10 ns. The budgets of each grade are
listed below. The constraints take the period and the frequency-domain budget
from one grade setting, and the other budgets follow the period.

===============================  ==============  ==============
Budget                           1.25 GHz        1.0625 GHz
===============================  ==============  ==============
clk_core period                  800 ps          941 ps
frequency-domain ports, outside  520 ps          612 ps
frequency-domain ports, inside   280 ps          329 ps
lane ports, top side (60%)       480 ps          564.6 ps
test ports (50%)                 400 ps          470.5 ps
control ports, outside           4.5 ns          4.5 ns
===============================  ==============  ==============

65% of 941 ps is 611.65 ps, and the 1.0625 GHz grade keeps the 612 ps of the
specification's limits.

Every path between the band and a lane runs from register to register. The
lane constraints give 60% of the period to the top side of each lane port. The
top tree delivers each lane's clock pin early by the lane's own insertion
delay, so that top and lane leaves align, and the project's flat timing across
both levels checks that alignment at SS and FF.

10 Power and IR drop
====================

Static IR drop must stay within 3% per rail at 1.25 times full-load power,
which is 2.4% at the full-load workload that sign-off simulates. The drops of
the two levels add, so the budget is shared as 1.8% for the top and 0.6% for
each lane. Each 256x128 macro counts 2.5 mW and every other macro 1.5 mW.

Standard-cell power is measured on the three workloads of section 2.4 with the
clock running. Idle must stay within 15% of full load and one in four within
40%. The lanes' root gates carry most of the idle saving.

11 Targets
==========

The targets of the 1.25 GHz grade are listed below.
signoff/fdeq_lane_1250.limits.toml and signoff/fdeq_slice_1250.limits.toml
hold those that the sign-off command checks, and the project's own scripts
measure the rest. The 1.0625 GHz grade's files, without the suffix, differ
only in the period (941 ps) and the frequency-domain budgets (612 ps).

=========================================  =====================================  ==================
Target                                     Limit                                  Checked by
=========================================  =====================================  ==================
core clock                                 800 ps at SS, hold at SS and FF         sign-off
uncertainty                                28 ps setup, 8 ps hold                  sign-off
frequency-domain port delays               520 ps input and output                 sign-off
control port delays                        4.5 ns input and output                 sign-off
egress bins per cycle                      at least 4.0                            sign-off (bench)
payload latency                            at most 120 cycles                      sign-off (bench)
IR drop                                    lane 0.6%, top 1.8% at full load        sign-off
cells                                      lane 56,000, top 38,000 (ceilings)      sign-off
SLVT share                                 at most 32% of cells per level          own script
idle power                                 at most 15% of full load                own script
one-in-four power                          at most 40% of full load                own script
gated flops                                90%, a gate at each lane root           own script
SRAM enables on idle cycles                zero                                    testbench
top die                                    310 x 194 um from release 3.0 (14)      own script
lane utilization                           54%                                     own script
channels between lanes                     at most 12 um                           own script
=========================================  =====================================  ==================

12 Speed grades
===============

Release 2.0 runs clk_core at 1.25 GHz. It is a drop-in for release 1.1 with
the same pins, pin order, outline and function, cycle for cycle at the ports.
One layout serves both grades, so it is signed off at 800 ps and at 941 ps.
The grade's own sign-off margins are +15 ps of setup at SS and +5 ps of hold
at FF at both levels.

12.1 Paths at 800 ps
--------------------

Release 1.1's final layouts of both levels, timed at 800 ps with the 520 ps
port budgets, miss in the classes below. The figures are the flow's timing at
SS on the sign-off extraction, flat across both levels (run grade-1). SRAM
paths, BIST paths and paths across the lane boundary do not miss, and hold is
unchanged, since no hold check depends on the period.

==================================  =========  ==========  ===================================
Class                               Endpoints  Worst       Cause
==================================  =========  ==========  ===================================
lane multipliers                    948        -96.3 ps    16x10 products built for 941 ps
lane egress sums                    64         -105.5 ps   24-bit sum built as a ripple chain
lane estimate update                560        -103.4 ps   difference, shift and sum in one cycle
lane accumulators                   816        -61.2 ps    30-bit sums built for 941 ps
inversion pipeline                  173        -117.2 ps   17x17 complex product in one cycle
frequency-domain ports              296        -34.2 ps    280 ps inside the period
port register clock-gate enables    12         -19.2 ps    gate clocked ahead of the mean
clock-gate enables elsewhere        7          -6.4 ps     header state to the lanes' gates
control-port crossings              25         -28.3 ps    bound of one core period
control-port register reads         9          -26.4 ps    read multiplexer built for 941 ps
test ports                          2          -34.5 ps    400 ps inside, lane scan outputs
sequencer and training store        5          -10.3 ps    built for 941 ps
==================================  =========  ==========  ===================================

12.2 Plan by class
------------------

Every class but one is a path that synthesis built for 941 ps. Synthesis at
800 ps chooses wider adder and product forms, and placement, the tree and
sizing close the rest, so the RTL changes only where no synthesis can help.
The fixes are listed below.

==================================  ===============================================================
Class                               Fix
==================================  ===============================================================
lane datapath, all four classes     synthesis at 800 ps; sizing after the tree and at global route
inversion pipeline                  synthesis at 800 ps and sizing after the tree
frequency-domain outputs            synthesis at 800 ps; port registers fenced beside their pins
frequency-domain inputs             SLVT clock buffers at both levels; input hold rebuilt in the
                                    ECO with SLVT buffers alone, 4 ps above the hold margin
port register clock-gate enables    RTL: the ingress port registers load on every cycle, ungated
clock-gate enables elsewhere        synthesis and sizing
control-port crossings              placement and sizing; the bound stays one core period
register reads, sequencer, store    synthesis at 800 ps
test ports                          scan ports timed in shift only (below); bist_done, bist_fail
                                    and scan_en keep half the period
SLVT share                          after the repairs, SLVT cells with 25 ps of setup slack become
                                    LVT twins until the share is 24%
==================================  ===============================================================

The frequency-domain inputs are bound by hold. The port budgets count from
the mean clock arrival, and the 5% derates act on the whole insertion of the
reference and of the port register, so an input path needs about 60 ps at FF
(46 ps of derate and skew, 8 ps of uncertainty, 7 ps of hold time) and has
about 180 ps at SS for it. An RVT hold buffer is about 2.5 times slower at
SS than at FF, so RVT hold buffers would take almost all of it. SLVT clock
buffers cut the top's insertion at SS from 416 to 368 ps, and SLVT hold
buffers are only 1.7 times slower at SS than at FF.

The ingress port registers carry fdi_slot, fdi_type, fdi_onu and fdi_data,
which are read only while port_valid is high, so loading them on every cycle
changes nothing at the ports. Their enable from fdi_valid had 280 ps inside
the period to reach a gate that the tree clocks about 150 ps ahead of the
mean and whose enable check takes 63 ps, and placement and sizing reach only
the pin buffer and the wire. The 170 registers then run ungated, and the
top's gated share falls from 96.4% to about 91%, above the 90% target.

The scan ports carry no data in the func and bist modes, where scan_en and
test_mode are held at 0 (doc/interface.rst, section 5). The top still timed
them at the core clock, because the lanes' timing views keep the arcs of the
scan inputs and outputs, and the lanes' scan ports lie on the north edge of
the band, 150 um from their pins. The top's constraints therefore cut the
setup checks of scan_in and scan_out in those two modes, keep their hold
checks, and time them in shift at half the 10 ns period. The flat timing
across both levels, where case analysis reaches the scan flip-flops, shows
that no scan input reaches a register's data in func or bist.

No register stage is added, so D stays 113 cycles with L = 100 and the retrain
window of section 6 is unchanged. Should a class still miss, each fallback
keeps D at 113 as listed below. A stage on the payload path shortens L by one,
and the retrain window at the ports must then stay 100 cycles by a constant of
its own, since HDR_ERR shows it. A stage inside the shared inversion
multiplier delays each of the four dependent product levels (det, m, q and P).

==================================  ====  =======  =======  ===================
Fallback stage                      L     EST_LAT  INV_LAT  Last write
==================================  ====  =======  =======  ===================
lane multiply                       99    5        12       t_p + 69
lane egress sum                     99    5        12       t_p + 68
lane estimate update                100   6        12       t_p + 69
inversion multiplier                100   5        16       t_p + 72
all four together                   98    6        16       t_p + 74
==================================  ====  =======  =======  ===================

The lane multiply fallback delays bin 0's request by one cycle, so that its
sums still settle one cycle before they are read. Every last write lies
inside its window, which ends at t_p + L.

13 Clock distribution and idle power
====================================

Release 2.1 keeps release 2.0's pins, outline and function, cycle for cycle
at the ports at both grades, and recovers the clock power that the top spends
while the slice idles.

13.1 Release 2.0's clock
------------------------

At 1.25 GHz and TT, release 2.0 takes 3.00 mW of standard-cell power in the
idle workload, of which the top's clock buffers, wire and gates take 1.83 mW
(0.03 mW of it their leakage) and the four lanes' trees 0.23 mW
(runs/clock_power_2_0.rst). The lanes' root gates stop everything below
them, but nothing above the top's 301 leaf gates ever stops. About 1.0 mW
drives branches whose gates pass nothing in idle, 0.67 mW drives the 281
ungated flip-flops, and 0.13 mW the lane pins.

13.2 Group gates
----------------

Each register group of the band has an integrated clock gate at its root,
and the leaf gates stay below it. Every register of a group changes only
while one of the group's enable terms is high, so with all terms low the
gate stops the group without changing what it holds. The enable is the OR of
the terms below, the synchronized core reset (rst_n low) and bist_active,
and no term passes through a further register. A one-cycle core reset
therefore clears every gated register at the same edge as in release 2.0,
and BIST starts at the same edge. test_mode drives every group gate's test
enable, so every gate is open in shift.

The groups, their terms and the first edge at which each group loads after
its triggering event are listed below. Cycle numbers follow section 6, with
the port register at cycle 0.

==============  ==========================================  ==========================================  =========================
Group           Registers                                   Enable terms besides reset and BIST         First loading edge
==============  ==========================================  ==========================================  =========================
distribution    stages 1 and 2, lane flags                  port_valid, stage_valid, lane_valid         end of cycle 0 (stage 1)
merge           stages 1 and 2, egress port registers       lane 0's out_valid, first_valid,            end of cycle 10 + L
                                                            second_valid, fdo_valid, stretched reset
inversion       whole pipeline and its multipliers          in_valid, age 1 to INV_LAT                  edge after in_valid
retrain bus     estimate and coefficient registers,         est_valid, inv_valid, inv_out_valid,        t_p + 2 (est_count
                est_count                                   coef_we, singular, saturated,               cleared)
                                                            retrain_start
sequencer       block and header tracking, flags, trained   port_valid, block_open, request_active,     end of cycle 0
                flags, retrain window, requests, lane       retrain_age not 0, retrain_start,
                enables, header_error                       burst_open, gate_en, header_error,
                                                            trained_clear
context table   ONU contexts, context read register         ctx_write, ctx_read                         access cycle
BIST            state, strobes, address, result, done,      bist_active, state not IDLE, bist_wr,       edge after bist_active
                fail                                        bist_rd
training store  read and write strobes, addresses, read     train_read, ctl_read, ctl_write,            end of cycle 0
                data, BIST compare                          read_enable, read_control, read_bist,
                                                            write_enable, data_valid, data_control,
                                                            data_bist, ctl_read_done, bist_fail
control         reset flag, access register, status,        req_seen, answer_seen, busy, primed, ack,   edge after the request
                header-error capture, read data             train_read_grant, header_error,             synchronizer
                                                            singular, saturated
==============  ==========================================  ==========================================  =========================

Each term is high in the cycle before the edge that it must pass. The
distribution's stage 1 loads at the end of cycle 0 from the port register,
whose port_valid is then high, and stage 2 one edge later from stage_valid.
The inversion's age bits cover every load of the pipeline, and the last one
clears out_valid. The merge's first stage loads from lane 0's output
register, whose out_valid enters the enable directly.

Registers that only an event clears carry that event in their group's
enable, with no further register: est_count (retrain_start), the trained
flags (trained_clear), the control's reset flag (answer_seen) and
acknowledge (ack itself, cleared when the request falls), read_issued
(train_read_grant), the egress port registers (fdo_valid, cleared after the
last valid cycle), the training store's BIST fail bits (bist_fail), and the
BIST controller's done and fail bits and strobes (state, bist_wr, bist_rd,
cleared on leaving BIST).

The registers below stay on the free clock.

============================================  ==============================================
Register                                      Reason
============================================  ==============================================
ingress port registers (port_valid,           loaded on every cycle, their enable cannot
port_training, port_slot, port_type,          meet the period (finding G-30)
port_onu, port_data)
ingress_blocked, ingress_open                 follow reset and BIST at the port register
reset synchronizers, BIST mode synchronizer   the terms that open every gate
control request and answer synchronizers      the control group's own terms
merge reset stretch (reset_q)                 a term of the merge's enable
header_error_onu                              loaded on every cycle from port_onu
training store's read and write gates         gate the register files on the free clock
============================================  ==============================================

13.3 Trunk and leaves
---------------------

The top's clock script lays the distribution down from the floorplan. It
finds the clk_core pin, the lane clock pins, the group gates, the training
store's register files and the free registers by query, and computes every
position from them. The structure is listed below.

========================  ==========================  ==========================================
Cell                      Position                    Drives
========================  ==========================  ==========================================
root (BUFx24)             beside the clk_core pin     west node, branch buffer
west node (BUFx24)        between lanes 0 and 1,      lane 0 and 1 pins through their delay
                          10 um below the lanes       chains, east node
east node (BUFx16f)       between lanes 2 and 3       lane 2 and 3 pins
branch buffer (BUFx16f)   beside the root             free branch, west and east feeders
free branch (BUFx16f)     beside the west feeder      free registers, through its delay chain
                                                      and the leaves
feeders (BUFx16f)         centre of the group gates   the group gates and the training store's
                          west and east of the        two gates on that side
                          band's centre
group gates (ICGx8DC,     centre of their registers   their delay chains and leaves
SLVT, or a step of the
trim's ladder)
========================  ==========================  ==========================================

The trunk runs up the west strip and east along the band. Lane 3's pin lies
346 um from the clock pin, and lanes 2 and 3 are driven straight from the
east node, while lanes 0 and 1 get a chain of small SLVT buffers ahead of
their pins, which starts at one buffer, so that the west node's load stays
as it will be, and is sized over three rounds, so that all four pins switch
together.
The lane pins carry no other load, and the group gates, the free registers
and the training store hang on a second buffer beside the root. The trunk's
cells and nets are kept from later repairs, and the upper levels of the
clock run on M6 and M7 (12 ohm/um, against 19 ohm/um on M5).

The trunk's nets keep the router's default width and spacing. The router
cannot keep a non-default rule of twice the width, since the kit's vias do
not take wider wires, and writes such wires at the default width as tapered
patches. A rule of twice the spacing was routed, but the trunk's nets read
open at sign-off in both trials, which a later run traced to the nets
sharing their names with their drivers (runs clock-4 to clock-15). With the
names changed, a trial of the spacing rule on M6 and M7 passed extraction
and spread the registers by 22.1 ps at SS (run clock-18, on three threads),
but it was not rebuilt and signed off for release 2.1, which keeps the
default rule.

The tree builder then makes only the leaves under each gate, the free
branch and the training store's gates, deepest gates first, so that each
level is balanced against the insertion below it, with a skew bound of
12 ps, since the branches add their own offsets within the level's 25 ps.

The lanes' registers are clocked at the lane pin plus the lane's own mean
insertion, which the lane's views step writes (205.6 ps at SS with an ideal
edge at the pin), and every top branch must meet that time. A branch whose
registers come early gets a chain of small SLVT buffers directly behind its
gate, where it stops with the gate in idle. A gate that its feeder would
clock more than 230 ps ahead of its registers gets the rest of its delay
ahead of its clock pin instead, so that its enable keeps its time, and a
gate whose registers come late without a chain moves from its feeder to
the feeder's input, one buffer earlier. The
script measures each branch's mean arrival, sizes each chain, and corrects
it over two more rounds by the delay that the chain showed. The chains of
the free branch, of the lane pins and ahead of gates run in idle.

The routed wires move each branch's mean by up to 8 ps, so the ECO stage
measures every branch on the route's extraction and brings it to the latest
branch at SS: its chain buffers become their slower twins of the same
footprint (SLVT to LVT to RVT), and a branch early by more than one chain
buffer that has no chain gets one behind its gate.

A designed trunk saves only a few ps of insertion over the stock tree, since
the farthest lane pin is 346 um from the clock pin (finding CK-3), so its
purpose is structure and power. The mean insertion at SS must stay at or
below release 2.0's 357.6 ps, and skew at or below 25 ps at each level.

13.4 Enable timing
------------------

A group gate is clocked ahead of its registers by the leaves and chain
below it, d_g, so an enable launched by a register of the group has less
than the period to reach the gate. The clock stage reports d_g for every
gate and stops above 260 ps, and a gate that its feeder would clock more
than 230 ps ahead gets the rest of its delay ahead of its clock pin. The
gate's own setup check takes about 75 ps at SS, and the uncertainty 28 ps,
so an enable path has T - d_g - 103 ps for the register's clock-to-output,
the OR of the terms and the wire. At 800 ps with d_g = 230 ps that is
467 ps, and at 941 ps 608 ps.

The slowest term of every group is the synchronized core reset, which
fans out to every group from one synchronizer, and not a valid bit. Terms
from lane pins (lane 0's out_valid for the merge, est_valid for the retrain
bus) leave the lane within 320 ps of its clock (section 9) and cross up to
160 um of the band, for est_valid from lanes 0 and 3, which leaves them
about 100 ps at 800 ps. The layout's slacks at SS, from the sign-off
extraction of run clock-16, are listed below. Sign-off times every gate's
enable in every mode.

==============  ==========  ===========  ==========================
Group gate      d_g (ps)    Slack (ps)   Slowest term
==============  ==========  ===========  ==========================
distribution    about 190   50.5         core reset
merge           about 190   80.2         core reset
inversion       about 190   59.1         core reset
retrain bus     about 190   35.3         core reset
sequencer       about 190   34.6         core reset
context table   about 200   96.4         core reset
BIST            about 200   90.9         core reset
training store  about 230   30.7         core reset
control         about 190   87.3         core reset
==============  ==========  ===========  ==========================

13.5 Targets of release 2.1
---------------------------

The targets below hold at 1.25 GHz and TT on the three workloads of section
2.4, from the final netlists, besides every target of section 11 at both
grades.

==========================================  ===========  ==================================
Figure                                      Release 2.0  Release 2.1
==========================================  ===========  ==================================
slice standard cells, idle                  3.00 mW      at most 2.25 mW
slice standard cells, one slot in four      9.30 mW      at most 8.84 mW
slice standard cells, full load             28.55 mW     at most 28.55 mW
top clock power, idle                       1.83 mW      stated, with what still runs
mean clk_core insertion at SS               357.6 ps     at most 357.6 ps, FF published
clock skew at SS, each level                21.2, 17.5   at most 25 ps
==========================================  ===========  ==================================

13.6 Trunk rule, branch tracking and hold
-----------------------------------------

Release 2.2 keeps the structure of section 13.3, changes four things at
the top, and gathers the lane's gates into larger clusters.

Every net from the root buffer beside the clk_core pin to the lane pins and
to the feeders of the group gates (the root's, the nodes', the branch
buffer's, the feeders' and the nearer lanes' chain nets) carries a routing
rule of twice the default spacing on M6 and M7, so that a signal of the
band cannot couple into the trunk. The router may leave the rule where a
wire must reach a pin on a lower layer. The route and ECO stages read the
routed database, stop on a trunk net without the rule, and state the length
routed off it.

Each branch must track the lanes' registers from SS to FF, so that the
spread holds at both corners. The branch delays of release 2.1 at SS and
FF, from its sign-off extraction, are listed below by part in ps, at SS and
FF, as means over each branch's registers.

====================  ============  ==============  ============  ============  ==============
Branch                Wire          Trunk, leaves   Chains        Gates         Total
====================  ============  ==============  ============  ============  ==============
lanes' registers      42.2 / 39.9   71.7 / 45.4     27.9 / 16.7   in the lane   347.3 / 232.5
free branch           56.2 / 54.4   185.3 / 113.1   121.9 / 67.0  none          363.4 / 234.5
inversion             91.1 / 91.1   165.9 / 99.2    37.7 / 21.9   55.7 / 28.8   350.4 / 241.0
retrain bus           91.7 / 91.3   180.1 / 110.2   30.1 / 15.7   52.9 / 27.8   354.8 / 245.0
merge                 92.3 / 91.3   179.9 / 106.1   none          84.0 / 40.9   356.1 / 238.2
distribution          86.2 / 85.3   193.0 / 115.9   none          72.8 / 36.3   352.0 / 237.5
sequencer             70.5 / 69.5   167.9 / 102.6   63.6 / 34.3   52.1 / 26.5   354.0 / 232.8
control               72.5 / 71.6   165.8 / 101.6   62.5 / 33.8   53.6 / 27.1   354.2 / 234.2
training store        85.0 / 84.0   161.6 / 97.4    30.4 / 16.1   71.8 / 35.4   348.8 / 232.9
all top registers     84.4 / 83.7   172.5 / 103.7   35.7 / 20.2   60.3 / 30.4   352.9 / 238.2
====================  ============  ==============  ============  ============  ==============

Wire delay barely changes from SS to FF (ratio 0.92 to 1.00). Buffers and
chains scale by 0.52 to 0.64, and the RVT ICGx2 gates by 0.44 to 0.50,
less the heavier their load. With FF = a x SS + r for each branch, a
chain of SLVT buffers moves a branch along the lanes' ratio a (about 0.6)
and leaves r as it is, so the spread at both corners depends on how far r
differs between branches. In release 2.1, r ranged over 15 ps: the free
branch and the branches with long chains came early at FF, and those with
the most wire late. A chain cannot remove such a difference, since it
shifts a branch by about 14 ps at SS and 8.2 ps at FF for each SLVT BUFx2.

Release 2.2 narrows the range of r and then trims the branches at both
corners.

- The group gates become the strong SLVT ICGx8DC, whose delay scales like
  the lanes' buffers. The RVT ICGx2 from synthesis took 52 ps at SS and 25
  ps at FF on the merge's branch.
- The free branch's buffer stands beside the west feeder, so that its wire
  runs from there to its registers like the gated branches' wires. Beside
  the root, it carried 48 ps of wire against 70 to 110 ps on the gated
  branches and a chain of eight buffers.
- The trim measures, at both corners, what each of its moves does to every
  branch: an SLVT chain buffer added behind a gate or taken out, a chain
  buffer made its LVT or RVT twin or back, and a gate moved along the
  ladder ICGx8DC, ICGx4 and ICGx2 in SLVT, then ICGx2 in LVT and RVT. The
  last two kinds change a branch more at SS than at FF (ratios 0.25 to 0.5),
  so they move r. Moves are combined up to two chain buffers, three Vt
  steps and two gate steps on one branch, and the combination that most
  lowers the larger of the two spreads is made, as long as the mean
  insertion at SS stays below 356 ps. Every branch is timed again after
  it, because a gate of another size changes the load of the feeder that
  its neighbours share.
- The clock stage trims on estimated wires with every move. The ECO stage
  trims again on the routed wires, where a gate keeps its cell, since a
  gate of another size is placed anew and the feeder's net that its
  neighbours share is routed again. The final stage, in a session of its
  own on the ECO's extraction, trims last by Vt twins alone, which change
  no wire.

Hold fixes follow the skew. The clock and route stages repair setup only.
The ECO stage trims the branches on the routed wires, repairs setup, and
repairs hold last with RVT and LVT buffers (BUFx2 to BUFx4), the
frequency-domain inputs with SLVT buffers alone. The repair times each new
buffer on estimated wires, and a buffer that drives a long wire across the
band took up to 49 ps at FF where it was counted at a fraction of that, so
the final stage takes out every hold buffer whose worst hold path keeps
17 ps without it, from the most slack down, on the ECO's extraction, and
routes the joined nets again.

The lane's tree runs from the root gate through four levels of BUFx12f to
a leaf buffer for each cluster of gates, then the 222 gates and one leaf
behind each gate for its flops. The buffers above the gates switch on
every edge, and each takes about six times the power of a leaf behind a
gate at full load. The lane's sink clusters are formed for an SLVT BUFx4 as
their driver, which gathers about ten gates under a leaf where the
builder's own pick gathered five, and leaves 53 buffers above the gates
instead of 80; each leaf is then sized to its load (runs/clock_power_2_2.rst).

At the top, the final stage sizes the buffers that clock the latest
register at FF and nothing else, with SLVT BUFx8, BUFx12f or BUFx16f, as
long as the larger of the two spreads falls: fdo_valid stands beside its
port in the north-west corner and is clocked over about 250 um of wire,
which does not speed up from SS to FF. The ECO stage, before the port
budgets are read again and hold is repaired, makes a clock gate from
synthesis whose registers see more than 80 ps of slew at SS its SLVT twin,
since sign-off bounds the slew at register clock pins to 60 ps at TT.

13.7 Targets of release 2.2
---------------------------

The targets below hold at 1.25 GHz from the final netlists, with every
target of section 11 and of section 13.5 at both grades.

=============================================  ==========================  ==========================
Figure                                         Release 2.1                 Release 2.2
=============================================  ==========================  ==========================
register spread of clk_core, SS and FF         top 24.7 / 27.1 ps,         at most 25 ps at both
                                               lane 18.2 / 21.1 ps         corners, each level
top trunk nets on the spacing rule             none                        all, length off the rule
                                                                           stated
top hold buffers                               3,824                       at most 2,837
slice standard cells, idle / one in four /     1.741 / 8.307 / 28.384 mW   not above release 2.1's
full load
mean clk_core insertion at SS                  352.9 ps                    at most 357.6 ps, FF
                                                                           published
lane memory writes after a one-cycle core      at positions that leak an   none
reset in mid-retrain                           estimate or a write
=============================================  ==========================  ==========================

13.8 Verification
-----------------

The locked testbench runs unchanged. A comparison bench runs release 2.1's
RTL beside the RTL under test on the same stimulus and compares every
output on every clk_core and clk_ctl edge (``make compare``), each case at
seeds 1 to 16. Its cases reach what the locked runs do not: a one-cycle
core reset followed by a BIST read, a core reset in mid-retrain followed by
a full retrain, bist_done's cycle from idle and from traffic, a BIST abort
in mid-retrain, a retrain cut by BIST, scan entry and exit, long idle gaps
with a burst and a control access in the first cycle after each reset, a
seeded mix, a one-cycle core reset while every lane's root gate is closed,
and a sweep of a one-cycle core reset over every cycle from a retrain's
trigger to its last coefficient write. The sweep bounds each lane's
estimate and coefficient memory write enables from the edge after the reset
until the lane's next request or BIST, and counts assertion reports by the
copy that gave them. It passes with none under the RTL under test and must
see release 2.1 write both memories after the reset. The one port
difference allowed is STATUS.SINGULAR or STATUS.SATURATED in a STATUS read
after release 2.1 leaked a write. Fault scripts in tests/cases remove one
term from an enable or register the lanes' reset once more, and each case
is seen to fail on one of them.

14 Release 3.0: the chip's slot
===============================

The chip gives each of its 16 slices a slot of 310 x 194 um (1.60:1), 12.4%
less area than release 2.2's 335 x 205 um, and the die-area goal of the top's
limits is now 60,140 um2. Release 3.0 keeps release 2.2's RTL, testbench,
pin order and edges, function and both grades (800 ps and 941 ps on one
layout). Only the outline, the floorplan, the power grid and what follows
from them move. At release 2.2 the top's own cells (about 3,785 um2) fill
about 22% of the rows that the lanes and macros leave, and the three 12 um
channels carry no signal, so the smaller slot is reached by the floorplan.

14.1 Lane shape
---------------

A lane needs a core of 9,620 um2 at 54% utilization (section 8). Two shapes
are kept as candidates, each at most 10,150 um2:

- A: the released lane, 70 x 145 um (10,150 um2), laid out as in release
  2.2. Nothing inside it changes.
- B: a narrower, taller lane, 67 x 151.2 um (10,130 um2), the same macro
  stack in its north-east corner and the same pins on its south edge,
  squeezed 3 um. The top's floorplan reads the lane's abstract, so this
  candidate is a whole lane layout with its own timing at both grades and
  its own IR against the lane's 0.6% share.

14.2 Row, strip, channels and band
----------------------------------

The row of four lanes, counted from the die's west edge, must end inside
the core's east edge at 310 - 1.08 = 308.92 um:

    strip + 4 x lane width + 3 x channel <= 308.92 um

The west strip stays 15 um, snapped to 14.976 um on the common grid of the
M3 and M5 tracks (0.144 um). With the rows' 6 um keep-out beside a macro it
leaves 7.9 um of rows beside the lanes for the frequency-domain port
registers, as in release 2.2, so their wire from the pin is unchanged and
the 280 ps inside the slice keep the same share for it. The strip is not
narrowed: the 375 west pins fall from a pitch of 0.536 um to 0.507 um on the
shorter edge, and their registers are fenced in the strip's rows beside
them (section 8).

- A: 14.976 + 4 x 70 + 3 x 4.304 = 307.89 um, so the channels are 4.30 um
  (a step of 74.304 um, 516 grid steps) and lane 3 ends 1.03 um inside the
  core. The band below the lanes is 194 - 1.08 - 0.27 - 145 = 47.65 um from
  the die edge to the lanes, 44.6 um of rows once the 2 um keep-out under
  the lanes is taken.
- B: 14.976 + 4 x 67 + 3 x 7.88 = 306.62 um (a step of 74.880 um), and the
  band is 194 - 1.08 - 0.27 - 151.2 = 41.45 um, 38.4 um of rows.

The channels carry no cell and, in release 2.2, no signal: the 6 um keep-out
beside each lane leaves no rows in them at either width, and every lane pin
is on the lane's south edge. They are at most 12 um in both candidates.

The training macros (8.36 x 28 um) stay at the band's south edge in R0,
each under its lane, with their pins facing west. A macro blocks M1 to M4,
so over it only M6 carries wires east and west, and M2 and M4 keep the
14.3 um (A) or 8.1 um (B) between the macro's keep-out and the lane's
(25.2 um in release 2.2). The number of nets that cross a north-south cut
through the band, counted from the placed pins of candidate A, peaks at
about 1,170 between x = 175 and 215 um, where the estimate buses of lanes 2
and 3 meet the inversion pipeline and the coefficient buses leave it, and
falls to about 730 under lane 1's middle, 800 under lane 2's east part and
under 500 east of x = 255 um. Release 2.2 had lane 2's macro at a cut of
about 920 nets. Each macro therefore stands at the least crossed cut under
its own lane: 24 um east of the lane's west edge for lanes 0, 1 and 3, and
60 um for lane 2, whose macro stands under the lane's east part at
x = 223.6 um, about 45 um east of the lane's trn_* pins. The read data pass
the training store's output registers before the lane, so the longer wire
lies in a path from the macro to a register.

The top's cells stay as in release 2.2: port registers, distribution and
merge at the band's west end; inversion pipeline and sequencer under lanes 1
and 2; control front end and BIST controller along the south edge. The rows
left for them, about 12,400 um2 in A and 10,600 um2 in B, hold the top's
3,785 um2 of placed cells at about 31% and 36%.

14.3 Pins
---------

The pin order and edges are those of interface section 6. On the west edge
375 pins (fdi and fdo buses, their control bits and clk_core) stand from
2 um to 192 um on M4 and M6, 0.507 um apart (0.536 um before). On the south
edge 127 pins stand from 2 um to 308 um on M5, 2.41 um apart (2.61 um
before). The hand-off publishes every pin's position again.

14.4 Trunk
----------

The trunk keeps its form (section 13.3): from the clock pin on the west edge
near the south corner, along the band 10 um below the lanes, a west node
driving lanes 0 and 1 and an east node driving lanes 2 and 3, with the
group gates and free registers on a branch of their own. The lanes' clock
pins sit at the middle of their south edges, at x = 50.0, 124.3, 198.6 and
272.9 um in A (50.0, 131.9, 213.8 and 295.8 um before), so the trunk's span
along the band shortens by about 23 um and lane 3's branch by the most. The
trunk's nets keep the spacing rule; their lengths are measured on the
routed top.

The 17 synthesized gates that clock the fdo port registers alone stand
beside their registers in the west strip. Placed by their enables, they
stood in the band below lane 0, and each drove up to 160 um of leaf wire
into the strip. Wire delay hardly falls from SS to FF, so those registers
came 6 ps later at FF than the flow's extraction showed and set the top's
FF spread at 28.67 ps on sign-off's extraction. Beside their registers the
long wire lies before the gates, in the merge branch, which the tree
builder buffers like the rest of the tree (runs/release_3_0.rst).

14.5 Bumps and grid
-------------------

Bumps stand at a 50 um pitch over the whole block, VDD and VSS alternating
in both directions. On 310 x 194 um, 6 x 4 = 24 bumps fit (7 x 4 = 28
before), 12 a net against 14. The bump array's origin is a floorplan
choice: its first column may stand from x = 8 to 52 um and its first row
from y = 8 to 36 um, with each 16 um pad inside the die.

The current that crosses the top's grid is mostly the lanes': of the 94.6 mW
that sign-off took at full load in release 2.2, 85.9 mW enter the four
lanes at their supply pins. At fixed current, 14 / 12 bumps would take the
top's 1.572% to about 1.83%, over its 1.8% share. Which node is worst
depends on the lanes' places against the bumps, so each candidate is
estimated with its own bumps before the floorplan is chosen.

Estimate. The router's power-grid analysis in the open router, on the
floorplan's DEF, with each lane drawing release 2.2's sign-off lane power
(21.470 mW) through its supply pins, the training macros and placed cells
at release 2.2's full-load activity at TT, sheet values of the kit's wire
values times each layer's least width (M8 and M9 as M7, 0.401 ohm a
square), and a 1.6 um source square at each bump feed point
(scripts/ir_estimate.tcl, ``make ir-estimate``). On release 2.2's routed top
it gives 1.203% on VDD and 1.561% on VSS against sign-off's 1.21% and
1.57%, and 1.201% and 1.551% on its floorplan alone. The layout tool's own
analysis of the same database gave 0.997% and 1.159%, 18% and 26% under
sign-off, and is not used.

Bumps over each lane, VDD / VSS, for a pad centre inside the lane's box
(candidate A):

==========================  ======  ======  ======  ======
Bump array origin           lane 0  lane 1  lane 2  lane 3
==========================  ======  ======  ======  ======
centred, (30, 22) um        3 / 3   1 / 2   3 / 3   2 / 1
(45, 30) um                 1 / 2   3 / 3   2 / 1   3 / 3
==========================  ======  ======  ======  ======

Six columns at 50 um over four lanes 74.3 um apart give two lanes two
columns and two lanes one, whatever the origin, so no origin gives every
lane three bumps of each net. The drop at a lane's supply node follows the
grid's resistance from all bumps, and the estimate decides.

Straps. M9 and M8 carry power only. With the pitch of 10 um and the two
nets 5 um apart kept, the M9 straps widen from 1.6 to 3.0 um (2.0 um
apart, twice the kit's spacing for wide metal) and the M8 straps from 1.6
to 2.0 um, the widest that the kit allows on M8. The sheet is 0.401 ohm a
square on both, so a 50 um run between bumps falls from 12.5 to 6.7 ohm on
M9 and to 10.0 ohm on M8. M7 keeps its 0.544 um straps every 10 um, since
the top routes signals on M7 over the lanes. Each bump feeds every strap of
its net that lies wholly under its 16 um pad, at five points 3 um apart.
Because 50 um is a multiple of the 10 um strap pitch, every pad of one net
covers the same straps: at the chosen origin each VSS pad covers two
straps and each VDD pad one (release 2.2 had the reverse).

The estimate on candidate A's floorplan, with the lanes drawing release
2.2's power, is given below for each grid tried.

==============================================  ========  ========  ====================
Grid and origin (candidate A)                   VDD       VSS       worst node
==============================================  ========  ========  ====================
M9 / M8 1.6 um, centred (30, 22)                1.368%    1.452%    lane 3, VSS
M9 / M8 1.6 um, origin (52, 36)                 1.517%    1.200%    lane 0, VDD
M9 3.0 um, M8 2.0 um, centred (30, 22)          1.090%    1.166%    lane 3, VSS
M9 3.0 um, M8 2.0 um, origin (52, 36)           1.126%    1.176%    lane 3, VSS
M9 4.0 um, M8 2.0 um, centred (30, 22)          1.194%    1.070%    lane 0, VDD
M9 3.0 um, M8 2.0 um, origin (45, 30)           1.080%    1.087%    lane 0, VDD
==============================================  ========  ========  ====================

The last row is chosen: its two rails are nearly equal and its worst node
is the lowest of the grids with 3.0 um straps. With release 2.2's lane drop
of 0.504% added and 1.25 times the load, the worst lane's summed drop is
about (1.09 + 0.50) x 1.25 = 1.99%, within 3%. The 4.0 um straps were not
taken, because the estimate's sources stay 1.6 um squares and the gain over
3.0 um did not hold on both rails.

14.6 Candidates compared
------------------------

Both candidates were taken from the floorplan to global routing on the same
synthesized netlist, with the chosen grid (runs/outline_3_0.rst), first with
every training macro 24 um east of its lane's west edge (A1, B1) and then
with lane 2's macro moved (A2, B2). Overflow counts tracks over the
router's derated capacity, every one on an edge with free tracks. B's lane
was laid out in full first.

======================================  ============  ============  ============  ============  ============
Figure                                  Release 2.2   A1            A2            B1            B2
======================================  ============  ============  ============  ============  ============
lane 2's macro east of lane's edge      24 um         24 um         60 um         24 um         58 um
band rows, rows above a macro           56.6, 25.2    44.6, 14.3    44.6, 14.3    38.4, 8.1     38.4, 8.1
                                        um            um            um            um            um
top setup at placement, SS (flow)       +27.5 ps      +22.0 ps      +21.2 ps      +28.6 ps      +9.2 ps
top setup at global route, SS (flow)    +14.6 ps      +16.6 ps      +13.8 ps      -11.4 ps      +17.3 ps
global route overflow, tracks           18            1,540         29            4,859         1,708
tightest area, of what routing fills    101%          114%          105%          139%          116%
estimated IR at floorplan, VDD / VSS    1.201 /       1.080 /       1.080 /       not run       1.036 /
                                        1.551%        1.087%        1.087%                      1.041%
======================================  ============  ============  ============  ============  ============

Candidate A2 is chosen. B's lane closes on its own (sign-off at 800 ps:
setup +26.8 ps, hold +9.8 ps, IR 0.304%; at 941 ps setup +87.2 ps) and its
top's grid reads 0.05 points lower, but its band is 6.2 um lower, and with
lane 2's macro moved as in A2 the hot spot follows the macro: its global
route stays 1,708 tracks over, 59 times A2's.

14.7 Targets of release 3.0
---------------------------

The targets below hold at 1.25 GHz from the final netlists and layouts,
with every target of sections 11, 13.5 and 13.7 that release 2.2 meets.

=============================================  ==========================  ==========================
Figure                                         Release 2.2                 Release 3.0
=============================================  ==========================  ==========================
top die                                        335 x 205 um, 68,675 um2    310 x 194 um exactly
lane die, utilization                          70 x 145 um, 54.9% placed   at most 10,150 um2, 54%
channels between lanes                         11.94 um                    at most 12 um
setup / hold at 800 ps, each level             top +20.9 / +8.9 ps,        +15 / +5 ps; 941 ps passes
                                               lane +25.5 / +9.4 ps        on the same layout
flat timing at 800 ps                          +14.0 / +8.1 ps             at least 0 ps
static IR, top share at full load              1.572%                      at most 1.8%
IR of both levels summed, 1.25 x full load     2.263%                      at most 3%
global route edges short of tracks             0 (18 tracks over the       0
                                               derated capacity)
register spread of clk_core, SS and FF         top 21.58 / 18.27 ps,       at most 25 ps, each level
                                               lane 21.38 / 21.57 ps
mean clk_core insertion at SS                  340.0 ps                    at most 357.6 ps, FF
                                                                           published
top trunk nets on the spacing rule             12 of 12                    all
top hold buffers                               2,461                       at most 2,837
slice standard cells, idle / one in four /     1.675 / 8.158 / 27.973 mW   at most 2.25 / 8.84 / 28.55
full load (TT)                                                             mW and not above release
                                                                           2.1's 1.741 / 8.307 /
                                                                           28.384 mW
SLVT share, each level                         24.0 / 24.4%                at most 32%
=============================================  ==========================  ==========================

The power targets are those of release 2.2 and not release 2.2's own
figures: two layouts of the same RTL differed by 0.65 mW at full load.
Release 3.0's figures are published beside release 2.2's.

14.8 Releases before 3.0
------------------------

Releases before 3.0 carry 68,675 um2 in their own limits, so the new lock's
comparison fails for them. Each signs off beside a lock folder made from its
own commit's limits files and the locked testbench, or with no lock
beside it (README, rebuilding earlier releases).

15 Release 3.1: spare cells
===========================

Release 3.0's layout goes into the chip's slot, and its base layers are
frozen with the chip's. A later change of function must then be made in the
metal layers alone, with every cell of the base layers in its place, so
release 3.1 adds spare cells to both levels. It keeps release 3.0's RTL,
testbench, outline, pins, grid, clock structure, function and both grades
(800 ps and 941 ps on one layout). Spare cells are layout cells only. They
are not in the RTL or the synthesized netlist, so the synthesized cell
counts stay those of release 3.0, and the final netlist, DEF, GDS, LEF and
SPEF of each level hold them under names that start with ``spare_``.

15.1 Mix
--------

A cluster holds the same gates everywhere in its level. The mix follows the
logic that a metal-only change is most likely to touch. In the top, this is
the control port's address decode and read multiplexer, the register file,
the status and capture flags, and the sequencer's compares and state. In
the lane, it is the control of the accumulators (counters and their
compares), the delay line and the coefficient reads (address decode and
selection). Decodes and flags need NAND2, NOR2 and inverters, read
multiplexers need AOI22 and OAI22, compares and counters need XOR2, and
state needs flip-flops. The top therefore gets a second AOI22 and the lane
a second XOR2. Every cell is RVT, for its leakage, because a threshold
swap changes the implant layers and is not a metal change. Speed for a long
reconnection comes from the x4 drives instead. The XOR2 is the kit's x1,
since the xp5 costs 118 ps through 20 um of detour (section 15.2). The
cells of one cluster are listed below, with the leakage at TT of the state
that their ties hold.

==========  =====================  =====  =====  ===========  ============
Kind        Master                 Top    Lane   Inputs tied  Leakage, TT
==========  =====================  =====  =====  ===========  ============
inverter    INVx1_ASAP7_75t_R      2      2      high         49.0 pW
inverter    INVx4_ASAP7_75t_R      1      1      high         196.0 pW
buffer      BUFx2_ASAP7_75t_R      1      1      low          133.5 pW
buffer      BUFx4f_ASAP7_75t_R     1      1      low          267.1 pW
NAND2       NAND2x1_ASAP7_75t_R    2      2      low          54.0 pW
NOR2        NOR2x1_ASAP7_75t_R     2      2      high         31.2 pW
AOI22       AOI22x1_ASAP7_75t_R    2      1      high         68.5 pW
OAI22       OAI22x1_ASAP7_75t_R    1      1      high         68.5 pW
XOR2        XOR2x1_ASAP7_75t_R     1      2      high         201.8 pW
flip-flop   SDFHx1_ASAP7_75t_R     2      2      D low        287 pW
tie         TIEHIx1, TIELOx1 (R)   1 + 1  1 + 1  none         2.5 pW
==========  =====================  =====  =====  ===========  ============

A cluster has 15 cells and two ties, 2.143 um2 in the top and 2.172 um2
in the lane. Its two flip-flops are left out where no quiet clock gate is
near (section 15.3), which leaves 1.414 and 1.443 um2. The flip-flop is
the design's own kind. Every register of the design is a scan flip-flop
without a reset pin, and its reset enters the data path, so a spare
flip-flop gets its reset the same way. Functions that the mix lacks are
built from it as follows.

=========================================  ==============================================
Function                                   Spare cells
=========================================  ==============================================
AND2, OR2                                  NAND2 or NOR2 and an inverter
2:1 multiplexer (Y = S ? B : A)            inverter for !S, AOI22 (A with !S, B with S),
                                           inverter on the output; OAI22 gives the
                                           inverted form with the same cells
XNOR2, equality of two bits                XOR2 and an inverter, or XOR2 into a NOR2
register with synchronous reset            NOR2 (!d, !rst_n gives d and rst_n) ahead of D
register with enable                       2:1 multiplexer from Q back to D
counter bit                                XOR2 of the bit and the carry, NAND2 and
                                           inverter for the next carry
long reconnection                          BUFx4f as a repeater
=========================================  ==============================================

15.2 Reach, count and places
----------------------------

A metal-only change reconnects a net through a spare gate, so the spare's
distance from the registers that it serves sets what the change costs. The
cost is taken at the slow corner from the kit's tables for the case in
which an x1 inverter drove the net and the spare stands d um from both the
driver and the load, on the flow's signal wire (0.0323 kohm/um and
0.173 fF/um). It is the driver's added delay into d um of wire and the
spare's pin, the spare's delay at the slew that the driver then gives, with
d um of wire and a 0.6 fF pin as its load, and the Elmore delay of both
wires, for the worse edge (``scripts/spare_reach.py``, run reach-1).

=====================  ========  ========  ========  ========  =================
Spare                  10 um     15 um     20 um     25 um     Reach at 80 ps
=====================  ========  ========  ========  ========  =================
INVx1                  39.6 ps   54.4 ps   69.3 ps   85.2 ps   23.3 um
INVx4                  40.7 ps   50.9 ps   61.6 ps   72.4 ps   28.3 um
BUFx2                  50.1 ps   62.8 ps   75.3 ps   88.1 ps   21.8 um
BUFx4f                 49.2 ps   59.8 ps   70.8 ps   82.1 ps   24.0 um
NAND2x1                45.8 ps   59.4 ps   73.0 ps   87.1 ps   22.4 um
NOR2x1                 47.9 ps   62.6 ps   77.8 ps   93.7 ps   20.6 um
AOI22x1                46.9 ps   59.9 ps   73.1 ps   86.7 ps   22.5 um
OAI22x1                46.8 ps   60.6 ps   74.9 ps   89.9 ps   21.7 um
XOR2xp5                78.2 ps   98.2 ps   118.4 ps  138.9 ps  10.4 um
XOR2x1                 66.1 ps   80.6 ps   95.3 ps   110.0 ps  14.7 um
XOR2x2                 76.1 ps   88.4 ps   100.7 ps  113.3 ps  11.5 um
=====================  ========  ========  ========  ========  =================

A change is allowed one tenth of the 800 ps period, 80 ps, so that a path
with 95 ps of slack keeps the own setup goal of +15 ps. The NOR2x1 binds at
20.6 um, so every register of a level must lie within 20 um, Manhattan, of
a cluster's centre. An XOR2 at that distance costs 95 ps, so a change
through one needs 110 ps of slack or a nearer cluster. A driver with a wire
of its own before the change pays a further 0.14 ps for each um of it.

The units that a change is most likely to touch have that slack. The table
below gives the setup slack of every flip-flop's D pin in func at SS on
release 3.0's final netlists and sign-off extraction (``make
endpoint-slack``, run slack-1), with the four lanes pooled.

=====================  =========  ========  =========  ==============
Unit                   Endpoints  Worst     Median     95 ps or more
=====================  =========  ========  =========  ==============
top u_ctl_front        87         616.6 ps  5302 ps    100%
top u_ctl_core         103        151.1 ps  301.2 ps   100%
top u_seq              604        101.8 ps  331.4 ps   100%
top u_trn_store        199        88.7 ps   244.0 ps   99.0%
top u_bist             54         150.5 ps  264.6 ps   100%
top, all units         3,520      13.8 ps   339.9 ps   85.9%
lane u_accumulators    3,880      56.8 ps   115.5 ps   65.8%
lane u_delay           428        197.9 ps  261.0 ps   100%
lane u_coefficients    808        173.7 ps  392.9 ps   100%
lane, all units        10,796     25.5 ps   140.0 ps   68.0%
=====================  =========  ========  =========  ==============

The control, sequencer, training store, delay line and coefficient
registers all keep +15 ps after a change at the reach, except 2 of the
training store's. In the accumulators and the arithmetic units a third of
the registers have less than 95 ps, so a change there must use the nearest
cluster or a BUFx4f, or be timed on its own path.

The flow places the clusters at the end of the placement stage, once every
other cell has its place, by query and without coordinates. Candidate
points lie on a 2.5 um grid, inside a row and at least 2 um from every
macro. In the top, the lanes, the channels between them and everything
above the band east of the west strip are excluded. A greedy cover then
takes the candidate that brings the most registers not yet within reach,
until none is left, and drops a place whose registers are all held by
others. Each cluster's cells are put at its point and legalized with every
other cell locked, so that only spares move, and are then fixed. In the
west strip the clusters stand on free sites between the port registers,
and no port register moves.

The places are planned at 18 um, 2 um inside the reach, for the small
moves of later stages. From release 3.0's placement to its final layout
15 top registers moved more than 2.5 um (the farthest 11.2 um), and the
lane's root-gate enable register moved 29.6 um, because the clock stage
puts it beside the clock pin in the first row. The cover therefore counts
that register at its later place, and the reach is checked on the final
layout (section 15.6). On release 3.1's placement the cover gives the
figures below.

==================================  =============  =============
Figure                              Top            Lane
==================================  =============  =============
standard-cell area of release 3.0   3,743.4 um2    2,669.5 um2
clusters                            33             18
clusters with flip-flops            18             9
spare cells (with ties)             531            288
spare flip-flops                    36             18
spare area                          59.8 um2       32.5 um2
share of standard-cell area         1.60%          1.22%
utilization added                   0.10 points    0.34 points
leakage at TT                       0.05 uW        0.03 uW a lane
==================================  =============  =============

The spares draw their leakage, about 0.17 uW for the slice, and the spare
flip-flops' clock pins on the cycles that their gates are open. Their
gates are open on under 5% of cycles at full load (section 15.3), so the
full-load power on which the IR figures rest grows by about 0.01 mW.

15.3 Ties and clocks
--------------------

Every cluster has its own TIEHI and TIELO, and each spare gate has all its
inputs on one of them, at the level whose leakage at TT is the lowest in
the kit's tables (section 15.1). With equal levels on all inputs, every
output is static. The outputs stay open. A spare flip-flop has only its D
on a tie. The first of a cluster's two holds 0, whose leakage is the lower
one averaged over the scan input's two levels (275.5 and 298.4 pW against
292.8 and 293.6 pW). The second one's scan input is the first one's QN,
which is high once the first has loaded its 0, and with the scan input
high D high leaks 4.8 pW less, so the second holds 1. The two then also
differ in their next state, which sign-off's equivalence check needs to
tell them apart (finding SP-12).

Every flip-flop is the kit's scan flip-flop, and sign-off's timing, the
flow's endpoint check and the own gating and scan checks each fail on a
register that no clock reaches or that no chain holds (finding SP-1). A
spare flip-flop is therefore clocked behind a gate that is closed on an
idle cycle: in the lane behind the root gate (u_root_gate), which closes
when the lane is idle, in the top behind a group gate of section 13.2,
never on the free branch. A spare flip-flop on the free branch would draw
about 2.7 uW, so 21 of them would take all of the 0.057 mW between release
3.0's idle figure and release 2.1's.

The gate is also chosen for full load, where release 3.0 keeps 0.488 mW
under release 2.1's 28.384 mW. On release 3.0's full-load activity (own
checks of run own-10), every leaf gate of the lane's accumulators and
estimate, and 109 of the 119 leaf gates of the top's BIST, control,
sequencer and training store groups, were open on under 5% of cycles,
while those of the distribution, merge, inversion and retrain bus were
open on 27 to 38% and the lane's root gate on 94%. Eight of the
sequencer's leaf gates open on up to 94%, and a gate cannot be told apart
by its unit, so the own check reports the activity of every spare
flip-flop's clock at full load as well. A spare flip-flop is
therefore clocked by the leaf gate of one of those quiet units (the lane's
u_accumulators and u_estimate, the top's u_bist, u_ctl_core, u_seq and
u_trn_store) whose registers' centre is nearest its cluster, within 20 um.
A cluster with no such gate within 20 um gets no flip-flops. This leaves
out the west strip, whose gated registers are the fdo port registers
behind the merge group (finding AR-8).

The spare flip-flops leave their gates' nets while the tree builder runs,
so that the sink clusters and the tree come out as without spares, and
then each joins the leaf of its gate whose driver stands nearest. As sinks
of the tree builder, spare flip-flops on their nearest gate of any unit
brought the lane 34 more clock buffers and the top a register spread of
26.30 ps at SS and 27.04 ps at FF, and raised the slice's full-load power
by 0.564 mW (run spare-1, finding SP-10). Each joined leaf gains about
0.5 fF and a short wire.

A spare flip-flop joins its level's chains on clk (lane) or clk_core (top)
just ahead of the nearest scan flip-flop of that clock. It is never put
ahead of a synchronizer's second stage or after a first stage, so that a
first stage still feeds its own synchronizer alone. The chains grow by the
spares that they take.

A later change takes a spare flip-flop into its logic by moving D from the
tie to the new logic and adding loads to QN, in metal. It then stays on its
chain, since QN already feeds the next scan input, and the chain lengths
stay as published. To take it off the chain, the feed of its scan input is
joined to the next flip-flop's scan input and its own scan input goes to
the cluster's TIELO. A change that needs another clock moves the clock pin
to the leaf of another gate, and must then time that leaf anew.

15.4 Checks that see the spares
-------------------------------

Every check below reads the final netlist or layout with its spares. The
table gives how each one counts them.

=============================================  ==================================================
Check                                          Spares
=============================================  ==================================================
sign-off's equivalence (equiv, rtl)            compared in functional mode, with scan_en at 0.
                                               No spare reaches an output or a register input
                                               that is compared. equiv proves each spare
                                               flip-flop's next state, its tie, which differs
                                               between the two of a cluster (section 15.3),
                                               and rtl passes them on its random runs
own equivalence check                          each final netlist against the RTL with
                                               registers free, scan_en and test_mode low
gate-level simulation (own power runs)         simulated from X; tied inputs give constant
                                               outputs, and the flip-flops load their ties
scan shift simulation (own scan check)         every scan flip-flop of the netlist is counted,
                                               spares included, and the chains must hold them
floorplan check                                spare area counts in the utilization, and spare
                                               flip-flops must be on a chain
gated flip-flop share (own gating check)       spare flip-flops count as gated
SLVT share                                     spares count as RVT cells
power of the three workloads                   leakage of every spare, and the clock pins of
                                               the spare flip-flops at their gates' activity
flow checks of the placement stage             supplies of every cell, a clock at every spare
                                               flip-flop, and in the lane every endpoint
continuous integration                         the lane's global placement, its equivalence and
                                               the early sign-off come before the spares go in,
                                               so they do not see them
hold classes of the top                        the spare flip-flops' chain paths join the class
                                               of their clock branch
size figures                                   final cells are given with and without spares
spare check (own)                              section 15.6, with the spare flip-flops' clocks
                                               in the idle run
=============================================  ==================================================

15.5 A metal-only change
------------------------

In ASAP7, the base layers are all that the cells are made of below the
first routing layer (wells, fins, active, gate, the implant and threshold
layers, local interconnect and V0) and the cells' own M1, including the
taps, the fill cells and the M1 rails. A metal-only change keeps every cell
in its place and may change the signal wires and vias from V1 up to the top
routing layer (M6 in the lane, M7 in the top). The kit's V1 via carries an
M1 pad, so a reconnection changes M1 shapes of the routing even where no
cell changes. The power grid stays as it is.

A change is made on the release's routed database. The new RTL is
synthesized, the fan-in cones of the changed registers are compared with
the old netlist, and each new gate is mapped onto a free spare of the same
function in the nearest cluster within reach, or built from the mix as in
section 15.1. The spares' inputs are taken off their ties and joined to
their new nets. The router also moves neighbouring wires and the clock
trunks when it routes changed nets on a routed database, so the change is
routed in a session from the DEF in which every net that must stay (the
trunk, the clock nets and all untouched signal nets) is made special with
its shapes, and only the touched nets are routed. Their wiring is then
spliced into the changed DEF. Sign-off compares the result with the
release's by its own frozen settings, in a configuration of the change's own
with the same locked limits, which also runs the trunk rule check and the
own clock check.

    [frozen]
    start  = "<the release's final DEF of the level>"
    keep   = ["ports", "base_layers", "pins", "pin_order", "outline"]
    reason = "a metal-only change on the release's spare cells"

The base_layers item keeps the cells, their places and the fill, so no
layer is listed. These settings have not been run on a change yet.

15.6 Spare check
----------------

The own check ``spares`` reads each level's final DEF and holds its spares
to this section: the mix and masters of every cluster, with its two
flip-flops or none, every register within 20 um of a cluster's centre,
every spare gate input on its cluster's tie at the planned level, every
spare gate output without a load, each tie driving its own cluster alone,
and every spare flip-flop with D on its tie at the planned level, a clock
behind a leaf gate of a quiet unit and the lane's root gate or a top group
gate, a scan enable from scan_en through buffers or inverter pairs, and a
place on a chain that runs from its scan input to its scan output. A
cluster without flip-flops must have no leaf gate of a quiet unit within
20 um. In the idle run of the final netlists, every spare flip-flop's
clock must stay still on at least 99% of the cycles, and the share of
cycles on which each is clocked in the full-load run is printed. The check
prints each level's clusters, kinds, reach and chain lengths. It fails on
release 3.0's layout, which has no spares, on a spare gate with an open
input, and on the first layout of release 3.2, whose second flip-flops
hold 0.

15.7 Targets of release 3.1
---------------------------

The targets below hold at 1.25 GHz from the final netlists and layouts,
against release 3.0 (run release-8, own checks own-10, hand-off handoff-8).

=============================================  ==========================  ==========================
Figure                                         Release 3.0                 Release 3.1
=============================================  ==========================  ==========================
spare cells                                    none                        as sections 15.1 to 15.3
                                                                           derive, passing the spare
                                                                           check
scan chains                                    lane 675, 675, 674, 675;    republished, both levels'
                                               top 1,144 x 3 and 89        shift simulations passing
top die, lane die                              310 x 194 um; 70 x 145 um   the same
lane utilization                               54.9% placed                54% within 3 points,
                                                                           spares counted
pins                                           order and edges             the same positions
setup / hold at 800 ps, each level             top +21.3 / +10.8 ps,       +15 / +5 ps; 941 ps passes
                                               lane +25.5 / +9.4 ps        on the same layout
flat timing at 800 ps                          +13.8 / +9.3 ps             at least 0 ps
static IR, top share at full load              1.112%                      at most 1.8%
IR of both levels summed, 1.25 x full load     2.020%                      at most 3%
global route edges short of tracks             0                           0
register spread of clk_core, SS and FF         top 21.86 / 23.04 ps,       at most 25 ps, each level
                                               lane 21.38 / 21.57 ps
mean clk_core insertion at SS                  334.3 ps                    at most 357.6 ps, FF
                                                                           published
top trunk nets on the spacing rule             12 of 12                    all
top hold buffers                               2,666                       at most 2,837
slice standard cells, idle / one in four /     1.684 / 8.146 / 27.896 mW   at most 2.25 / 8.84 / 28.55
full load (TT)                                                             mW and not above release
                                                                           2.1's 1.741 / 8.307 /
                                                                           28.384 mW
SLVT share, each level                         24.0 / 24.8%                at most 32%
gated flip-flops                               lane 100%, top 94.3%        at least 90%, spares
                                                                           counted
=============================================  ==========================  ==========================

15.8 Releases before 3.1
------------------------

Releases 3.1 and 3.2 keep the limits of release 3.0, so releases 3.0
(commit 7ee46c9) and 3.1 (commit 915a099) sign off beside the same lock. Earlier releases sign off beside
a lock folder made from their own commit (section 14.8).
