# =============================================================================
# setup.tcl : lane settings by stage
# =============================================================================

set design        fdeq_lane
set build         $::env(FDEQ_BUILD)
set sdc_file      constraints/fdeq_lane.sdc
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
set block_views  {}

# =============================================================================
# Floorplan
# =============================================================================
set die_width          70.0
set die_height         145.0
set core_margin        1.08
set target_utilization 54
set routing_layers     M2-M6

# =============================================================================
# Placement
# =============================================================================
set place_density 0.62
set scan_root     clk
set scan_chains   {0 1 2 3}

# Spare cells (specification section 15): one cluster of this mix within
# spare_plan_reach um of every register, with spare_reach um the limit on
# the final layout. Gates' inputs are tied at their least leaking state at
# TT. The first flip-flop holds 0 and the second, whose scan input is the
# first one's QN, holds 1. Both stand behind the leaf gates of the
# accumulators and the estimate, which are open on under 5% of cycles at
# full load.
set spare_reach        20.0
set spare_plan_reach   18.0
set spare_grid_step    2.5
set spare_macro_margin 2.0
set spare_keepouts     {}
set spare_clock_gates  {u_root_gate.u_icg}
set spare_clock_units  {u_accumulators u_estimate}
set spare_clock_reach  20.0
set spare_mix {
  inv1   INVx1_ASAP7_75t_R    2 hi
  inv4   INVx4_ASAP7_75t_R    1 hi
  buf2   BUFx2_ASAP7_75t_R    1 lo
  buf4   BUFx4f_ASAP7_75t_R   1 lo
  nand2  NAND2x1_ASAP7_75t_R  2 lo
  nor2   NOR2x1_ASAP7_75t_R   2 hi
  aoi22  AOI22x1_ASAP7_75t_R  1 hi
  oai22  OAI22x1_ASAP7_75t_R  1 hi
  xor2   XOR2x1_ASAP7_75t_R   2 hi
  dff    SDFHx1_ASAP7_75t_R   2 {lo hi}
}

# =============================================================================
# Clock tree and later stages
# =============================================================================
# From the clock tree on, every stage times the sign-off modes together.
set mode_constraints {
  func  constraints/fdeq_lane.sdc
  bist  constraints/fdeq_lane.sdc
  shift constraints/fdeq_lane_shift.sdc
}
set port_buffer        BUFx6f_ASAP7_75t_L
set clock_layers       M4-M6
# SLVT clock buffers cut the tree's insertion, and with it the share of the
# 5% derates that every port path of the top pays on the top's insertion.
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer  BUFx12f_ASAP7_75t_SL
# The sink clusters are formed for an SLVT BUFx4 as their driver. With the
# builder's own pick, each leaf above the 222 gates drove about five gates,
# and the 45 such leaves toggle on every edge; formed for the BUFx4, a leaf
# takes about ten gates, and 22 leaves remain, each later sized to its load
# (run lane-clock-2, runs/clock_power_2_2.rst).
set clock_sink_buffer  BUFx4_ASAP7_75t_SL
set clock_max_skew     25
set macro_tap_ahead    100
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set setup_margin       10
set hold_margin        10

# =============================================================================
# Routing
# =============================================================================
set route_adjustment 0.25

# =============================================================================
# ECO and fill
# =============================================================================
set eco_hold_margin 5

# SLVT cells with this much setup slack become LVT after the repairs, until
# the share is down to the target, under the specification's 32%. Their
# loads keep a slew 40 ps under the kit's 320 ps limit.
set recover_margin  25
set slvt_target     24
set recover_slew    280
set fill_cells      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
