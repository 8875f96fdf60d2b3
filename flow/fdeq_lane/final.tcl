# =============================================================================
# final.tcl : lane fill, final database and parasitics
# =============================================================================

source flow/fdeq_lane/setup.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/modes.tcl
source flow/common/reports.tcl

read_db $build/eco.odb
apply_tool_settings
set ::clock_tree_built 1
read_modes

# =============================================================================
# Fill
# =============================================================================
# Fillers alone, no decaps, since a decap placed after routing can break its
# spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage final

# =============================================================================
# Parasitics and reports
# =============================================================================
extract_routed $build/final.spef
report_stage final
