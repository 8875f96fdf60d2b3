.. ============================================================================
.. release_3_0.rst : layout, closure and release of release 3.0
.. ============================================================================

==========================================
Release 3.0: the slice in the chip's slot
==========================================

Release 3.0 lays out release 2.2's RTL and lane in the chip's slot of
310 x 194 um, on the outline and grid chosen in runs/outline_3_0.rst
(candidate A2). The lane is release 2.2's layout, rebuilt unchanged from
the same inputs; only the top was laid out again.

1 First layout
==============

Run slice-1 built the top on commit ``0299bbd`` (floorplan to clock tree on
four threads in the candidate run outline-2, routing to fill on eight; a
later rebuild on eight threads from the floorplan gave the same stages).
Global routing ended 29 tracks over the derated capacity with no edge
short of tracks, and detailed routing with no violation. Sign-off on its
extraction, with slack, clocks and electrical rules only, passed at 800 ps
with setup +19.5 ps and hold +11.2 ps.

The own checks on that layout (run own-9, sign-off's extraction of
slice-1) passed every target but one::

  clock_targets: FAIL fdeq_slice mean insertion 330.8 ps at SS and 225.6 ps at FF, skew 22.12 ps at SS and 28.67 ps at FF (limit 25.0), insertion limit 357.6 ps

Twelve fdo_data registers in the west strip came at 244.9 ps at FF, where
the earliest (u_bist, u_trn_store) came at 216.3 ps. Their gate,
clockgate$_2, stood in the band at (46.8, 44.8) um below lane 0, placed
beside its enable's driver, and its root buffer drove 158 um of wire to a
leaf buffer beside the registers at (5.9, 161.7) um. That wire took
32.6 ps at FF on sign-off's extraction, against 26.0 ps on the flow's,
and it hardly speeds up from SS to FF, so the branch aligned at SS came
last at FF. Release 2.2's top had the same form with fdo_valid alone.

2 Spread at FF
==============

Four fixes were tried, each on the whole top, and judged by sign-off's
extraction (slack, clocks and electrical rules) and the own clock report.

=========  ==========================================================  ===============  ================
Run        Change                                                      Spread SS / FF   Flow's spread
=========  ==========================================================  ===============  ================
slice-1    none                                                        22.12 / 28.67    23.0 / 22.3
slice-2    the final stage sizes the leaf cells of every register      23.06 / 29.21    23.0 / 21.4
           within 3 ps of the latest at FF (the root buffer became
           a BUFx8)
slice-3    slice-2, and a repeater halfway along each gate wire over   29.70 / 29.76    27.2 / 27.0
           100 um in the ECO stage (five gates)
clock-38   the trims count the FF spread with a margin of 6 ps         24.06 / 31.57    24.6 / 22.8
slice-4    placement puts each gate that clocks port registers alone   21.86 / 23.04    20.1 / 22.7
           beside them (17 gates)
=========  ==========================================================  ===============  ================

Slice-2 and slice-3 worked on the flow's timing of the long wire, which
reads it short, and the repeaters added their own delay at SS. Clock-38
let the trims trade the SS spread for the FF one, and the moves they have
did not change the FF spread. Slice-4 removes the long leaf wire: the
gates stand beside their registers, and the wire lies before them in the
merge branch, which the tree builder buffers. The placed setup slack rose
from +21.2 to +26.4 ps, and sign-off read setup +21.3 ps and hold +10.8 ps
at 800 ps. Slice-2, slice-3 and clock-38 were taken back; slice-4 is
commit ``ae4dd27``.
