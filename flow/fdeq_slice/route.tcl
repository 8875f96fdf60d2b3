# =============================================================================
# route.tcl : top global and detailed routing
# =============================================================================

source flow/fdeq_slice/setup.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/modes.tcl
source flow/common/scan.tcl
source flow/common/buffers.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/fdeq_slice/trunk.tcl

read_db $build/clock.odb
apply_tool_settings
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $routing_layers -clock $clock_layers

# =============================================================================
# Global route
# =============================================================================
set_global_routing_layer_adjustment $routing_layers $route_adjustment
global_route -verbose -congestion_report_file $build/reports/route_congestion.rpt

# Repairs move and add cells, and the incremental route follows their nets.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
buffer_ports $port_buffer
detailed_placement
check_placement
global_route -end_incremental -verbose -congestion_report_file $build/reports/route_congestion_repaired.rpt

# The incremental route moves only the nets that the repairs touched. A whole
# route after it lets every net give way again.
global_route -verbose -congestion_report_file $build/reports/route_congestion_final.rpt

estimate_parasitics -global_routing
report_stage global_route
write_stage global_route

if {[info exists ::env(FDEQ_STOP_AFTER)] && $::env(FDEQ_STOP_AFTER) eq "global_route"} {
  exit
}

# =============================================================================
# Detailed route
# =============================================================================
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_placement
check_trunk_rule [[[ord::get_db_block] findBTerm clk_core] getNet] $build/reports/route_trunk_rule.txt

# The database and DEF are written before any extraction.
write_stage route
