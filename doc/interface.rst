.. ============================================================================
.. interface.rst : ports, registers and pin order
.. ============================================================================

===============================
Simpsonite-FDEQ interface
===============================

1 Top ports
===========

``fdeq_slice`` has the ports listed below. Every port but the two clocks is
synchronous to the clock named in its row. A bus is little-endian.

==============  =====  =====  ========  ============================================================
Port            Dir    Bits   Clock     Function
==============  =====  =====  ========  ============================================================
clk_core        in     1      -         core clock, 800 ps (941 ps grade)
clk_ctl         in     1      -         control clock, 10 ns, asynchronous to clk_core
rst_core_n      in     1      async     core reset, active low
rst_ctl_n       in     1      async     control reset, active low
fdi_valid       in     1      clk_core  ingress valid
fdi_slot        in     2      clk_core  slot of the block, 0 to 3
fdi_type        in     2      clk_core  frame type (specification section 2.2)
fdi_onu         in     6      clk_core  ONU id
fdi_data        in     160    clk_core  4 bins of 40 bits
fdo_valid       out    1      clk_core  egress valid
fdo_slot        out    2      clk_core  slot, as received
fdo_type        out    2      clk_core  frame type, as received
fdo_onu         out    6      clk_core  ONU id, as received
fdo_data        out    192    clk_core  4 bins of 48 bits
ctl_req         in     1      clk_ctl   access request
ctl_wr          in     1      clk_ctl   1 for a write
ctl_addr        in     12     clk_ctl   word address
ctl_wdata       in     32     clk_ctl   write data
ctl_ack         out    1      clk_ctl   access acknowledge
ctl_rdata       out    32     clk_ctl   read data, valid while ctl_ack is high
test_mode       in     1      static    test mode, opens every clock gate
scan_en         in     1      clk_core  scan shift enable
scan_in         in     20     clk_core  scan chain inputs
scan_out        out    20     clk_core  scan chain outputs
bist_mode       in     1      async     runs memory BIST while high
bist_done       out    1      clk_core  BIST finished
bist_fail       out    1      clk_core  a macro failed, valid while bist_done is high
==============  =====  =====  ========  ============================================================

2 Frequency-domain ports
========================

2.1 Data format
---------------

Each bin carries x_i, x_q, y_i and y_q from its low bits. In fdi_data, bin j
of the cycle occupies bits 40j to 40j+39 with 10-bit parts, and in fdo_data it
occupies bits 48j to 48j+47 with 12-bit parts. Bin j of slot s is bin 4s+j of
the slice and belongs to lane j.

2.2 Timing
----------

Ingress is sampled at every rising edge of clk_core at which fdi_valid is
high. The matching egress is driven after edge k + 113 for ingress sampled at
edge k, with fdo_slot, fdo_type and fdo_onu equal to the ingress tags. The
slice never stalls, and fdo_valid is high in exactly the cycles that carry
egress. Egress data follows section 3 of the specification. While fdo_valid is
low, fdo_slot, fdo_type, fdo_onu and fdo_data are zero.

Ingress is ignored, and gives no egress, while the core is in reset and
while bist_mode is high. Ingress is taken from the first valid cycle with
fdi_slot = 0 sampled at the second clk_core edge after the first edge that
samples rst_core_n high (bist_mode low), or later. The same holds after
bist_mode falls, counted from the first edge that samples it low.

3 Control port
==============

3.1 Handshake
-------------

The control port is a four-phase handshake on clk_ctl. The host raises
ctl_req with ctl_wr, ctl_addr and ctl_wdata stable. The slice performs the
access and raises ctl_ack with ctl_rdata valid. The host lowers ctl_req, and
the slice then lowers ctl_ack. The host holds ctl_wr, ctl_addr and ctl_wdata
until ctl_ack is high, and raises the next request only after ctl_ack is low.
ctl_ack rises within 12 clk_ctl cycles of ctl_req, plus the time the core
spends in reset and the training cycles that a TRAIN read waits for.

ctl_rdata is zero while ctl_ack is low and for writes.

3.2 Register map
----------------

Addresses are word addresses. Reads of unlisted addresses return zero, and
writes to them are acknowledged and dropped. The registers are listed below.

