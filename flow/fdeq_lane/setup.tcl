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
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_max_skew     25
set macro_tap_ahead    100
set macro_clock_buffer BUFx8_ASAP7_75t_L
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
set fill_cells      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
