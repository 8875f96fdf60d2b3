# =============================================================================
# floorplan_faults.tcl : placed lane with one fault of each floorplan target
# =============================================================================

# Given as FDEQ_EDIT to scripts/check_floorplan.tcl, which must then fail:
#   FDEQ_EDIT=tests/cases/floorplan_faults.tcl make check-floorplan LEVEL=fdeq_lane
source flow/common/macros.tcl
set block [ord::get_db_block]

# estimate macro mirrored, so its pins face east
set estimate [macro_of fakeram_256x128]
$estimate setPlacementStatus PLACED
$estimate setOrient MY
$estimate setPlacementStatus FIRM

# clock pin moved to the north edge
set bpin   [lindex [[$block findBTerm clk] getBPins] 0]
set box    [lindex [$bpin getBoxes] 0]
set layer  [$box getTechLayer]
set west   [$box xMin]
set east   [$box xMax]
set height [$box getDY]
set north  [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $west [expr {$north - $height}] $east $north

# chain 0 cut after its first flip-flop
foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

# the flow's signal layers raised to M7
set routing_layers M2-M7
