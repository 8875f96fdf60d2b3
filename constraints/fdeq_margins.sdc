# =============================================================================
# fdeq_margins.sdc : on-chip variation derates for both levels
# =============================================================================

# -----------------------------------------------------------------------------
# Cells and nets
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# SRAM macros
# -----------------------------------------------------------------------------
# The kit's SRAM and register file views are typical only, so their cell
# delays take 10% each way in place of 5%. The sourcing file lists the
# level's own macro masters in macro_masters.
set typical_only_macros [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late  1.10 -cell_delay $typical_only_macros
