.. ============================================================================
.. eco_hdr_err_info.rst : ECO 1, header error capture on the released top
.. ============================================================================

================================================================
Runs eco-1 to eco-4: HDR_ERR_INFO as an ECO on release 1.0's top
================================================================

1 Change
========

Release 1.1 adds the read-only register HDR_ERR_INFO at control address
0x003 (doc/interface.rst, section 3.2). The sequencer registers the ONU of
each header error beside its event, and the control core captures the first
ONU and counts the errors until STATUS.HDR_ERR is cleared. The lanes are not
touched. rtl/, tb/, constraints/ and flow/ stay as released. The RTL and
bench changes are the patches in eco/hdr_err_info, which make applies to a
copy in build/eco_hdr_err_info/src. The patched RTL is synthesized by the
released synthesis script into build/fdeq_slice_hdr_err_info/synth.v, which
is the equivalence reference of the ECO and the source of its new logic.

2 Stage
=======

The stage, eco/hdr_err_info/layout.tcl, reads release 1.0's final top
database, which make rebuilds unchanged from the released sources (the
checksums of section 3), and makes the following changes.

- Logic. eco/cone_patch.py compares the patched synthesis with the start
  netlist. Its 20 registers that the start lacks are new, and their fan-in
  cones are copied down to the start's registers, which keep their names
  (97 cells). Synthesis had put the 14 capture registers behind two new
  clock gates, so each gets a hold multiplexer in place of the gate (an AO22
  and an inverter a register, and an inverter a gate).
- Read data. Address 0x003 read zero in release 1.0, so each read data bit
  that the register fills becomes its old D input ORed with the field while
  the command address is 0x003 (a decode of four cells and two cells a bit,
  34 cells). No cell of the release is removed. The equivalence proof
  against the patched synthesis covers this hand-made part.
- Clock and scan. Every new register runs on the free clock, so each
  joins the free clk_core leaf of the release whose sink stands nearest to
  it, four new sinks a leaf at most, and the tree gains no cell.
  The 20 registers went to leaves 60, 62, 63, 64 and 65. Each takes the scan
  enable of the nearest release flip-flop whose enable net has taken fewer
  than four new loads, and goes into a clk_core chain after the nearest
  flip-flop on its own leaf.
- Placement. Fillers are taken out, each new cell is placed at the centre of
  the placed cells it shares a net with, and the cells are legalized with
  every cell of the release locked. After routing, the old fillers return
  under their own names where no new cell stands, and new fillers fill the
  rest.
- Route and repair. Slew and load limits are repaired on estimated wires,
  the touched nets are routed again incrementally, and timing is repaired
  only if the extracted route misses a margin, with every cell of the
  release under dont_touch.

3 Runs
======

Each run below is a whole sign-off of the ECO's top with
``signoff/fdeq_slice_hdr_err_info.toml`` unless it says otherwise. The
lane's run signoff-lane-4 of release 1.0 served every one of them, since the
lane's files are release 1.0's. Run eco-4 on commit ``eef6026`` is the
layout of release 1.1.

=========  =========  ========  ========  =========  ===========  =======================================
Run        Commit     Setup ps  Hold ps   Skew ps    Nets routed  Verdict
=========  =========  ========  ========  =========  ===========  =======================================
eco-try1   before     -         -         -          -            partial: parasitics failed on 46 nets
           551dcf0
eco-1      551dcf0    +21.0     +11.2     38.9       213          FAIL: scan enable slew 321.8 ps
eco-2      65c7531    +21.1     +11.2     38.7       218          SIGNOFF PASS
eco-3      abb3643    -         -         -          -            electrical failed (320.2 ps), stopped
eco-try2   before     -         -         35.5       -            partial: parasitics, electrical and
           eef6026                                                clocks pass
eco-4      eef6026    +21.1     +11.2     35.5       223          SIGNOFF PASS
=========  =========  ========  ========  =========  ===========  =======================================

Release 1.0's top read +21.6 ps of setup, +11.2 ps of hold and 28.5 ps of
skew in run signoff-slice-4. The lines below are from the log of eco-4::

  PASS  frozen       5 of 5 items passed, 157 s
  PASS  electrical   19 of 19 items passed, 317 s
  PASS  slack        54 of 54 items passed, 319 s
  PASS  drc          3 of 3 items passed, 2097 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS fdeq_slice_hdr_err_info: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures of the ECO's top against release 1.0's are listed below.

