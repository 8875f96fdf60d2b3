# =============================================================================
# handoff_power.tcl : workload power by level and group
# =============================================================================

set run      $::env(HANDOFF_RUN)
set activity $::env(HANDOFF_ACTIVITY)
set result   $::env(HANDOFF_RESULT)
set corner   TT
set lanes    {u_lane0 u_lane1 u_lane2 u_lane3}

proc give_up {text} {
  puts "handoff_power $::run: FAIL, $text"
  exit 1
}

set inputs [list $::env(HANDOFF_LANE_NETLIST) $::env(HANDOFF_SLICE_NETLIST) $activity \
  $::env(HANDOFF_LANE_SPEF) $::env(HANDOFF_SLICE_SPEF)]
foreach file $inputs {
  if {$file eq "" || ![file exists $file]} {
    give_up "no input $file"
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

read_verilog $::env(HANDOFF_LANE_NETLIST)
read_verilog $::env(HANDOFF_SLICE_NETLIST)
link_design fdeq_slice

set ::env(SIGNOFF_MODE) func
read_sdc constraints/fdeq_slice.sdc

# =============================================================================
# Parasitics and activity
# =============================================================================
read_spef $::env(HANDOFF_SLICE_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(HANDOFF_LANE_SPEF)
}

read_saif -scope $::env(HANDOFF_SCOPE) $activity
with_output_to_variable annotation {
  report_activity_annotation
}
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
  give_up "no activity annotation report"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
if {$annotated_pct < 99.0} {
  give_up [format "activity on %.1f%% of pins, 99%% needed" $annotated_pct]
}

# =============================================================================
# Power by part and group
# =============================================================================
# Every leaf instance goes to its lane or to the top, and to one group by
# the rules of the timer's own report (macro, then clock network, then
# sequential, else combinational). The sums must equal that report.
set groups {sequential combinational clock macro}
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
foreach part [concat $lanes top] {
  foreach group $groups {
    dict set power $part $group 0.0
  }
}

foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set cell [get_lib_cells -of_objects $inst]
  set name [get_full_name $inst]
  set part top
  foreach lane $lanes {
    if {[string match $lane/* $name]} {
      set part $lane
      break
    }
  }

  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clocked [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clocked 0
      break
    }
  }

  if {[get_property $inst is_macro] || [get_property $cell is_memory]} {
    set group macro
  } elseif {$clocked} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }

  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict set power $part $group [expr {[dict get $power $part $group] + 1000.0 * $watts}]
}

# timer's own groups, to check the split
with_output_to_variable report {
  report_power -digits 6
}
set checked {}
foreach group $groups {
  if {![regexp -line -nocase "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts]} {
    give_up "no $group line in the power report"
  }
  set sum 0.0
  foreach part [dict keys $power] {
    set sum [expr {$sum + [dict get $power $part $group]}]
  }
  set whole [expr {1000.0 * $watts}]
  if {abs($sum - $whole) > 0.001 + 1e-4 * $whole} {
    give_up [format "%s sums to %.4f mW by instance, %.4f mW in the report" $group $sum $whole]
  }
  lappend checked [format "%s %.4f" $group $whole]
}

# =============================================================================
# Result
# =============================================================================
set channel [open $result w]
puts $channel [format "%-14s %s" run $run]
puts $channel [format "%-14s %s" corner $corner]
puts $channel [format "%-14s %.2f" annotated_pct $annotated_pct]
puts $channel [format "%-14s %s %s" parasitics $::env(HANDOFF_SLICE_SPEF) $::env(HANDOFF_LANE_SPEF)]
puts $channel [format "%-14s %s" activity $activity]
puts $channel ""
puts $channel [format "%-10s %14s %14s %14s %14s" part sequential_mw combinational_mw clock_mw macro_mw]
dict for {part values} $power {
  puts $channel [format "%-10s %14.4f %14.4f %14.4f %14.4f" $part {*}[dict values $values]]
}
close $channel

puts "handoff_power $run: PASS, [join $checked {, }] mW, activity on [format %.1f $annotated_pct]% of pins"
