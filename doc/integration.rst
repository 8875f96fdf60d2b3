.. ============================================================================
.. integration.rst : datasheet for chip integration
.. ============================================================================

=====================================
Simpsonite-FDEQ integration datasheet
=====================================

1 Design
========

``fdeq_slice`` is one slice of the frequency-domain equalizer, 310 x 194 um
in ASAP7, the chip's slot for each of its 16 slices. It holds four placements of the hardened partition ``fdeq_lane``
(70 x 145 um each) along its north edge and four training-store register
files in the band below them. The lanes hold the other 16 SRAMs. The slice
takes clk_core at 800 ps (1.25 GHz) and clk_ctl at 10 ns, and the same
layout is also signed off at 941 ps (1.0625 GHz), the grade of release 1.x.
Its ports and registers are given in doc/interface.rst and its behaviour in
doc/specification.rst.

``make handoff``, run after ``make signoff``, collects the views of release
3.2 below in build/handoff/, together with build/handoff/MANIFEST, which
gives each file's source, command, commit, run and checksum. The target
fails when an input is missing, when a sign-off run of either grade judged
another layout than the one built, or when the activity came from another
netlist. It simulates the three workloads again at 941 ps for the power of
that grade. The folders of the sign-off runs and of the activity are the
make variables ``HANDOFF_LANE_RUN``, ``HANDOFF_SLICE_RUN`` and
``HANDOFF_OWN`` for 1.25 GHz, and ``HANDOFF_LANE_1062``,
``HANDOFF_SLICE_1062`` and ``HANDOFF_OWN_1062`` for 1.0625 GHz.

==================================  ===========================================================
File                                Content
==================================  ===========================================================
fdeq_slice.gds                      top layout, the lanes' GDS merged in as cells
fdeq_lane.gds                       lane layout
fdeq_slice.lef, fdeq_lane.lef       abstracts
fdeq_{slice,lane}_{ss,tt,ff}.lib    timing views, each corner written in a session of its own
fdeq_slice.v, fdeq_lane.v           final netlists, the lanes as instances of fdeq_lane
fdeq_{slice,lane}_{ss,tt,ff}.spef   sign-off's extraction of each level
fdeq_*_GRADE_MODE_CORNER.sdc        constraints as sign-off read them, for func, shift and bist,
                                    at each grade (GRADE 1250 or 1062)
power.txt                           workload power by lane and top at TT, at both grades
clock.txt                           clock arrival at the registers and port registers, SS and FF
ir_summary.txt                      static drop of each level and rail, and their sum
ir_LEVEL_RAIL.csv, .png             voltage at every supply pin, and its picture
pins_fdeq_{slice,lane}.csv          every signal pin with its layer and position
spares_fdeq_{slice,lane}.csv        every spare cell with its cluster, master and place
==================================  ===========================================================

The tables marked by a source line under them are written from the
package by ``make handoff-doc``, with ``HANDOFF_NAME`` naming the run.
``make handoff`` packs release 3.2 by default. Release 3.1 is packed by
the same target in a checkout of its commit, ``915a099``, release 3.0 in a
checkout of ``7ee46c9``, release 2.2 in a
checkout of ``b59325b``, release 2.1 in a
checkout of ``f8e6334``, release 2.0 in a checkout of ``a2c9967``, and
release 1.1 in a checkout of ``181af3d``.

The committed constraints read the mode from ``SIGNOFF_MODE``, and bist
reads the functional file with bist_mode held at 1. Sign-off writes the
constraints as it read them in each mode and corner, with every port delay
against a reference pin whose clock arrival is nearest the mean. The
corners differ only in that pin. The kit's SRAMs and register files have no
layout, so their cells in both GDS files are empty, and the chip must place
the macros' own layout there once it has one.

2 Floorplan and pins
====================

2.1 Outline and layers
----------------------

The lanes stand in a row in R0, lane 0 westmost, 14.976 um from the west
edge with 4.30 um channels between them, and their north edges 1.35 um
below the die's. The four training-store register files stand at the
south edge, 24 um east of their lanes' west edges under lanes 0, 1 and 3
and 60 um under lane 2. Signals route on M2 to M7 in the top and on M2 to
M6 in the lanes. M8 and M9 carry only the supply mesh at 10 um pitch,
VDD and VSS 5 um apart, in 2.0 um straps on M8 and 3.0 um straps on M9. The lanes' supply pins are M6 straps, which
M7 straps of the top join every 10 um. The slice uses every layer up to M9,
so the chip routes nothing over it.

2.2 Top pins
------------

The frequency-domain pins are on the west edge in the transform
partition's order, each bus least significant bit northmost. Control and
test pins are on the south edge. Neighbouring pins on the west edge
alternate between M4 and M6, so that pins on one layer stand two places
apart, and the south edge uses M5 alone. The runs of pins on each edge, as
the final layout places them, are listed below.

.. generated pins by make handoff-doc (scripts/handoff_package.py): edit the generator, not the text

fdeq_slice is 310 x 194 um. Positions are along the edge, y on the west edge
and x on the south edge, from the die's south-west corner.

