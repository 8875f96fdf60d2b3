# =============================================================================
# setup.tcl : top settings by stage
# =============================================================================

set design        fdeq_slice
set build         $::env(FDEQ_BUILD)
set sdc_file      constraints/fdeq_slice.sdc
set macro_masters {fakeregfile_64x64}
set block_views   [list fdeq_lane [file dirname $build]/fdeq_lane/views]

# =============================================================================
# Floorplan
# =============================================================================
set die_width      335.0
set die_height     205.0
set core_margin    1.08
set lane_strip     15.0
set lane_channel   12.0
set routing_layers M2-M7

# =============================================================================
# Placement
# =============================================================================
set place_density 0.60
set scan_roots    {clk_core {16 17 18} clk_ctl {19}}
