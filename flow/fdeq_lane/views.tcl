# =============================================================================
# views.tcl : lane abstract and timing view of one corner
# =============================================================================

source flow/fdeq_lane/setup.tcl
source flow/common/reports.tcl

# Each corner is written in a session of its own, since a session with
# several corners gives every view the slow clock-to-output.
set corner $::env(FDEQ_CORNER)
source flow/common/platform.tcl

read_db $build/final.odb

# The view is written from constraints without drivers, because the model
# would count the clock driver's delay into every arc. The propagated tree
# gives the model its insertion delay.
set ::env(FDEQ_VIEW_SDC) 1
set ::clock_tree_built 1
read_sdc $sdc_file
extract_routed $build/views/final_[string tolower $corner].spef

# The top aligns its registers with the lane's, so it reads the lane's mean
# register arrival from here.
set arrivals [dict values [lindex [::clock_arrival::sinks clk_core] 1]]
set channel  [open $build/views/fdeq_lane_[string tolower $corner]_insertion.txt w]
puts $channel [format "%-8s %8.1f %6d" $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
close $channel

write_timing_model -library_name fdeq_lane_[string tolower $corner] $build/views/fdeq_lane_[string tolower $corner].lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/fdeq_lane.lef
}
