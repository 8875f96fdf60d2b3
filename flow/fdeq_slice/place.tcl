# =============================================================================
# place.tcl : top scan, placement and placed timing
# =============================================================================

source flow/fdeq_slice/setup.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/modes.tcl

# Placement times the sign-off modes together. The lanes' views count their
# insertion delay, so that scan enable at the core clock, which the flow's
# own mode times, misses by a whole period at every lane.
read_db $build/floorplan.odb
read_modes
set_routing_layers -signal $routing_layers -clock $routing_layers

# =============================================================================
# Scan flip-flops
# =============================================================================
swap_scan_flops

# =============================================================================
# Global placement and scan chains
# =============================================================================
# The top's own chains are 16 to 19: three on clk_core and one of its own
# for the control front end on clk_ctl.
global_placement -timing_driven -density $place_density
dict for {root chains} $scan_roots {
  stitch_scan_chains $root $chains
}
check_scan_domains [dict keys $scan_roots]
global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
write_stage global

# =============================================================================
# Repair and detailed placement
# =============================================================================
# scan_en and the other wide nets get buffer trees here.
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
report_stage place
write_stage place
