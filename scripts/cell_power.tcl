# =============================================================================
# cell_power.tcl : standard-cell power of one workload's activity
# =============================================================================

# OWN_RUN names the workload, OWN_ACTIVITY its activity file and OWN_SCOPE
# the design's instance in it. OWN_SLICE_SPEF and OWN_LANE_SPEF are empty on
# placed netlists, and must exist when they are named.
set check    power
set run      $::env(OWN_RUN)
set activity $::env(OWN_ACTIVITY)
set result   $::env(OWN_RESULT)
set corner   TT

proc give_up {text} {
  puts "$::check $::run: FAIL, $text"
  exit 1
}

set inputs [list $::env(OWN_LANE_NETLIST) $::env(OWN_SLICE_NETLIST) $activity]
foreach spef [list $::env(OWN_SLICE_SPEF) $::env(OWN_LANE_SPEF)] {
  if {$spef ne ""} {
    lappend inputs $spef
  }
}
foreach file $inputs {
  if {![file exists $file]} {
    give_up "no $file"
  }
}

# =============================================================================
# Libraries and netlists
# =============================================================================
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $libs/$macro.lib
}

read_verilog $::env(OWN_LANE_NETLIST)
read_verilog $::env(OWN_SLICE_NETLIST)
link_design fdeq_slice

set ::env(SIGNOFF_MODE) func
read_sdc constraints/fdeq_slice.sdc

# =============================================================================
# Parasitics
# =============================================================================
set parasitics "no parasitics"
if {$::env(OWN_SLICE_SPEF) ne ""} {
  read_spef $::env(OWN_SLICE_SPEF)
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(OWN_LANE_SPEF)
  }
  set parasitics "extracted parasitics"
}

# =============================================================================
# Activity
# =============================================================================
# Pins left without activity would take a default toggle rate, which hides
# the clock gates' saving, so nearly every pin must be annotated.
read_saif -scope $::env(OWN_SCOPE) $activity
with_output_to_variable annotation {
  report_activity_annotation
}
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
  give_up "no activity annotation report"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
if {$annotated_pct < 99.0} {
  give_up [format "activity on %.1f%% of pins (%d of %d), 99%% needed" $annotated_pct $annotated [expr {$annotated + $missing}]]
}

# =============================================================================
# Power
# =============================================================================
# Macros are counted apart by the specification, so standard-cell power is
# the total without the macro group.
with_output_to_variable report {
  report_power -digits 6
}
set groups {}
foreach name {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$name\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts]} {
    give_up "no $name line in the power report"
  }
  dict set groups $name [expr {1000.0 * $watts}]
}
set cells_mw [expr {[dict get $groups Total] - [dict get $groups Macro]}]

set channel [open $result w]
puts $channel [format "%-17s %s"   run $run]
puts $channel [format "%-17s %.4f" cells_mw $cells_mw]
foreach name {Sequential Combinational Clock Macro} {
  puts $channel [format "%-17s %.4f" [string tolower $name]_mw [dict get $groups $name]]
}
puts $channel [format "%-17s %.2f" annotated_pct $annotated_pct]
puts $channel [format "%-17s %s"   parasitics $parasitics]
close $channel

puts [format "$check $run: %.3f mW in standard cells (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW apart, %s at %s" \
  $cells_mw [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Clock] \
  [dict get $groups Macro] $parasitics $corner]
