# =============================================================================
# eco.tcl : lane repairs on the routed database
# =============================================================================

source flow/fdeq_lane/setup.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/modes.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
source flow/common/scan.tcl
source flow/common/buffers.tcl

read_db $build/route.odb
apply_tool_settings
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $routing_layers -clock $clock_layers

# =============================================================================
# Parasitics
# =============================================================================
# Sign-off's own extraction of this route is read when ECO_PARASITICS names
# its SPEF file, else the flow's. One set of RC rules serves every corner.
if {[info exists ::env(FDEQ_ECO_PARASITICS)] && $::env(FDEQ_ECO_PARASITICS) ne ""} {
  read_spef $::env(FDEQ_ECO_PARASITICS)
} else {
  extract_routed $build/route.spef
}

# The port budgets count from the register whose clock is nearest the mean,
# which the constraints find when they are read. Read before the routed
# parasitics, they chose one 7.2 ps after sign-off's at FF on the first lane
# with spares, and the flow read the hold of scan_in[1] at +10.0 ps where
# sign-off read +3.2 ps.
read_modes

lassign [timing_misses] setup_before hold_before limits_before
report_stage route

# =============================================================================
# Repair
# =============================================================================
# A route that meets setup, hold with its margin and every limit keeps its
# cells and wires.
if {$setup_before >= 0 && $hold_before >= $eco_hold_margin && $limits_before == 0} {
  puts "eco: nothing to repair"
} else {
  set snapshot [placement_snapshot]
  global_route -start_incremental

  repair_design
  if {$setup_before < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_before < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  buffer_ports $port_buffer
  legalize_changes $snapshot

  unroute_nets [changed_nets $snapshot]
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  extract_routed $build/eco.spef
}

# =============================================================================
# Thresholds
# =============================================================================
recover_thresholds $recover_margin $slvt_target $recover_slew

# =============================================================================
# Reports
# =============================================================================
write_stage eco
report_stage eco