=====  =================  ======  =====  ======  ========  =======  =============
Edge   Pins               Dir     Count  Layers  First um  Last um  Mean pitch um
=====  =================  ======  =====  ======  ========  =======  =============
west   fdo_valid          output  1      M4      192.012   192.012  -
west   fdo_type[0:1]      output  2      M4/M6   191.504   191.004  0.500
west   fdo_slot[0:1]      output  2      M4/M6   190.480   189.948  0.532
west   fdo_onu[0:5]       output  6      M4/M6   189.456   186.924  0.506
west   fdi_data[0:39]     input   40     M4/M6   186.384   166.620  0.507
west   fdo_data[0:47]     output  48     M4/M6   166.096   142.236  0.508
west   fdi_data[40:79]    input   40     M4/M6   141.712   121.884  0.508
west   fdo_data[48:95]    output  48     M4/M6   121.360   97.500   0.508
west   fdi_data[80:119]   input   40     M4/M6   96.976    77.196   0.507
west   fdo_data[96:143]   output  48     M4/M6   76.688    52.812   0.508
west   fdi_data[120:159]  input   40     M4/M6   52.304    32.460   0.509
west   fdo_data[144:191]  output  48     M4/M6   31.952    8.076    0.508
west   clk_core           input   1      M6      7.568     7.568    -
west   fdi_valid          input   1      M4      7.068     7.068    -
west   fdi_type[0:1]      input   2      M4/M6   6.544     6.060    0.484
west   fdi_slot[0:1]      input   2      M4/M6   5.584     5.052    0.532
west   fdi_onu[0:5]       input   6      M4/M6   4.560     1.980    0.516
south  clk_ctl            input   1      M5      1.980     1.980    -
south  rst_ctl_n          input   1      M5      4.428     4.428    -
south  rst_core_n         input   1      M5      6.876     6.876    -
south  ctl_req            input   1      M5      9.276     9.276    -
south  ctl_wr             input   1      M5      11.724    11.724   -
south  ctl_addr[0:11]     input   12     M5      14.124    40.860   2.431
south  ctl_wdata[0:31]    input   32     M5      43.308    118.572  2.428
south  ctl_ack            output  1      M5      121.020   121.020  -
south  ctl_rdata[0:31]    output  32     M5      123.420   198.732  2.429
south  test_mode          input   1      M5      201.132   201.132  -
south  scan_en            input   1      M5      203.580   203.580  -
south  bist_mode          input   1      M5      205.980   205.980  -
south  bist_done          output  1      M5      208.428   208.428  -
south  bist_fail          output  1      M5      210.876   210.876  -
south  scan_in[0:19]      input   20     M5      213.276   259.452  2.430
south  scan_out[0:19]     output  20     M5      261.852   307.980  2.428
=====  =================  ======  =====  ======  ========  =======  =============

fdeq_lane is 70 x 145 um, with every signal pin on its south edge. Positions
are x from the lane's south-west corner.

=====  ==================  ======  =====  ======  ========  =======  =============
Edge   Pins                Dir     Count  Layers  First um  Last um  Mean pitch um
=====  ==================  ======  =====  ======  ========  =======  =============
south  in_valid            input   1      M5      1.980     1.980    -
south  in_type[0:1]        input   2      M3/M5   2.169     2.316    0.147
south  in_onu[0:5]         input   6      M3/M5   2.457     3.228    0.154
south  in_slot[0:1]        input   2      M3/M5   3.393     3.564    0.171
south  in_data[0:39]       input   40     M3/M5   3.717     9.756    0.155
south  trn_data[0:31]      input   32     M3/M5   9.909     14.748   0.156
south  seq_gate_en         input   1      M3      14.877    14.877   -
south  seq_acc             input   1      M5      15.036    15.036   -
south  seq_first           input   1      M3      15.201    15.201   -
south  seq_equalize        input   1      M5      15.372    15.372   -
south  seq_req             input   1      M3      15.525    15.525   -
south  seq_req_onu[0:5]    input   6      M3/M5   15.660    16.461   0.160
south  seq_req_slot[0:1]   input   2      M3/M5   16.620    16.749   0.129
south  seq_req_nlog2[0:1]  input   2      M3/M5   16.908    17.073   0.165
south  seq_req_k[0:2]      input   3      M3/M5   17.244    17.532   0.144
south  seq_req_untrained   input   1      M3      17.685    17.685   -
south  coef_we             input   1      M5      17.868    17.868   -
south  coef_addr[0:7]      input   8      M3/M5   18.009    19.068   0.151
south  coef_data[0:95]     input   96     M3/M5   19.233    33.996   0.155
south  clk                 input   1      M5      35.004    35.004   -
south  rst_n               input   1      M5      36.012    36.012   -
south  est_valid           output  1      M3      36.153    36.153   -
south  est_data[0:127]     output  128    M3/M5   36.300    55.305   0.150
south  out_valid           output  1      M5      55.452    55.452   -
south  out_type[0:1]       output  2      M3/M5   55.593    55.740   0.147
south  out_onu[0:5]        output  6      M3/M5   55.881    56.652   0.154
south  out_slot[0:1]       output  2      M3/M5   56.781    56.940   0.159
south  out_data[0:47]      output  48     M3/M5   57.069    64.092   0.149
south  bist_mode           input   1      M3      64.269    64.269   -
south  bist_wr             input   1      M5      64.428    64.428   -
south  bist_rd             input   1      M3      64.557    64.557   -
south  bist_addr[0:7]      input   8      M3/M5   64.716    65.745   0.147
south  bist_pattern        input   1      M5      65.916    65.916   -
south  bist_fail[0:3]      output  4      M3/M5   66.069    66.492   0.141
south  scan_en             input   1      M3      66.645    66.645   -
south  test_mode           input   1      M5      66.828    66.828   -
south  scan_in[0:3]        input   4      M3/M5   66.969    67.404   0.145
south  scan_out[0:3]       output  4      M3/M5   67.545    67.980   0.145
=====  ==================  ======  =====  ======  ========  =======  =============