===================================  ==============  ==============
Figure                               release 1.0     release 1.1
===================================  ==============  ==============
cells of the top, placed             25,105          25,257
registers of the top, synthesized    3,501           3,521
setup slack at SS                    +21.6 ps        +21.1 ps
hold slack at FF                     +11.2 ps        +11.2 ps
flat setup at SS / hold at FF        +13.8 / +7.5    +14.8 / +7.1
clock insertion / skew at SS         422.8 / 28.5    424.0 / 35.5
power at full load, TT               79.73 mW        79.77 mW
standard cells at full load, TT      23.09 mW        23.13 mW
idle / one in four of full load      10.1% / 32.3%   10.3% / 32.5%
IR drop, worst rail                  1.32%           1.32%
flip-flops behind clock gates        97.0%           96.4%
scan chains 16 / 17                  1,137 / 1,138   1,142 / 1,153
===================================  ==============  ==============

Every own check passed on the layout of eco-4 (run own-eco-2): the
checksums of release 1.0's lane and start top, scan shift through all 20
chains, SLVT 23.3%, clock gating, power of the three workloads, no SRAM
enable on 27,040 idle cycles, flat timing, the floorplan check on the final
layout and the four-state check on the patched RTL. Run own-eco-1 gave the
same on the layout of eco-2, with chains 16 and 17 of 1,143 and 1,152.

The new cells are highlighted below on the part of the top that holds
them, west of the training store's macro 1.

.. image:: eco_hdr_err_info_cells.png

4 Failed on the way
===================

Each of the following failed once and was mended before the runs above.

- The first try put set_dont_touch on every cell before the patch, and the
  read data edit stopped on ODB-0370 (a pin of a dont_touch instance can't
  be disconnected). The release's cells are now put under dont_touch after
  the edits.
- The first stitch put each register after the nearest chain flip-flop
  whatever its clock. The shift path from a gated branch to the free leaf
  missed hold by 65 ps at FF, and repair added 124 hold buffers. The
  stitch now takes a flip-flop on the new register's own leaf first.
- Repair on estimated wires still read a hold miss of 38.8 ps into
  STATUS, from the larger load that the estimate gave the clock leaf, and
  inserted 64 hold buffers. On the extracted route the same layout met hold
  with 11.5 ps to spare, so timing is now repaired only on the route.
- The new registers were created under names with plain brackets, while
  the database holds a bus index in an instance name escaped. Sign-off's
  parasitics check found 46 nets with partial parasitics (try eco-try1),
  since its timer read the brackets as bus bits. The generator now escapes
  them.
- All 14 capture registers took the scan enable net of STATUS, whose slew
  then read 321.8 ps at SS in sign-off against the 320 ps limit (run
  eco-1), while the flow's extraction showed no miss. Each new register now
  takes the scan enable of the nearest release flip-flop whose net has
  taken fewer than four new loads.

5 Hand-off
==========

Run handoff-eco-1 packed release 1.1 with ``make handoff``: the ECO's top
from eco-4 and own-eco-2 and release 1.0's lane from signoff-lane-4, 49
files with a MANIFEST that names the release. Its lane files equal those of
release 1.0's package byte for byte. The sum of both levels' drop is
1.525% on VSS (1.907% at 1.25 times full load), as in release 1.0, and the
top's own cells take 6.67 mW at full load against 6.63 mW. Run views-eco-1
compared the top's timing views with release 1.0's, table by table
(scripts/liberty_changes.py). Of 1,992 tables at SS only the clk_core
insertion (6.6 ps) and the setup of scan_en (16.0 ps), whose enable nets
took the new loads, moved by more than 2 ps, and 18 tables with other
indices were not compared. The same script fails when given views of
another block (``the views hold different pins or arcs``).

6 Not checked
=============

The bench leaves HDR_ERR_INFO unchecked where the model leaves STATUS.HDR_ERR
unknown (design review E-25 and E-26), and the order of a clear or a read
against a capture in one core cycle can't be seen at the ports (E-28).
Scan capture through the new logic is neither timed across modes by a test
of its own nor simulated, as for the rest of the design.
