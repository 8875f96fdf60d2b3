# =============================================================================
# views.tcl : top abstract and timing view of one corner
# =============================================================================

source flow/fdeq_slice/setup.tcl
source flow/common/reports.tcl

# Each corner is written in a session of its own, since a session with
# several corners gives every view the slow clock-to-output.
set corner $::env(FDEQ_CORNER)
source flow/common/platform.tcl

read_db $build/final.odb

# No drivers in the view's constraints, so that the clock driver's delay is
# not counted into every arc.
set ::env(FDEQ_VIEW_SDC) 1
set ::clock_tree_built 1
read_sdc $sdc_file
extract_routed $build/views/final_[string tolower $corner].spef

write_timing_model -library_name fdeq_slice_[string tolower $corner] $build/views/fdeq_slice_[string tolower $corner].lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/fdeq_slice.lef
}