The four lanes are placed in the top as follows. A lane pin lies at the
lane's origin plus its position above, since every lane stands in R0 (N in
DEF).

========  ===========  ===========  ===========
Instance  Origin x um  Origin y um  Orientation
========  ===========  ===========  ===========
u_lane0   14.976       47.510       N
u_lane1   89.280       47.510       N
u_lane2   163.584      47.510       N
u_lane3   237.888      47.510       N
========  ===========  ===========  ===========

Source: run handoff-11, from the final DEF of both levels.

.. end of generated pins

The per-pin positions are in build/handoff/pins_fdeq_slice.csv and
pins_fdeq_lane.csv. The lane pins stand on M3 and M5 at about 0.15 um, so a
reader of the top's GDS finds each lane pin at the lane's origin plus its
offset.

3 Clocks
========

3.1 clk_core
------------

Both levels count their port budgets from the mean clock arrival at their
own registers. Outside the slice, the frequency-domain ports have 65% of the
period as input and output delay, and a minimum delay of 0 ps. The BIST
ports and scan_en on clk_core have half the period. The scan ports carry
data only in shift, so they are timed only there and keep their hold checks
in the other modes (doc/interface.rst, section 5). The budgets of each grade
are listed below.

=================================  ==============  ==============
Budget outside the slice           1.25 GHz        1.0625 GHz
=================================  ==============  ==============
clk_core period                    800 ps          941 ps
frequency-domain ports             520 ps          612 ps
bist_done, bist_fail, scan_en      400 ps          470.5 ps
control ports (clk_ctl, 10 ns)     4.5 ns          4.5 ns
=================================  ==============  ==============

The arrival of clk_core at the top's registers, and at the registers that
take or drive a port, is listed below for the slow and fast corners. The
tree is the same at both grades.

.. generated clock by make handoff-doc (scripts/handoff_package.py): edit the generator, not the text

========  ======  =========  =======  ==============  =======  ======  ======  =========  ===============
Clock     Corner  Registers  Mean ps  Port registers  Mean ps  Min ps  Max ps  Spread ps  Against mean ps
========  ======  =========  =======  ==============  =======  ======  ======  =========  ===============
clk_core  SS      3469       345.3    375             344.7    341.3   350.2   8.9        -4.0 / +4.9
clk_core  FF      3469       236.1    375             237.9    234.7   248.7   14.0       -1.4 / +12.6
clk_ctl   SS      89         130.4    79              129.8    114.9   138.1   23.2       -15.5 / +7.7
clk_ctl   FF      89         76.7     79              75.8     69.0    84.1    15.1       -7.7 / +7.4
========  ======  =========  =======  ==============  =======  ======  ======  =========  ===============

Source: run handoff-11, from sign-off runs build/signoff/fdeq_lane_1250 and
build/signoff/fdeq_slice_1250 (1.25 GHz) and build/signoff/fdeq_lane and
build/signoff/fdeq_slice (1.0625 GHz), activity build/own and
build/own_1062, release 3.2.

.. end of generated clock

The clk_core pin drives one root buffer beside it, which feeds a trunk
along the band to the four lane pins and a second buffer that feeds the
top's gated register groups and its ungated port registers
(doc/specification.rst, sections 13.3 and 13.6). The pin's load is that one
buffer. Release 3.0 keeps the trunk, its rule of twice the spacing and the
branch trim on the shorter band, and puts the gates of the fdo port
registers beside them in the west strip. clk_core's mean insertion moved
from release 2.2's 340.0 ps at SS and 237.6 ps at FF to the figures of the
table above, with the spread of the top's registers under 25 ps at both
corners. The chip must re-align its trees to them.

The chip's tree must therefore deliver clk_core to the slice's pin ahead of
the transform partition's registers by the slice's mean insertion at each
corner, which is the first mean column of the table. Any error in that
alignment is skew outside the slice and must be counted by the chip: at SS
inside the 520 ps (612 ps) of each path, and at FF against the minimum delay
of 0 ps, which means data from the transform partition must not change
before the slice's mean arrival. The spread of the port registers around the
mean is inside the slice's own sign-off. The lanes' clock pins are driven by
the top's tree and need nothing from the chip.

3.2 clk_ctl
-----------

clk_ctl is asynchronous to clk_core. The control ports have 4.5 ns of their
10 ns outside, with a minimum delay of 0 ps, counted from the mean arrival
at the control front end's registers, which the table above also gives.
The chip's tree must deliver clk_ctl so that the host's registers
and that mean arrival line up within the margin that the host's own paths
leave in the 4.5 ns. Chain 19 of scan runs on clk_ctl.

4 Resets
========

rst_core_n and rst_ctl_n are asynchronous, active low, one for each clock
domain, and either may be asserted alone. Each passes a two-flop
synchronizer for both edges, so its clock must run for it to act. A reset
takes effect two cycles of its own clock after the pin falls and stays in
force for two cycles after the pin rises. rst_ctl_n must be low across at
least two rising edges of clk_ctl. The ports behave as listed below.

