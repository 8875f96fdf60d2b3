# =============================================================================
# views.tcl : lane abstract and timing view of one corner
# =============================================================================

source flow/fdeq_lane/setup.tcl

# Each corner is written in a session of its own, since a session with
# several corners gives every view the slow clock-to-output.
set corner $::env(FDEQ_CORNER)
source flow/common/platform.tcl

read_db $build/place.odb

# The view is written from constraints without drivers, because the model
# would count the clock driver's delay into every arc.
set ::env(FDEQ_VIEW_SDC) 1
read_sdc $sdc_file
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name fdeq_lane_[string tolower $corner] $build/views/fdeq_lane_[string tolower $corner].lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/fdeq_lane.lef
}
