# =============================================================================
# flow_faults.tcl : placed lane with one fault of each flow check
# =============================================================================

# Run from the project's root on a lane placed through global placement:
#   FDEQ_BUILD=build/fdeq_lane <layout tool> tests/cases/flow_faults.tcl
# Every check of the flow must report its fault, and the run must fail.
source flow/fdeq_lane/setup.tcl
source flow/common/platform.tcl
source flow/common/macros.tcl
source flow/common/checks.tcl

read_db $build/global.odb
set sdc_file tests/cases/fdeq_lane_faults.sdc
read_sdc $sdc_file

# estimate macro mirrored, one supply pin of a cell left open
set estimate [macro_of fakeram_256x128]
$estimate setPlacementStatus PLACED
$estimate setOrient MY
$estimate setPlacementStatus FIRM
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

run_flow_checks