==============  ===================================================  ===================================================
Reset           During the reset                                     After the reset
==============  ===================================================  ===================================================
rst_core_n      fdo_valid is low and the other egress ports are      Ingress is taken from the first valid cycle with
                zero, once the frames in flight have left, up to     fdi_slot = 0 sampled at the second clk_core edge
                4 cycles after the pin is sampled. Ingress is        after the first edge that samples rst_core_n
                ignored. A control access is held and not            high, or later. TRAINED, STATUS, BIST and CTX read
                acknowledged.                                        zero. SRAM contents and the training store are
                                                                     kept. A held access is performed and acknowledged.
rst_ctl_n       ctl_ack may still rise for the access in progress    A request raised in the first clk_ctl cycle is
                in the two cycles before the reset acts. Then        performed once the front end has seen the core's
                ctl_ack is low, ctl_rdata is zero and ctl_req is     acknowledge low.
                not seen. The core keeps all its state.
==============  ===================================================  ===================================================

A core reset of any width ends a retrain in flight: its requests,
estimates and coefficient writes are dropped, the lanes' coefficient and
estimate memories are not written again until the next retrain, and the
ONU is untrained until its next valid header. In release 2.1, a one-cycle
reset in mid-retrain could still let one write of the cut retrain land in a
lane's memory after the reset, which could set STATUS.SINGULAR or
STATUS.SATURATED about 15 cycles later. Release 2.2 has no such write, so a
STATUS read after the reset shows zero there.

The host must lower ctl_req while rst_ctl_n is low, and raise a request
only while ctl_ack is low. An access that a reset of either side interrupts
may have been performed, and one repeated after the reset may be performed
twice. An acknowledged access was performed exactly once.

5 Start-up
==========

After both resets, software loads the training spectra of the sequences in
use (TRAIN, interface section 3.2) and the ONU contexts, and may then grant
bursts. The training store has no reset and keeps its content through both
resets. Every ONU is untrained until its first valid header.

6 Test
======

6.1 Scan chains
---------------

The slice has 20 chains, stitched by position after the first placement.
The kit's scan flip-flop has only an inverting output, so a chain of odd
length inverts its data. The chains are listed below, with the lengths
that the scan shift simulation found on the final netlists of release 3.2
(own checks of run release-14). Each spare flip-flop stands on a chain
(section 6.4): the lanes' chains hold 18 of them and the top's 32.

==========  ================  ========  ======================  ======================================
Chains      Level             Clock     Lengths                 Polarity
==========  ================  ========  ======================  ======================================
0 to 3      lane 0            clk_core  681, 677, 680, 679      inverting, inverting, true, inverting
4 to 7      lane 1            clk_core  681, 677, 680, 679      inverting, inverting, true, inverting
8 to 11     lane 2            clk_core  681, 677, 680, 679      inverting, inverting, true, inverting
12 to 15    lane 3            clk_core  681, 677, 680, 679      inverting, inverting, true, inverting
16 to 18    top               clk_core  1,156, 1,156, 1,153     true, true, inverting
19          top               clk_ctl   89                      inverting
==========  ================  ========  ======================  ======================================

Chain k of lane p enters at scan_in[4p + k] and leaves at scan_out[4p + k]
through the top without a flip-flop of the top. No chain ends on the first
stage of a synchronizer.

6.2 Shift
---------

Shift runs both clocks at 100 MHz, with test_mode and scan_en at 1,
bist_mode at 0 and both resets high. test_mode opens every clock gate and
must be held static throughout a test. Each chain shifts on the rising edge
of its clock, and the tester has 5 ns of the 10 ns period outside the slice
for scan_in and scan_out, counted from the mean arrival as in functional
mode. The two clocks may come from one source.

The scan check shifts through every chain of the final netlists. Capture
through the functional logic is neither timed nor simulated, and no test
patterns have been generated.

6.3 Memory BIST
---------------

Memory BIST runs March C- over all 20 macros at clk_core, each over its own
depth, with all-zero and all-one words. The procedure is:

#. Hold rst_core_n high and clk_core running, with test_mode and scan_en at
   0.
#. Raise bist_mode and hold it until bist_done rises. bist_done rose 2,578
   cycles after bist_mode in the testbench's BIST runs, and the
   specification bounds it between 2,560 and 3,000 cycles.
#. Read bist_fail, which is valid while bist_done is high, or read the BIST
   register over the control port.
#. Lower bist_mode. bist_done and bist_fail then fall.

The BIST register at 0x002 holds the result of the last run until the next
run or a core reset. It reads zero from the start of a run until the run ends,
and after an aborted run. Its bits are listed below.

========  ===========  ==========================================================
Bits      Name         Content
========  ===========  ==========================================================
0         done         the run has finished
1         fail         a macro failed
2 to 21   macro fails  macro 4p is lane p's estimate, 4p+1 its coefficient bank
                       low, 4p+2 its bank high, 4p+3 its delay line, 16 to 19 the
                       training store of lanes 0 to 3
========  ===========  ==========================================================

A pulse of bist_mode shorter than the run aborts it and leaves the macros'
contents undefined. BIST clears every trained flag as it starts. March C-
ends by writing zeros, so software must reload the training spectra (TRAIN)
before the next burst. Each ONU's estimate and coefficients are rebuilt by
its next header. Control writes to TRAIN during BIST are dropped and reads
return zero.

6.4 Spare cells
---------------