=================  ================  ======  ==========  ===================================================
Address            Name              Access  Reset       Content
=================  ================  ======  ==========  ===================================================
0x000              ID                RO      0x46445131  identification
0x001              STATUS            W1C     0           sticky events, below
0x002              BIST              RO      0           BIST result, below
0x003              HDR_ERR_INFO      RO      0           first header error since HDR_ERR was clear, below
0x004              TRAINED0          W1C     0           trained flags of ONUs 0 to 31, bit n is ONU n
0x005              TRAINED1          W1C     0           trained flags of ONUs 32 to 63
0x100 to 0x13F     CTX[onu]          RW      0           ONU context, below
0x400 to 0x5FF     TRAIN             RW      none        training spectra, below
=================  ================  ======  ==========  ===================================================

The STATUS bits are listed below. Writing 1 to a bit clears it.

=====  ==========  ============================================================
Bit    Name        Set when
=====  ==========  ============================================================
0      HDR_ERR     a header gave no retrain (specification section 2.3)
1      SINGULAR    the inversion floored \|det\|^2 and wrote W = 0, set between
                   t_p + 1 and t_p + 100 of its retrain
2      SATURATED   a part of W was clamped to 12 bits, set between t_p + 1 and
                   t_p + 100 of its retrain
=====  ==========  ============================================================

The BIST register holds the result of the last run. Bit 0 is done and bit 1
is fail. Bits 2 to 21 are the fail flags of macros 0 to 19. Macro 4p is lane
p's estimate, 4p+1 its coefficient bank low, 4p+2 its coefficient bank high
and 4p+3 its delay line, and macros 16 to 19 are the training store of lanes
0 to 3. It reads zero from the start of a run until the run ends, and after an
aborted run.

HDR_ERR_INFO tells the host which ONU's header gave no retrain, so that the
ONU can be granted a burst with a longer header. It was added in release 1.1,
and reads zero in release 1.0. Its fields are listed below.

=====  ==========  ===================================================================
Bits   Name        Content
=====  ==========  ===================================================================
5:0    ONU         ONU of the first header error since HDR_ERR was last clear
15:8   COUNT       header errors since HDR_ERR was last clear, the first included,
                   saturating at 255
31     VALID       a capture is held, always equal to STATUS.HDR_ERR
=====  ==========  ===================================================================

The other bits read zero, and the whole register reads zero while VALID is
low. A header error is counted at each decision listed below, which are the
events that set STATUS.HDR_ERR. The capture, the count and STATUS.HDR_ERR
change together at the edge given in the last column.

=================================================  ================  =====
Decision                                           ONU captured      Edge
=================================================  ================  =====
at the slot 0 of a block sampled at edge k, an     the header's ONU  k + 2
open header is closed without a retrain: a header
that is not valid by a PAYLOAD or OTHER block of
its ONU, and any header by a training block of
its ONU after an OTHER block (a new TRAIN_X then
starts a header) or by a block of another ONU
at the slot 0 of a TRAIN_X or TRAIN_Y block        that block's ONU  k + 2
sampled at edge k, a retrain is in progress
at the end of a burst, edge g, the 128th clk_core  the header's ONU  g + 2
edge in a row that samples fdi_valid low, a
header is still open (training blocks seen, or a
valid header that waits for its first PAYLOAD
block)
=================================================  ================  =====

A broken pair, a broken block or a ninth pair does not close a header.

A retrain counts as in progress for the DELAY_L = 100 cycles that follow its
trigger cycle t_p, so a slot 0 at the ingress port register in cycles t_p + 1
to t_p + 100 falls in it. A header can't be open during a retrain, the
sequencer decides once per slot 0 cycle, and a burst ends at an edge that
samples fdi_valid low, so at most one header error is counted in a core cycle.
A read returns the whole register as it stood in one core cycle of the access,
never a mix of two cycles.

The register is cleared with STATUS.HDR_ERR and at no other time: by a write
of 1 to STATUS bit 0 and by a core reset. Memory BIST clears neither of them,
which keeps the register equal to STATUS. BIST entry discards an open header
without a header error, and none is counted while BIST is active in the core.
A write of 1 to STATUS bit 0 in the core cycle of a new header error starts a
new capture, as listed in section 3.3.

A header error that arrives after the host has read HDR_ERR_INFO and before
its write of 1 to STATUS bit 0 takes effect is cleared with the others and is
not reported. The host sees it only as a COUNT higher than the one it read, if
it reads the register again before the clear.

CTX[onu] holds the ONU's training sequence in bits 3:0 and its averaging
shift k in bits 6:4. The other bits read zero.

