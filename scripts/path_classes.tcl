# =============================================================================
# path_classes.tcl : failing endpoints of a layout at one grade
# =============================================================================

# CLASS_LEVEL is fdeq_lane (alone, by its own constraints) or flat (the top
# with its four lanes). CLASS_MODE and CLASS_CORNER name the mode and
# corner, FDEQ_GRADE the grade, CLASS_OUT the endpoint list.
set level  $::env(CLASS_LEVEL)
set mode   $::env(CLASS_MODE)
set corner $::env(CLASS_CORNER)

# =============================================================================
# Views and netlists
# =============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set macros   {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}

foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty $libs/$macro.lib
}

read_verilog $::env(CLASS_LANE_NETLIST)
if {$level eq "fdeq_lane"} {
  link_design fdeq_lane
  read_spef $::env(CLASS_LANE_SPEF)
  set sdc constraints/fdeq_lane.sdc
} else {
  read_verilog $::env(CLASS_SLICE_NETLIST)
  link_design -hier fdeq_slice
  read_spef $::env(CLASS_SLICE_SPEF)
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(CLASS_LANE_SPEF)
  }
  set sdc constraints/fdeq_slice.sdc
}

# =============================================================================
# Constraints
# =============================================================================
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc
set_propagated_clock [all_clocks]
set macro_masters $macros
source constraints/fdeq_margins.sdc

# =============================================================================
# Endpoints
# =============================================================================
# One line an endpoint: slack, start, end, and the path's cells and delay
# inside the period, for the classifier.
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0]
set channel [open $::env(CLASS_OUT) w]
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  set end   [get_full_name [$path pin]]
  puts $channel [format "%.1f %s %s" [expr {[$path slack] * 1e12}] $start $end]
}
close $channel

report_checks -path_delay max -group_path_count 30 -digits 1 > $::env(CLASS_OUT).paths
puts [format "path_classes %s %s %s grade %s: %d failing endpoints, worst %.1f ps" \
  $level $mode $corner $::env(FDEQ_GRADE) [llength $paths] [worst_slack -max]]
