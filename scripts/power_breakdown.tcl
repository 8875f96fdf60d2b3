# =============================================================================
# power_breakdown.tcl : standard-cell power by level, unit and kind
# =============================================================================

set run      $::env(BREAKDOWN_RUN)
set activity $::env(BREAKDOWN_ACTIVITY)
set result   $::env(BREAKDOWN_RESULT)
set corner   TT
set lanes    {u_lane0 u_lane1 u_lane2 u_lane3}

proc give_up {text} {
  set verdict "power_breakdown $::run: FAIL, $text"
  if {![catch {open $::result w} channel]} {
    puts $channel $verdict
    close $channel
  }
  puts $verdict
  exit 1
}

set inputs [list $::env(BREAKDOWN_LANE_NETLIST) $::env(BREAKDOWN_SLICE_NETLIST) $activity \
  $::env(BREAKDOWN_LANE_SPEF) $::env(BREAKDOWN_SLICE_SPEF)]
foreach file $inputs {
  if {$file eq "" || ![file exists $file]} {
    give_up "no input '$file'"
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

read_verilog $::env(BREAKDOWN_LANE_NETLIST)
read_verilog $::env(BREAKDOWN_SLICE_NETLIST)
link_design fdeq_slice

set ::env(SIGNOFF_MODE) func
read_sdc constraints/fdeq_slice.sdc

# =============================================================================
# Parasitics and activity
# =============================================================================
read_spef $::env(BREAKDOWN_SLICE_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(BREAKDOWN_LANE_SPEF)
}

read_saif -scope $::env(BREAKDOWN_SCOPE) $activity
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

with_output_to_variable report {
  report_power -digits 6
}
foreach group {Macro Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts]} {
    give_up "no $group line in the power report"
  }
  set timer_mw($group) [expr {1000.0 * $watts}]
}
set timer_cells_mw [expr {$timer_mw(Total) - $timer_mw(Macro)}]