TRAIN holds the conjugate reference spectra. Address 0x400 + 32 seq + 2 b + pol
holds bin b of sequence seq, with pol 0 for c_x and 1 for c_y. Bits 15:0 are
the real part and bits 31:16 the imaginary part, with unity gain 2^15. The
store is not reset and survives both resets.

3.3 Requests that meet
----------------------

The outcome of each pair of requests that can meet on one address or resource
is listed below.

====================================================  ==============================================================
Requests                                              Outcome
====================================================  ==============================================================
control write and training read of one TRAIN entry    the training read returns the old value, the write lands
in one cycle
control read of TRAIN during a training cycle         the training read goes first, the control read waits for a
                                                      free cycle, and the ack is later
CTX[onu] written during that ONU's burst              a header uses the sequence read at its first TRAIN_X block
                                                      and k read at the retrain trigger, so a write takes effect
                                                      at the next header or retrain
TRAINED bit cleared as its ONU is retrained           the retrain wins and the flag stays set
STATUS bit cleared in the cycle it is set again       the new event wins and the bit stays set
STATUS.HDR_ERR cleared in the core cycle of a new      HDR_ERR stays set, and HDR_ERR_INFO holds the new error's
header error                                          ONU with COUNT = 1
STATUS written with bit 0 low in the core cycle of    the error is counted as usual
a header error
HDR_ERR_INFO read in the core cycle of a capture      the read returns the value before the capture, as a STATUS
or of a count                                         read returns STATUS before an event of its cycle
header error with COUNT at 255                        COUNT stays 255, ONU is kept
HDR_ERR_INFO read in the first access after a core    zero, unless a header error was counted after the core
reset                                                 left reset
write of 1 to STATUS bit 0 held across a core reset   may be performed after the reset (section 4), and then
                                                      clears a capture made since the core left reset
HDR_ERR_INFO read in the first access after a         the register as the core holds it, since a control reset
control reset                                         leaves the core's state alone
any access during BIST                                performed as usual, but TRAIN writes are dropped and TRAIN
                                                      reads return zero
any access while rst_core_n is low                    not performed and not acknowledged until the core is out
                                                      of reset (section 4)
any access while rst_ctl_n is low                     ctl_ack may still rise for the access in progress in the two
                                                      cycles before the reset acts, and then stays low. ctl_req is
                                                      not seen.
====================================================  ==============================================================

4 Resets at the ports
=====================

A reset of each clock domain alone has the effect listed below. Both resets
act two cycles after the pin falls, and stay in force for two cycles after it
rises. rst_ctl_n must be low across at least two rising edges of clk_ctl.

==============  ==================================================================================
Reset           Effect
==============  ==================================================================================
rst_core_n      fdo_valid low, ingress ignored, STATUS, HDR_ERR_INFO, BIST, TRAINED and CTX cleared, SRAM
                contents kept. An access in progress is held and performed once the core has
                left reset and answered the front end. It may have been performed before the
                reset too.
rst_ctl_n       ctl_ack low once the reset acts, and ctl_req ignored. The host lowers ctl_req
                while rst_ctl_n is low. An access in progress may have been performed. The
                core side keeps all state.
==============  ==================================================================================

No port accepts a transfer while the logic behind it is in reset. An access
raised in the first clk_ctl cycle after rst_ctl_n rises is performed once the
front end has seen the core's acknowledge low. Ingress after rst_core_n rises
is taken as section 2.2 gives.

5 Test ports
============

test_mode opens every clock gate and is held static in each mode. scan_en
selects shift. Chains 4p to 4p+3 run through lane p and chains 16 to 19
through the top. bist_mode starts memory BIST (specification section 7.4).
bist_done and bist_fail are low while bist_mode is low.

scan_in and scan_out carry chain data only in shift, with test_mode and
scan_en high, and are timed against clk_core at 10 ns there. In the func and
bist modes scan_in is not read, and scan_out follows the last flip-flop of
its chain and must not be sampled.

6 Pin order
===========

6.1 West edge
-------------

The frequency-domain ports are on the west edge, in the transform
partition's pin order, which groups each lane's bins with their egress. From
north to south the order is given below.

=====  ========================================================================
Group  Pins, north to south
=====  ========================================================================
1      fdo_valid, fdo_type[1:0], fdo_slot[1:0], fdo_onu[5:0]
2      for bin j = 0 to 3: fdi_data[40j to 40j+39], then fdo_data[48j to 48j+47]
3      clk_core
4      fdi_valid, fdi_type[1:0], fdi_slot[1:0], fdi_onu[5:0]
=====  ========================================================================

