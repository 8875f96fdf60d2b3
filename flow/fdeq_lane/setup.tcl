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
