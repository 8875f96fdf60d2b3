# =============================================================================
# place.tcl : lane scan, placement and placed timing
# =============================================================================

source flow/fdeq_lane/setup.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

read_db $build/floorplan.odb
read_sdc $sdc_file
set_routing_layers -signal $routing_layers -clock $routing_layers

# =============================================================================
# Scan flip-flops
# =============================================================================
swap_scan_flops

# =============================================================================
# Global placement and scan chains
# =============================================================================
# A first placement gives the flip-flops their places, the chains are
# stitched by those places, and a second pass places the chains' wires.
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_root $scan_chains
global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
write_stage global

# The flow checks of continuous integration end the run here.
if {[info exists ::env(FDEQ_STOP_AFTER)] && $::env(FDEQ_STOP_AFTER) eq "global"} {
  source flow/common/checks.tcl
  run_flow_checks
  exit
}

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
