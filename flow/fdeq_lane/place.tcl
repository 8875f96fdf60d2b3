# =============================================================================
# place.tcl : lane scan, placement and placed timing
# =============================================================================

source flow/fdeq_lane/setup.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl
source flow/common/checks.tcl
source flow/common/macros.tcl
source flow/common/clock.tcl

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
# Spare cells
# =============================================================================
# The spares are placed once every other cell has its place, on free sites
# only, and no other cell moves (flow/common/spares.tcl).
# The clock stage moves the root gate's enable register beside the clock
# pin in the first row, so that place is covered too.
set clock_box   [[[ord::get_db_block] findBTerm clk] getBBox]
set enable_spot [list [list [ord::dbu_to_microns [$clock_box xMin]] [ord::dbu_to_microns [[ord::get_db_core] yMin]]]]
insert_spares $spare_mix $spare_plan_reach $spare_grid_step $spare_macro_margin $spare_keepouts $enable_spot \
  $spare_clock_gates $spare_clock_units $spare_clock_reach $scan_root
check_placement
check_spares_in_flow 1

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
report_stage place
write_stage place