Bits within a group run from the least significant bit northmost. The pins
are spread evenly along the edge.

6.2 South edge
--------------

Control and test ports are on the south edge. From west to east the order is
clk_ctl, rst_ctl_n, rst_core_n, ctl_req, ctl_wr, ctl_addr, ctl_wdata, ctl_ack,
ctl_rdata, then test_mode, scan_en, bist_mode, bist_done, bist_fail, scan_in
and scan_out.

7 Lane partition ports
======================

``fdeq_lane`` has the ports listed below. Every data port is registered
inside the lane. Cycle numbers count from the ingress port register (cycle 0)
for the bin in question, and give the cycle in which the value stands at the
lane pin.

==================  =====  =====  ======================================================================
Port                Dir    Bits   Content and timing
==================  =====  =====  ======================================================================
clk                 in     1      lane clock, the free clock ahead of the root gate
rst_n               in     1      stretched core reset, active low, low in the reset cycle and the next
in_valid            in     1      ingress bin valid, cycle 2
in_type             in     2      frame type, cycle 2
in_onu              in     6      ONU id, cycle 2
in_slot             in     2      slot, cycle 2
in_data             in     40     bin 4 slot + lane, cycle 2
trn_data            in     32     reference c_x or c_y for that bin, cycle 3
seq_gate_en         in     1      busy or core reset, opens the root gate for the edge two cycles later
seq_acc             in     1      with ``in_``: accumulate this training bin
seq_first           in     1      with ``in_``: first pair of the header, load the accumulator
seq_equalize        in     1      with ``in_``: this PAYLOAD bin leaves equalized
seq_req             in     1      estimate request
seq_req_onu         in     6      with seq_req: ONU
seq_req_slot        in     2      with seq_req: slot
seq_req_nlog2       in     2      with seq_req: log2 N of the header
seq_req_k           in     3      with seq_req: averaging shift
seq_req_untrained   in     1      with seq_req: take E = A
coef_we             in     1      coefficient write, lands in the bank COEF_LAT = 2 cycles later
coef_addr           in     8      {onu, slot}
coef_data           in     96     W, specification section 5
est_valid           out    1      estimate out, EST_LAT = 5 cycles after seq_req
est_data            out    128    updated E
out_valid           out    1      egress bin valid, cycle 10 + L
out_type            out    2      frame type
out_onu             out    6      ONU id
out_slot            out    2      slot
out_data            out    48     equalized bin, zero when not equalized
bist_mode           in     1      BIST active, opens the gate and clears the delay-line tracking
bist_wr             in     1      write all macros at bist_addr with bist_pattern
bist_rd             in     1      read all macros at bist_addr and compare with bist_pattern
bist_addr           in     8      address, ignored by a macro above its depth
bist_pattern        in     1      word of all zeros or all ones
bist_fail           out    4      sticky fail flags while bist_mode is high, cleared while it is low,
                                  bit i for macro 4p + i of the BIST register
scan_en             in     1      scan shift enable
test_mode           in     1      drives the root gate's test enable directly
scan_in             in     4      chain inputs
scan_out            out    4      chain outputs
==================  =====  =====  ======================================================================

The lane's timing rules beyond the table are listed below.

=============================  ===============================================================
Rule                           Value
=============================  ===============================================================
inputs and the root gate       in_valid, seq_req or coef_we high in a cycle needs seq_gate_en
                               or bist_mode high in the cycle before, so that the root gate
                               passes the edge that loads it
estimate requests              at least 5 cycles apart
coefficient write              a write at pin cycle w reaches the bank in cycle w + 1 and
                               can be read from cycle w + 2, and must not reach the bank in
                               a cycle in which a PAYLOAD bin reads it
ingress after reset            ``in_`` is accepted from the first cycle after rst_n rises
reset                          every lane register that a reset clears does so on rst_n
                               directly, and no memory write enable is asserted from the
                               cycle after rst_n falls until the next seq_req or coef_we
BIST commands                  one cycle each, the first one cycle after bist_mode rises
                               at the earliest
BIST compare                   a read's result reaches bist_fail within 4 cycles
BIST entry                     a bin due in the cycle after bist_mode rises at the pin still
                               leaves, and one due two or more cycles after it is dropped
reset entry                    a bin whose ``out_`` would come in the cycle after rst_n falls
                               at the pin, or later, is dropped
``out_`` when not valid            tags and data are zero
=============================  ===============================================================