# =============================================================================
# Cells and connections
# =============================================================================
# Units are found on lane u_lane0 and the top, each within its own level,
# and the other lanes take u_lane0's result by relative name.
proc level_of {name} {
  if {[string first / $name] < 0} {
    return top
  }
  if {[string match u_lane0/* $name]} {
    return lane
  }
  return ""
}

proc relative {name} {
  if {[regexp {^u_lane[0-9]+/(.*)$} $name -> rest]} {
    return $rest
  }
  return $name
}

set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

set scene [sta::cmd_scene]
set names {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  lappend names $name
  set object($name) $inst
  set power($name) [sta::instance_power $inst $scene]

  set outputs 0
  set clocks 0
  set level [level_of $name]
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] ne "output"} {
      continue
    }
    incr outputs
    if {[sta::is_clock $pin]} {
      incr clocks
    }
    if {$level eq ""} {
      continue
    }
    set loads [$pin connected_pin_iterator]
    while {[$loads has_next]} {
      set load [$loads next]
      if {[$load is_top_level_port]} {
        lappend fanout($name) port
      } elseif {[$load is_leaf] && [$load is_load]} {
        lappend fanout($name) [get_full_name [$load instance]]
      }
    }
    $loads finish
  }
  $pins finish

  if {[get_property $inst is_macro] || [string match fake* $cell]} {
    set kind($name) macro
  } elseif {[string match ICG* $cell]} {
    set kind($name) gate
  } elseif {[dict exists $registers $name]} {
    set kind($name) flop
  } elseif {$outputs > 0 && $clocks == $outputs} {
    set kind($name) tree
  } else {
    set kind($name) logic
  }
}
$iterator finish

foreach name [array names fanout] {
  set level [level_of $name]
  foreach load $fanout($name) {
    if {$load ne "port" && [level_of $load] eq $level} {
      lappend fanin($load) $name
    }
  }
}

puts "power_breakdown: [llength $names] cells read"

# =============================================================================
# Units
# =============================================================================
set lane_units {
  u_ingress              ingress
  u_multipliers          multipliers
  u_accumulators         accumulators
  u_estimate             estimate
  u_estimate_ram         estimate
  u_coefficients         coefficients
  u_coefficient_high_ram coefficients
  u_coefficient_low_ram  coefficients
  u_delay                delay
  u_delay_ram            delay
  u_egress               egress
  u_bist                 bist
}
set top_units {
  u_dist            distribution
  u_merge           merge
  u_inv             inversion
  u_retrain_bus     retrain_bus
  u_seq             sequencer
  u_ctl_core        control
  u_ctl_front       control
  u_ctl_reset_sync  control
  u_core_reset_sync control
  u_bist            bist
  u_trn_store       training_store
}
set unit_rows(lane) {ingress multipliers accumulators estimate coefficients delay egress bist root clock_tree}
set unit_rows(top)  {port_registers distribution merge inversion retrain_bus sequencer control bist training_store root clock_tree}

proc named_unit {name} {
  set rest [relative $name]
  set head [lindex [split $rest .] 0]
  if {[level_of $name] eq "top"} {
    if {[string match u_dist.port_* $rest] || [string match u_merge.fdo_* $rest]} {
      return port_registers
    }
    set table $::top_units
  } else {
    set table $::lane_units
  }
  if {[dict exists $table $head]} {
    return [dict get $table $head]
  }
  return root
}

proc majority {units} {
  set counts {}
  foreach unit $units {
    dict incr counts $unit
  }
  set best ""
  foreach unit [lsort [dict keys $counts]] {
    if {$best eq "" || [dict get $counts $unit] > [dict get $counts $best]} {
      set best $unit
    }
  }
  return $best
}

# Flip-flops reached through clock buffers, and through further gates only
# when requested.
proc clocked_flops {name through_gates} {
  set found {}
  set stack [list $name]
  set seen($name) 1
  while {[llength $stack] > 0} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {![info exists ::fanout($node)]} {
      continue
    }
    foreach load $::fanout($node) {
      if {$load eq "port" || [info exists seen($load)] || [level_of $load] ne [level_of $name]} {
        continue
      }
      set seen($load) 1
      switch $::kind($load) {
        flop {
          lappend found $load
        }
        tree {
          lappend stack $load
        }
        gate {
          if {$through_gates} {
            lappend stack $load
          }
        }
      }
    }
  }
  return $found
}

# Nearest endpoints through logic, forward on fanout or backward on fanin.
proc nearest_units {name direction} {
  upvar #0 $direction links
  set frontier [list $name]
  set seen($name) 1
  while {[llength $frontier] > 0} {
    set next {}
    set units {}
    foreach node $frontier {
      if {![info exists links($node)]} {
        continue
      }
      foreach other $links($node) {
        if {$other eq "port" || [info exists seen($other)] || [level_of $other] ne [level_of $name]} {
          continue
        }
        set seen($other) 1
        switch $::kind($other) {
          logic {
            lappend next $other
          }
          flop - macro - gate {
            lappend units $::unit($other)
          }
        }
      }
    }
    if {[llength $units] > 0} {
      return $units
    }
    set frontier $next
  }
  return {}
}

set analysed {}
foreach name $names {
  if {[level_of $name] ne ""} {
    lappend analysed $name
  }
}

foreach name $analysed {
  switch $kind($name) {
    flop - macro {
      set unit($name) [named_unit $name]
    }
    tree {
      set unit($name) clock_tree
    }
  }
}
foreach name $analysed {
  if {$kind($name) eq "gate"} {
    set flops [clocked_flops $name 0]
    if {[llength $flops] == 0} {
      set flops [clocked_flops $name 1]
    }
    set units {}
    foreach flop $flops {
      lappend units $unit($flop)
    }
    set unit($name) [expr {[llength $units] > 0 ? [majority $units] : "root"}]
  }
}
foreach name $analysed {
  if {$kind($name) eq "logic"} {
    set units [nearest_units $name fanout]
    if {[llength $units] == 0} {
      set units [nearest_units $name fanin]
    }
    set unit($name) [expr {[llength $units] > 0 ? [majority $units] : "root"}]
  }
}

puts "power_breakdown: units found"

# =============================================================================
# Clock pin share of flip-flops
# =============================================================================
# The flip-flops' internal power is computed again with every pin but the
# clock held still, at the activity file's duty, and that part is taken as
# caused by the clock pin. Every duty is read before the first change,
# because each change makes the timer propagate activity again on the next
# read.
set flops {}
set still {}
foreach name $names {
  if {$kind($name) ne "flop"} {
    continue
  }
  lappend flops $name
  foreach pin [get_pins -of_objects $object($name)] {
    set direction [sta::pin_direction $pin]
    if {($direction ne "input" && $direction ne "output") || [get_property $pin is_register_clock]} {
      continue
    }
    dict lappend still [format %.3f [lindex [get_property $pin activity] 1]] $pin
  }
}
dict for {duty pins} $still {
  set_power_activity -pins $pins -activity 0 -duty $duty
}
foreach name $flops {
  set clock_pin($name) [lindex [sta::instance_power $object($name) $scene] 0]
}

# =============================================================================
# Sums by level, unit and kind
# =============================================================================
set kinds {clock_buffers clock_gates register_clock other leakage}
foreach level {lane top} {
  foreach row $unit_rows($level) {
    foreach column $kinds {
      set table($level,$row,$column) 0.0
    }
  }
}

foreach name $names {
  if {$kind($name) eq "macro"} {
    continue
  }
  set level [expr {[level_of $name] eq "top" ? "top" : "lane"}]
  set reference [expr {$level eq "top" ? $name : "u_lane0/[relative $name]"}]
  set row $unit($reference)
  lassign $power($name) internal switching leakage
  set dynamic [expr {1000.0 * ($internal + $switching)}]
  switch $kind($name) {
    tree {
      set parts [list clock_buffers $dynamic]
    }
    gate {
      set parts [list clock_gates $dynamic]
    }
    flop {
      set clock_mw [expr {1000.0 * $clock_pin($name)}]
      set parts [list register_clock $clock_mw other [expr {$dynamic - $clock_mw}]]
    }
    default {
      set parts [list other $dynamic]
    }
  }
  lappend parts leakage [expr {1000.0 * $leakage}]
  foreach {column mw} $parts {
    set table($level,$row,$column) [expr {$table($level,$row,$column) + $mw}]
  }
}

set sum_mw 0.0
foreach entry [array names table] {
  set sum_mw [expr {$sum_mw + $table($entry)}]
}
set mismatch_pct [expr {100.0 * abs($sum_mw - $timer_cells_mw) / max(1e-9, $timer_cells_mw)}]

# =============================================================================
# Top clock split
# =============================================================================
# Sinks are the pins that a clock buffer's tree reaches at the top. A
# flip-flop is gated when a clock gate lies anywhere above it.
set gated {}
foreach name $analysed {
  if {[level_of $name] eq "top" && $kind($name) eq "gate"} {
    foreach flop [clocked_flops $name 1] {
      dict set gated $flop 1
    }
  }
}

set port_buffers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set loads [$source connected_pin_iterator]
    while {[$loads has_next]} {
      set load [$loads next]
      if {[$load is_leaf] && [$load is_load]} {
        dict set port_buffers [get_full_name [$load instance]] 1
      }
    }
    $loads finish
  }
}

proc clock_sinks {name} {
  set counts {lane 0 gate 0 gated 0 ungated 0 macro 0 other 0}
  set stack [list $name]
  set seen($name) 1
  while {[llength $stack] > 0} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach load [expr {[info exists ::fanout($node)] ? $::fanout($node) : {}}] {
      if {$load eq "port"} {
        dict incr counts other
        continue
      }
      if {[info exists seen($load)]} {
        continue
      }
      set seen($load) 1
      if {[level_of $load] ne "top"} {
        dict incr counts lane
        continue
      }
      switch $::kind($load) {
        tree {
          lappend stack $load
        }
        gate {
          dict incr counts gate
        }
        flop {
          dict incr counts [expr {[dict exists $::gated $load] ? "gated" : "ungated"}]
        }
        macro {
          dict incr counts macro
        }
        default {
          dict incr counts other
        }
      }
    }
  }
  return $counts
}

set split_rows {trunk ungated gated mixed}
foreach row $split_rows {
  set split($row,mw) 0.0
  set split($row,cells) 0
}
set mixed_to_ungated 0.0
set mixed_to_gated 0.0
set sinks {lane 0 gate 0 gated 0 ungated 0 macro 0 other 0}

foreach name $analysed {
  if {[level_of $name] ne "top" || ($kind($name) ne "tree" && $kind($name) ne "gate")} {
    continue
  }
  lassign $power($name) internal switching
  set mw [expr {1000.0 * ($internal + $switching)}]
  set counts [clock_sinks $name]
  set to_gates [expr {[dict get $counts gate] + [dict get $counts gated]}]
  set to_flops [expr {[dict get $counts ungated] + [dict get $counts macro] + [dict get $counts other]}]
  if {$kind($name) eq "gate"} {
    set row gated
  } elseif {[dict get $counts lane] > 0 || [dict exists $port_buffers $name]} {
    set row trunk
  } elseif {$to_gates == 0} {
    set row ungated
  } elseif {$to_flops == 0} {
    set row gated
  } else {
    set row mixed
    set mixed_to_ungated [expr {$mixed_to_ungated + $mw * $to_flops / ($to_flops + $to_gates)}]
    set mixed_to_gated [expr {$mixed_to_gated + $mw * $to_gates / ($to_flops + $to_gates)}]
  }
  set split($row,mw) [expr {$split($row,mw) + $mw}]
  incr split($row,cells)

}

# direct sink pins of the top clock network
foreach name $analysed {
  if {[level_of $name] ne "top" || ($kind($name) ne "tree" && $kind($name) ne "gate")} {
    continue
  }
  foreach load [expr {[info exists fanout($name)] ? $fanout($name) : {}}] {
    if {$load eq "port"} {
      set key other
    } elseif {[level_of $load] ne "top"} {
      set key lane
    } elseif {$kind($load) eq "tree"} {
      continue
    } elseif {$kind($load) eq "flop"} {
      set key [expr {[dict exists $gated $load] ? "gated" : "ungated"}]
    } elseif {$kind($load) in {gate macro}} {
      set key $kind($load)
    } else {
      set key other
    }
    dict incr sinks $key
  }
}

set top_flop_counts {gated 0 ungated 0}
set top_clock_pin {gated 0.0 ungated 0.0}
foreach name $flops {
  if {[level_of $name] ne "top"} {
    continue
  }
  set key [expr {[dict exists $gated $name] ? "gated" : "ungated"}]
  dict incr top_flop_counts $key
  dict set top_clock_pin $key [expr {[dict get $top_clock_pin $key] + 1000.0 * $clock_pin($name)}]
}
set top_gates 0
foreach name $analysed {
  if {[level_of $name] eq "top" && $kind($name) eq "gate"} {
    incr top_gates
  }
}

# =============================================================================
# Report
# =============================================================================
set headings {clock_buf_wire clock_gates reg_clock_pin other_switch leakage total}
set channel [open $result w]
puts $channel [format "%-16s %s" run $run]
puts $channel [format "%-16s %s" corner $corner]
puts $channel [format "%-16s %s" activity $activity]
puts $channel [format "%-16s %s %s" parasitics $::env(BREAKDOWN_SLICE_SPEF) $::env(BREAKDOWN_LANE_SPEF)]
puts $channel [format "%-16s %.2f" annotated_pct $annotated_pct]
puts $channel ""
puts $channel "Standard cells only, in mW. Flip-flops and macros take their unit from their name, a clock gate that of the flip-flops behind it,"
puts $channel "and other logic that of the nearest flip-flops, gates or macros its output reaches (else those driving it), by majority with ties to the first name."
puts $channel ""

foreach level {lane top} {
  set title [expr {$level eq "lane" ? "Four lanes summed" : "Top"}]
  puts $channel $title
  puts $channel [format "%-16s %14s %14s %14s %14s %14s %14s" unit {*}$headings]
  foreach column $kinds {
    set level_sum($column) 0.0
  }
  foreach row $unit_rows($level) {
    set values {}
    set row_sum 0.0
    foreach column $kinds {
      set mw $table($level,$row,$column)
      lappend values $mw
      set row_sum [expr {$row_sum + $mw}]
      set level_sum($column) [expr {$level_sum($column) + $mw}]
    }
    puts $channel [format "%-16s %14.4f %14.4f %14.4f %14.4f %14.4f %14.4f" $row {*}$values $row_sum]
  }
  set values {}
  set row_sum 0.0
  foreach column $kinds {
    lappend values $level_sum($column)
    set row_sum [expr {$row_sum + $level_sum($column)}]
    set total_sum($column) [expr {[info exists total_sum($column)] ? $total_sum($column) + $level_sum($column) : $level_sum($column)}]
  }
  puts $channel [format "%-16s %14.4f %14.4f %14.4f %14.4f %14.4f %14.4f" level_total {*}$values $row_sum]
  puts $channel ""
}

set values {}
foreach column $kinds {
  lappend values $total_sum($column)
}
puts $channel [format "%-16s %14.4f %14.4f %14.4f %14.4f %14.4f %14.4f" slice_total {*}$values $sum_mw]
puts $channel [format "%-16s %14.4f (total %.4f less macros %.4f), sums differ by %.4f%%" timer_cells \
  $timer_cells_mw $timer_mw(Total) $timer_mw(Macro) $mismatch_pct]
puts $channel ""

puts $channel "Top clock power (clock buffers and wire, clock gates), mixed buffers shared by their count of sink pins"
puts $channel [format "%-16s %8s %14s" part cells mw]
foreach row $split_rows {
  puts $channel [format "%-16s %8d %14.4f" $row $split($row,cells) $split($row,mw)]
}
puts $channel [format "%-16s %8s %14.4f" mixed_ungated "" $mixed_to_ungated]
puts $channel [format "%-16s %8s %14.4f" mixed_gated "" $mixed_to_gated]
puts $channel [format "%-16s %8s %14.4f" ungated_total "" [expr {$split(ungated,mw) + $mixed_to_ungated}]]
puts $channel [format "%-16s %8s %14.4f" gated_total "" [expr {$split(gated,mw) + $mixed_to_gated}]]
puts $channel ""
puts $channel "Top register clock pins"
puts $channel [format "%-16s %8s %14s" flops count mw]
foreach key {ungated gated} {
  puts $channel [format "%-16s %8d %14.4f" $key [dict get $top_flop_counts $key] [dict get $top_clock_pin $key]]
}
puts $channel ""
puts $channel "Top clock sink pins"
puts $channel [format "%-16s %8s" sink pins]
foreach {key label} {lane lane_pins gate clock_gates gated gated_flops ungated ungated_flops macro macros other other} {
  puts $channel [format "%-16s %8d" $label [dict get $sinks $key]]
}
puts $channel [format "%-16s %8d" top_gates $top_gates]
close $channel

if {$mismatch_pct > 0.1} {
  give_up [format "kinds sum to %.4f mW, the timer gives %.4f mW in standard cells (%.3f%% apart)" \
    $sum_mw $timer_cells_mw $mismatch_pct]
}
puts [format "power_breakdown %s: PASS, %.3f mW in standard cells (lanes %.3f, top %.3f), kinds within %.4f%% of the timer, activity on %.1f%% of pins" \
  $run $sum_mw [expr {$sum_mw - [tcl::mathop::+ {*}[lmap column $kinds {set level_sum($column)}]]}] \
  [tcl::mathop::+ {*}[lmap column $kinds {set level_sum($column)}]] $mismatch_pct $annotated_pct]
