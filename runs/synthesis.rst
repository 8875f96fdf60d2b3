.. ============================================================================
.. synthesis.rst : first synthesis of both levels
.. ============================================================================

=========================
Run synth-1: synthesis
=========================

1 Run
=====

Both levels were synthesized from a clean checkout of commit ``e3fea91``
(lane RTL of ``a44e7db``, top RTL of ``c9d3e14`` and ``fd774ba``) with
``make lane-synth slice-synth`` at 8 threads. Synthesis used the slow corner
(SS, 0.63 V, 100 C) of the RVT, LVT and SLVT cells, the functional
constraints with scan enable and BIST mode left free, register enables as
clock gates, and kept register names. The top was built with the four lanes
as black boxes, whose ports synthesis times at 40% and 60% of the period,
which is the split of the lane's constraints. Each level took under ten
seconds.

2 Results
=========

The counts are given below. Cells include the SRAM macros, and the top's
count leaves out the four lanes. Standard-cell area excludes the macros.

==================  =======  =========  =========  ===========  ==========  ============
Level               Cells    Registers  Gates      Area (um2)   SLVT share  Worst slack
==================  =======  =========  =========  ===========  ==========  ============
fdeq_lane           14,202   2,700      222        2,110        22.3%       +1 ps
fdeq_slice (own)    15,540   3,305      294        2,296        17.7%       -2 ps
4 x lane + top      72,348   14,105     1,182      10,736
plan                131,000
==================  =======  =========  =========  ===========  ==========  ============

Gates are the integrated clock gates, instantiated ones included. The worst
slack is synthesis's own estimate of the layout. The top's 2 ps miss runs
from ``u_lane0/scan_out[0]`` to ``scan_out[0]`` through the black box's
guessed 40% output time. The lane's own view gives that path 19 ps of slack
after placement.

Both levels lie far under the plan's 28,000 cells a lane and 19,000 in the
top, so the total is 55% of the planned 131,000. The lane's floorplan was
derived from the synthesized area (record ``lane_place``), not from the plan.

3 Latest paths
==============

The lane's latest path is one stage of a complex multiplier, from
``u_multipliers.u_multiplier_1.re_im_q[0]`` to
``u_multipliers.u_multiplier_1.product_im[25]``. It takes a whole product in
one cycle through a chain of 24 full-adder and majority cells, 834 ps after
placement. The top's latest functional path is the same shape in the
inversion pipeline, ``u_inv.g_mult[1].u_cmul.b_re_q`` to ``p_im``, 855 ps
after placement.

4 Not checked
=============

The equivalence of the top's netlist with its RTL was not run, only the
lane's (record ``checks``). The inferred gates hold 2,548 of the lane's 2,700
register bits (94%) and 2,868 of the top's 3,305 (87%), with no enable left
as a multiplexer. Whether the top reaches the specification's 90% with its
instantiated gates counted is left to the project's gating script.

5 INV_MULTS
===========

INV_MULTS was set to 3 after this run, since the total lay far under the
planned 131,000 cells with either value and three multipliers bring it
nearest. Synthesis of the top at commit ``f65b079`` (run synth-3, with the
merge's stretched reset and the gated merge and estimate registers) gives
the counts below. The lane is unchanged from synth-1.

==================  ======  =========  ===============================
Level               Cells   Registers  Worst slack (synthesis estimate)
==================  ======  =========  ===============================
fdeq_lane           14,202  2,700      -37 ps before repair
fdeq_slice (own)    17,931  3,501      -47 ps before repair
4 x lane + top      74,739  14,301
==================  ======  =========  ===============================

Both estimates are before any repair and with wires by fan-out alone. Both
levels met timing after placement and routing (records ``lane_route`` and
``slice_route``).