Both levels carry spare cells for a later change in the metal layers alone
(specification, section 15). A cluster holds inverters and buffers of two
drives, NAND2, NOR2, AOI22, OAI22 and XOR2, all RVT, with its own TIEHI and
TIELO, and two scan flip-flops where a quiet clock gate stands within
20 um. Every spare gate has its inputs on a tie and its output open. Every
spare flip-flop has D tied, the first of a cluster low and the second
high, is clocked from a leaf of the lane's accumulators or estimate
(behind the root gate), or of the top's BIST, control, sequencer or
training store (behind their group gates), and stands on its level's
chain, so the chain lengths of section 6.1 count it. Each is clocked on at
most 4% of cycles at full load.
Every register of a level lies within 20 um of a cluster. Every spare is named
spare_cNN_KIND_K (ties spare_cNN_tiehi and spare_cNN_tielo), and
build/handoff/spares_fdeq_lane.csv and spares_fdeq_slice.csv list each
one with its master, place and orientation. The four lanes share one
layout and so one spare list. The spares of each level are listed below.

.. generated spares by make handoff-doc (scripts/handoff_package.py): edit the generator, not the text

Lane (fdeq_lane), 18 clusters, by kind:

=====  ===================  =====  ==========
Kind   Master               Cells  Area (um2)
=====  ===================  =====  ==========
aoi22  AOI22x1_ASAP7_75t_R  18     2.62
buf2   BUFx2_ASAP7_75t_R    18     1.31
buf4   BUFx4f_ASAP7_75t_R   18     2.10
dff    SDFHx1_ASAP7_75t_R   18     6.56
inv1   INVx1_ASAP7_75t_R    36     1.57
inv4   INVx4_ASAP7_75t_R    18     1.57
nand2  NAND2x1_ASAP7_75t_R  36     3.15
nor2   NOR2x1_ASAP7_75t_R   36     3.15
oai22  OAI22x1_ASAP7_75t_R  18     2.62
tiehi  TIEHIx1_ASAP7_75t_R  18     0.79
tielo  TIELOx1_ASAP7_75t_R  18     0.79
xor2   XOR2x1_ASAP7_75t_R   36     6.30
total                       288    32.54
=====  ===================  =====  ==========

Clusters of fdeq_lane and their centres:

=======  =====  ======  ======
Cluster  Cells  x (um)  y (um)
=======  =====  ======  ======
c00      17     9.8     97.2
c01      17     14.6    67.3
c02      15     19.7    14.8
c03      17     22.0    117.3
c04      17     22.1    47.3
c05      15     59.7    12.3
c06      15     32.2    12.5
c07      17     7.3     112.4
c08      17     29.7    87.5
c09      15     2.1     32.5
c10      17     31.5    55.0
c11      17     1.8     69.8
c12      15     59.9    37.3
c13      17     27.7    119.9
c14      15     34.6    2.5
c15      15     2.2     2.4
c16      15     4.8     40.0
c17      15     27.2    12.4
=======  =====  ======  ======

Top (fdeq_slice), 33 clusters, by kind:

=====  ===================  =====  ==========
Kind   Master               Cells  Area (um2)
=====  ===================  =====  ==========
aoi22  AOI22x1_ASAP7_75t_R  66     9.62
buf2   BUFx2_ASAP7_75t_R    33     2.41
buf4   BUFx4f_ASAP7_75t_R   33     3.85
dff    SDFHx1_ASAP7_75t_R   32     11.66
inv1   INVx1_ASAP7_75t_R    66     2.89
inv4   INVx4_ASAP7_75t_R    33     2.89
nand2  NAND2x1_ASAP7_75t_R  66     5.77
nor2   NOR2x1_ASAP7_75t_R   66     5.77
oai22  OAI22x1_ASAP7_75t_R  33     4.81
tiehi  TIEHIx1_ASAP7_75t_R  33     1.44
tielo  TIELOx1_ASAP7_75t_R  33     1.44
xor2   XOR2x1_ASAP7_75t_R   33     5.77
total                       527    58.33
=====  ===================  =====  ==========

Clusters of fdeq_slice and their centres:

=======  =====  ======  ======
Cluster  Cells  x (um)  y (um)
=======  =====  ======  ======
c00      17     79.5    17.0
c01      15     144.6   32.2
c02      15     190.5   32.7
c03      17     82.0    37.1
c04      15     54.6    39.9
c05      17     94.9    12.1
c06      15     7.1     42.5
c07      15     219.6   34.9
c08      17     171.9   16.2
c09      15     111.9   42.7
c10      17     247.1   22.7
c11      15     7.3     114.8
c12      15     7.2     77.2
c13      15     6.8     152.3
c14      17     17.1    15.0
c15      17     204.4   14.9
c16      17     139.6   12.3
c17      15     154.7   32.3
c18      15     262.0   39.0
c19      15     7.2     172.0
c20      17     71.9    2.1
c21      15     131.9   30.1
c22      15     189.7   40.2
c23      15     239.5   22.2
c24      17     27.3    32.3
c25      17     130.0   2.5
c26      17     174.9   2.6
c27      15     4.6     9.6
c28      17     94.4    15.0
c29      17     244.8   2.6
c30      15     167.1   22.4
c31      17     69.6    29.8
c32      17     22.3    2.5
=======  =====  ======  ======

Source: run handoff-11, from the final DEF of both levels.

.. end of generated spares

