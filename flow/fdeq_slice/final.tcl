# =============================================================================
# final.tcl : top last trim, surplus hold, fill and final database
# =============================================================================

source flow/fdeq_slice/setup.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/modes.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
source flow/common/scan.tcl
source flow/common/buffers.tcl
source flow/common/clock.tcl
source flow/fdeq_slice/trunk.tcl

read_db $build/eco.odb
apply_tool_settings
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $routing_layers -clock $clock_layers

# The last trim and the surplus hold buffers are judged on the ECO's
# extraction, after every change of the ECO.
read_spef $build/eco.spef

# =============================================================================
# Last branch trim
# =============================================================================
# The ECO's setup repair resizes registers, whose leaf nets are then routed
# again, so the branches move after the ECO's trim. The last trim adds or
# takes out chain buffers, whose nets alone are routed again, and makes
# chain buffers their Vt twins, which change no wire.
set block    [ord::get_db_block]
set snapshot [placement_snapshot]
set roots    [list [$block findInst clock_free]]
foreach inst [$block getInsts] {
  if {[is_group_gate $inst]} {
    lappend roots $inst
  }
}
set trimmed_nets {}
foreach root [trim_branches $roots $trim_mean_limit $trim_final_moves] {
  lappend trimmed_nets [[output_net $root] getName]
  foreach cell [chain_cells $root] {
    lappend trimmed_nets [[output_net $cell] getName]
  }
}
legalize_changes $snapshot

# =============================================================================
# Surplus hold buffers
# =============================================================================
# Hold buffers that the routed wires show were not needed go, with 8 ps
# kept above the ECO's floor for the nets routed again.
set joined [remove_surplus_hold [expr {$eco_hold_margin + 12}]]
global_route -start_incremental
unroute_nets [nets_named [concat $joined $trimmed_nets [lmap net [changed_nets $snapshot] { $net getName }]]]
global_route -end_incremental
detailed_route -output_drc $build/reports/final_drc.rpt -verbose 1
check_trunk_rule [[$block findBTerm clk_core] getNet] $build/reports/final_trunk_rule.txt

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