A change in metal keeps every cell in its place and may change the signal
wires and vias from V1 up to M6 in the lane and M7 in the top. It takes
its spares' inputs off their ties, joins them to the new nets and routes
the touched nets again. A spare flip-flop taken into logic keeps its place
on the chain.

7 Power and IR drop
===================

7.1 Workload power
------------------

Power is computed at TT on three testbench workloads: full load
(test=workload), one slot in four (test=quarter) and idle clocks
(test=idle), at each grade. The activity comes from simulations of the final
netlists over each run's steady window at the grade's clock, and the
parasitics are sign-off's extraction of each level. Standard cells include the clock tree and clock gates, of which
the clock part is also given on its own. Macros are counted by their
Liberty power. Every figure rests on the SRAMs' typical-only views and is an
estimate. The figures in mW are listed below.

.. generated power by make handoff-doc (scripts/handoff_package.py): edit the generator, not the text

=====  ==========  =============  ========  ========  =========
Grade  Part        Workload       Cells mW  Clock mW  Macros mW
=====  ==========  =============  ========  ========  =========
1250   u_lane0     test=workload  5.15      1.60      16.24
1250   u_lane1     test=workload  5.18      1.60      16.24
1250   u_lane2     test=workload  5.18      1.60      16.24
1250   u_lane3     test=workload  5.19      1.60      16.24
1250   all lanes   test=workload  20.70     6.42      64.96
1250   top's own   test=workload  7.48      2.38      1.05
1250   fdeq_slice  test=workload  28.18     8.80      66.02
1250   u_lane0     test=quarter   1.38      0.46      4.45
1250   u_lane1     test=quarter   1.39      0.46      4.45
1250   u_lane2     test=quarter   1.39      0.46      4.45
1250   u_lane3     test=quarter   1.39      0.46      4.45
1250   all lanes   test=quarter   5.54      1.82      17.79
1250   top's own   test=quarter   2.66      1.10      0.65
1250   fdeq_slice  test=quarter   8.21      2.92      18.44
1250   u_lane0     test=idle      0.15      0.07      0.52
1250   u_lane1     test=idle      0.15      0.07      0.52
1250   u_lane2     test=idle      0.15      0.07      0.52
1250   u_lane3     test=idle      0.15      0.07      0.52
1250   all lanes   test=idle      0.59      0.29      2.06
1250   top's own   test=idle      1.09      0.67      0.52
1250   fdeq_slice  test=idle      1.67      0.96      2.58
1062   u_lane0     test=workload  4.38      1.37      13.88
1062   u_lane1     test=workload  4.41      1.37      13.88
1062   u_lane2     test=workload  4.41      1.37      13.88
1062   u_lane3     test=workload  4.42      1.37      13.88
1062   all lanes   test=workload  17.63     5.47      55.54
1062   top's own   test=workload  6.38      2.03      0.97
1062   fdeq_slice  test=workload  24.01     7.50      56.51
1062   u_lane0     test=quarter   1.18      0.39      3.86
1062   u_lane1     test=quarter   1.19      0.39      3.86
1062   u_lane2     test=quarter   1.19      0.39      3.86
1062   u_lane3     test=quarter   1.19      0.39      3.86
1062   all lanes   test=quarter   4.75      1.56      15.43
1062   top's own   test=quarter   2.28      0.94      0.63
1062   fdeq_slice  test=quarter   7.04      2.50      16.06
1062   u_lane0     test=idle      0.14      0.06      0.52
1062   u_lane1     test=idle      0.14      0.06      0.52
1062   u_lane2     test=idle      0.14      0.06      0.52
1062   u_lane3     test=idle      0.14      0.06      0.52
1062   all lanes   test=idle      0.56      0.26      2.06
1062   top's own   test=idle      0.95      0.58      0.52
1062   fdeq_slice  test=idle      1.51      0.83      2.58
=====  ==========  =============  ========  ========  =========

The runs' windows and the slice's standard cells against full load are
listed below.

=====  =============  =================  ======  ========  ==============  =======
Grade  Workload       Window ns          Cycles  Cells mW  Of full load %  Limit %
=====  =============  =================  ======  ========  ==============  =======
1250   test=workload  9144.0 to 14264.0  6400    28.18     100.0           -
1250   test=quarter   6264.0 to 12664.0  8000    8.21      29.1            40
1250   test=idle      4171.2 to 8971.2   6000    1.67      5.9             15
1062   test=workload  9146.5 to 15168.9  6400    24.01     100.0           -
1062   test=quarter   6266.1 to 13794.1  8000    7.04      29.3            40
1062   test=idle      4247.7 to 9893.7   6000    1.51      6.3             15
=====  =============  =================  ======  ========  ==============  =======

Source: run handoff-11, from sign-off runs build/signoff/fdeq_lane_1250 and
build/signoff/fdeq_slice_1250 (1.25 GHz) and build/signoff/fdeq_lane and
build/signoff/fdeq_slice (1.0625 GHz), activity build/own and
build/own_1062, release 3.2.

.. end of generated power

The specification holds standard-cell power with the clock running to at
most 15% of full load when idle and to at most 40% with one slot in four.
build/handoff/power.txt gives both ratios with their verdict.

7.2 Macro power
---------------

Sign-off's power and IR checks, and the table above, take each macro's
power from its Liberty view. At full load that gives 13.9 mW in each lane's
four macros, against the 7.0 mW that the specification counts (2.5 mW for
the 256x128 macro and 1.5 mW for each other). The Liberty figure is the
larger, so the drop below is on the safe side. The specification's count is
34.0 mW for the slice, and the Liberty figures are in power.txt.

7.3 IR drop
-----------

Each rail's drop is sign-off's static analysis at the full-load workload,
at TT, with each level's Liberty macro power, at 1.25 GHz, which draws the
more current. The 1.0625 GHz runs read 0.429% in the lane and 0.950% in the
top. The top's analysis counts each
lane by the power of the lane's own run. The drops of the two levels add, so
the specification's 3% per rail at 1.25 times full load (2.4% at full
load) is shared as 1.8% for the top and 0.6% for each lane. The figures of
each level and their sum are listed below.

.. generated ir by make handoff-doc (scripts/handoff_package.py): edit the generator, not the text

==========  ====  =======  ======  =======  =================================
Level       Rail  Drop mV  Drop %  Limit %  Worst point (um)
==========  ====  =======  ======  =======  =================================
fdeq_lane   VDD   3.51     0.501   0.6      FILLER_520_572 (32.0, 141.8)
fdeq_lane   VSS   1.67     0.239   0.6      u_delay_ram.u_macro (41.7, 126.6)
fdeq_slice  VDD   7.81     1.116   1.8      u_lane0 (50.0, 119.2)
fdeq_slice  VSS   7.56     1.080   1.8      u_lane3 (272.9, 118.8)
==========  ====  =======  ======  =======  =================================

====  ======  =======  =====  =======  ==============  ================
Rail  Top mV  Lane mV  Sum %  Limit %  Sum at 1.25x %  Limit at 1.25x %
====  ======  =======  =====  =======  ==============  ================
VDD   7.81    3.51     1.617  2.4      2.022           3.0
VSS   7.56    1.67     1.319  2.4      1.648           3.0
====  ======  =======  =====  =======  ==============  ================

Source: run handoff-11, from sign-off runs build/signoff/fdeq_lane_1250 and
build/signoff/fdeq_slice_1250 (1.25 GHz) and build/signoff/fdeq_lane and
build/signoff/fdeq_slice (1.0625 GHz), activity build/own and
build/own_1062, release 3.2.

.. end of generated ir

The top's analysis holds each lane as one supply node, where the lane's
current enters the top's grid, and the sum adds the lane's own worst drop
to the top's worst. build/handoff/ir_summary.txt gives the sum for each
lane, and the pictures of each rail are ir_LEVEL_RAIL.png.

7.4 Supply
----------

The bumps stand at 50 um pitch over the whole slice, 6 columns of 4 with
the first at (45, 30) um, 24 in all, with VDD and VSS alternating in both
directions and the bump at (45, 30) um on VDD. Each 16 um pad lands on the
M9 straps of its own net that lie wholly under it: one for each VDD pad and
two for each VSS pad. The chip's bump map must keep this origin, since the
top's grid and sign-off's feed points follow it. There
is no metal above M9 in this stack, so the slice's budget ends at the M9
straps under the pads. Sign-off feeds each strap at five points along the
16 um of the pad, as ideal sources at the corner's supply. Any drop in the
bump, the package or the board comes on top of the figures above and is the
chip's to budget.

8 Known limits
==============

The following limits apply to every figure above:

- The SRAM and register file views are typical only. Sign-off derates them
  by 10%, and every timing or power figure across a macro is an estimate.
- The kit's SRAMs and register files have no layout, so their cells in the
  GDS are empty.
- ASAP7 has no antenna rules, so the antenna check finds nothing to judge.
- ASAP7's LVS traces metal and vias to the cells' pins without device
  extraction.
- Glitch power is left out, because the activity comes from simulations
  without cell delays.
- Scan capture is neither timed nor simulated, and no test patterns exist.

9 Changes in release 3.2
========================

Release 3.2 mends the sequencer, which lies in the top, gives the second
spare flip-flop of each cluster the other tie level, and keeps release
3.1's outline, pins, grid, bumps, clock structure and both grades. Both
levels are laid out again. What the chip sees of the change is listed
below.

====================  ===========================================================================
Item                  Release 3.2 against release 3.1
====================  ===========================================================================
function              a burst ends after 128 cycles without a valid cycle, and a header still
                      open then counts a header error with its ONU (interface, section 3.2);
                      a retrain whose payload follows its header after a gap inside the burst
                      writes this header's coefficients
lane root gates       held open while a header is open as well as for 116 cycles after the
                      last valid cycle
host rules            rst_ctl_n low across at least two rising edges of clk_ctl (section 4),
                      ctl_ack within 12 clk_ctl cycles (interface, section 3.1)
lane                  laid out again on release 3.1's RTL and pins, so its views and GDS are
                      new
outline, pins, grid   unchanged
scan chains           the chains of both levels are stitched again on their new placements
                      (section 6.1)
spare cells           placed again by the same plan, the second flip-flop of a cluster with
                      D high (section 6.4)
clock                 the same periods, budgets and trunk form; insertion and spread of both
                      levels moved (section 3.1 and clock.txt)
timing views          both levels' views are written again from their new layouts
power and IR          power at both grades and IR of both levels again (section 7)
====================  ===========================================================================

10 Changes in release 3.1
=========================

Release 3.1 keeps release 3.0's RTL, function, outline, pins, grid and
clock structure at both grades, and adds spare cells to both levels for a
later change in metal only (section 6.4). What the chip sees of the change
is listed below.

====================  ===========================================================================
Item                  Release 3.1 against release 3.0
====================  ===========================================================================
spare cells           18 clusters a lane and 33 in the top, listed in spares_*.csv; every
                      register within 20 um of one; inputs tied, outputs open
outline and pins      unchanged: die, core, pin order, edges and positions of both levels
grid and bumps        unchanged
scan chains           longer by the spare flip-flops (section 6.1)
clock                 the same periods, budgets and trunk form; the insertion and spread
                      moved (section 3.1 and clock.txt), and the chip re-aligns its tree
timing views          both levels' views are written again from the new layouts
power and IR          power at both grades and IR of both levels again (section 7)
====================  ===========================================================================

11 Changes in release 3.0
=========================

Release 3.0 keeps release 2.2's RTL, function, pin order and edges at both
grades, and takes the chip's slot of 310 x 194 um. What the chip sees of
the change is listed below.

====================  ===========================================================================
Item                  Release 3.0 against release 2.2
====================  ===========================================================================
outline               310 x 194 um (60,140 um2) against 335 x 205 um (68,675 um2); the lane is
                      unchanged, 70 x 145 um, with its views and pins as in release 2.2
pins                  same order and edges; the west edge spans 2 to 192 um and the south
                      edge 2 to 308 um, so every top pin moved (section 2.2, pins csv)
bumps                 24 at 50 um pitch from (45, 30) um against 28 centred (section 7.4)
grid                  M9 straps 3.0 um and M8 straps 2.0 um wide against 1.6 um
clock                 the same periods, budgets and trunk form; the insertion and spread
                      moved (section 3.1 and clock.txt), and the chip re-aligns its tree
timing views          the top's views are written again; the lane's are unchanged
scan chains           the top's chains are stitched again by location (section 6.1)
power and IR          power at both grades and IR of both levels again (section 7)
====================  ===========================================================================

12 Changes in release 2.2
=========================

Release 2.2 keeps release 2.1's pins, outline and function at both grades,
apart from the STATUS bits of section 4 after a one-cycle core reset in
mid-retrain. What the chip sees of the change is listed below.

====================  ===========================================================================
Item                  Release 2.2 against release 2.1
====================  ===========================================================================
pins and outline      unchanged at both levels
reset                 a core reset of any width drops a retrain in flight, and no lane memory
                      is written after it (section 4); the lanes take the top's stretched
                      reset, so the lane's port rst_n is low one cycle longer
clock                 the same periods and budgets; the trunk keeps twice the spacing, and the
                      branches are trimmed at both corners (section 3.1); the lane's tree
                      gathers its clock gates in larger clusters, the cells that clock the
                      top's latest register at FF alone are sized, and four clk_ctl gates
                      are SLVT
insertion and skew    clk_core's mean insertion at the top's registers moved (section 3.1 and
                      clock.txt); the chip re-aligns its tree to it
timing views          every view is written again; the lane's rst_n and seq_gate_en changed
scan chains           one flip-flop fewer in one chain of each lane (section 6.1)
power and IR          power at both grades (section 7)
====================  ===========================================================================

Test programs must use the chain lengths of section 6.1. Software sees a
STATUS of zero where release 2.1 could show a leaked SINGULAR or
SATURATED.

13 Changes in release 2.1
==========================

Release 2.1 keeps release 2.0's pins, outline and function, cycle for cycle
at the ports at both grades, and lowers the standard-cell power of an idle
slice. What the chip sees of the change is listed below.

====================  ===========================================================================
Item                  Release 2.1 against release 2.0
====================  ===========================================================================
pins and outline      unchanged at both levels
clock                 the same periods and budgets; the clk_core pin drives one root buffer,
                      and the top's distribution is a trunk with gated register groups
                      (section 3.1)
insertion and skew    clk_core's mean insertion at the top's registers moved (section 3.1 and
                      clock.txt); the chip re-aligns its tree to it
timing views          the top's views are written again; the lane's are release 2.0's
scan chains           unchanged lengths (section 6.1)
power and IR          lower standard-cell power in idle and with one slot in four (section 7)
====================  ===========================================================================

Software and test programs see no change.

14 Changes in release 2.0
==========================

Release 2.0 is the 1.25 GHz grade of the slice and a drop-in for release
1.1 at the chip. Its function is release 1.1's, cycle for cycle at the
ports, HDR_ERR_INFO included, and its layout also signs off at release
1.x's 941 ps. Both levels were synthesized and laid out again. What the chip
sees of the change is listed below.

====================  ===========================================================================
Item                  Release 2.0 against release 1.1
====================  ===========================================================================
pins and outline      unchanged: ports, pin order, die and core of both levels, written by the
                      same pin and floorplan scripts
clock                 clk_core at 800 ps, or at 941 ps for the 1.0625 GHz grade; the
                      frequency-domain ports have 520 ps (612 ps) outside, and the BIST
                      ports and scan_en half the period (section 3.1)
scan ports            timed only in shift; scan_out is not sampled in func or bist
insertion and skew    clk_core's insertion at the top's registers is lower, since the trees
                      of both levels use SLVT buffers (section 3.1 and clock.txt)
timing views          every view is written again from the new layouts
scan chains           new lengths from the new stitch (section 6.1)
power and IR          power at both grades (section 7); the static drop at 1.25 GHz is the
                      worse, and the sum stays within the 2.4% at full load
====================  ===========================================================================

Test programs must use the chain lengths of section 6.1. Software sees no
change.
