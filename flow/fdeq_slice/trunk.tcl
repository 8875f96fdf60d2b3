# =============================================================================
# trunk.tcl : clock trunk, group gates and branch alignment
# =============================================================================

# =============================================================================
# Queries
# =============================================================================
proc is_group_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pattern $::group_gate_names {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc compare_x {a b} {
  set difference [expr {[lindex [iterm_center $a] 0] - [lindex [iterm_center $b] 0]}]
  expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}
}

proc pin_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Mean position of pins, in database units.
proc centre {iterms} {
  if {[llength $iterms] == 0} {
    error "clock: no pins to place a cell among"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Register clock pins behind a gate or buffer, through further gates and
# buffers.
proc registers_behind {inst} {
  set found {}
  set queue [list [output_net $inst]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {$sink eq $inst} {
        continue
      }
      if {[is_register $sink]} {
        lappend found $iterm
      } elseif {[regexp {^(ICG|BUF|INV|CKINV)} [[$sink getMaster] getName]]} {
        lappend queue [output_net $sink]
      }
    }
  }
  return $found
}

# Macro clock pins behind a gate, through buffers.
proc macro_pins_behind {inst} {
  set found {}
  set queue [list [output_net $inst]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || $sink eq $inst} {
        continue
      }
      if {[[$sink getMaster] getName] in $::macro_masters} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} [[$sink getMaster] getName]]} {
        lappend queue [output_net $sink]
      }
    }
  }
  return $found
}

# Block clock pins behind a buffer, through buffers.
proc blocks_behind {inst} {
  set found {}
  set queue [list [output_net $inst]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || $sink eq $inst} {
        continue
      }
      if {[[$sink getMaster] isBlock] && [[$sink getMaster] getName] ni $::macro_masters} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} [[$sink getMaster] getName]]} {
        lappend queue [output_net $sink]
      }
    }
  }
  return $found
}

# Nets under a group gate, by depth: the gate's own net first, then the
# nets of the gates below it, level by level.
proc gated_levels {gate} {
  set levels {}
  set level  [list [output_net $gate]]
  while {[llength $level] > 0} {
    lappend levels $level
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {$sink ne $gate && [string match ICG* [[$sink getMaster] getName]] && [$iterm isInputSignal] &&
            [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [output_net $sink]
        }
      }
    }
    set level $next
  }
  return $levels
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "clock: [$inst getName] drives nothing"
}

# The clock port's net and the nets that the trunk's buffers drive.
proc trunk_nets {root} {
  set nets [list $root]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match trunk_* [$inst getName]]} {
      lappend nets [output_net $inst]
    }
  }
  return $nets
}

# The trunk's nets and cells stay as they are laid down.
proc keep_trunk {root} {
  foreach net [trunk_nets $root] {
    set_dont_touch [get_nets [$net getName]]
    set driver [driver_of $net]
    if {$driver ne ""} {
      set_dont_touch [get_cells [[$driver getInst] getName]]
    }
  }
}

proc nearest_net {nets inst} {
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x y
  set best      ""
  set best_cost 1e30
  foreach net $nets {
    set driver [[driver_of $net] getInst]
    set cost   [expr {abs([[$driver getBBox] xMin] - $x) + abs([[$driver getBBox] yMin] - $y)}]
    if {$cost < $best_cost} {
      set best      $net
      set best_cost $cost
    }
  }
  return $best
}

# =============================================================================
# Cells
# =============================================================================
# A clock buffer at a place in microns, fed from a net; returns the net that
# it drives, which takes the buffer's name.
proc add_clock_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# A chain of count buffers between a cell's clock output and what it drove.
proc add_delay_chain {inst count} {
  if {$count <= 0} {
    return
  }
  set block  [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set loads [$output getNet]
  $output disconnect
  set serial [incr ::delay_serial]
  set net [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_delay_${serial}_0" _]]
  $net setSigType CLOCK
  $output connect $net
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x y
  for {set index 1} {$index <= $count} {incr index} {
    set name [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_delay_${serial}_$index" _]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_buffer] $name]
    [$cell findITerm A] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    if {$index == $count} {
      [$cell findITerm Y] connect $loads
    } else {
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$cell findITerm Y] connect $net
    }
  }
}

# =============================================================================
# Timing
# =============================================================================
# Mean arrival at the first corner of register clock pins, midway between
# early and late, as sign-off measures it.
proc mean_arrival {pins} {
  set arrivals [dict get [register_arrivals clk_core] [lindex $::corners 0]]
  set times {}
  foreach pin $pins {
    if {![dict exists $arrivals $pin]} {
      error "clock: no arrival at $pin"
    }
    lappend times [dict get $arrivals $pin]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The same for block clock pins, which the register query leaves out.
proc block_arrival {pins} {
  set corner [lindex $::corners 0]
  set head   "(clk_core ^) r "
  set times  {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "clock: no arrival at $pin"
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The lane's mean register arrival, which its views step writes.
proc lane_insertion_delay {file} {
  if {![file exists $file]} {
    error "clock: no lane insertion $file"
  }
  set channel [open $file]
  set line    [gets $channel]
  close $channel
  if {[scan $line "%s %f" corner mean] != 2} {
    error "clock: no insertion in $file"
  }
  return $mean
}

# A branch whose registers come earlier than the target gets a delay chain
# behind its root cell. The first round fills most of the gap at the
# buffer's nominal delay, and the next rounds correct the count by the delay
# that the chain showed.
proc align_branch {root target {measure registers}} {
  global chains
  set name [$root getName]
  if {$measure eq "registers"} {
    set pins [lmap iterm [registers_behind $root] { pin_name $iterm }]
    set mean [mean_arrival $pins]
  } elseif {$measure eq "macros"} {
    set pins [lmap iterm [macro_pins_behind $root] { pin_name $iterm }]
    set mean [block_arrival $pins]
  } else {
    set pins [lmap iterm [blocks_behind $root] { pin_name $iterm }]
    set mean [block_arrival $pins]
  }
  set gap  [expr {$target - $mean}]
  set bare [expr {![info exists chains($name)] || [lindex $chains($name) 0] == 0}]
  if {$bare && $gap < -0.5 * $::delay_buffer_step && [string match ICG* [[$root getMaster] getName]] &&
      [string match trunk_feed_* [[[driver_of [[$root findITerm CLK] getNet]] getInst] getName]]} {
    advance_gate $root
    unset -nocomplain chains($name)
    return
  }
  if {![info exists chains($name)]} {
    set step  $::delay_buffer_step
    set count [expr {max(0, int(floor(0.8 * $gap / $step)))}]
    set chains($name) [list $count $mean $step]
    add_delay_chain $root $count
  } else {
    lassign $chains($name) count start step
    if {$count > 0} {
      set step [expr {max(1.0, ($mean - $start) / $count)}]
    }
    set change [expr {int(round($gap / $step))}]
    set change [expr {max($change, -$count)}]
    if {$change > 0} {
      add_delay_chain $root $change
    } elseif {$change < 0} {
      remove_delay_buffers $root [expr {-$change}]
    }
    set chains($name) [list [expr {$count + $change}] [expr {$mean - $count * $step}] $step]
    set count [expr {$count + $change}]
  }
  puts [format "clock: %s, %d %s at %.1f ps, %.1f ps early, %d delay buffers of %.1f ps" \
    $name [llength $pins] $measure $mean $gap $count $step]
}

# A gate that its feeder clocks earlier than time gets a chain ahead of its
# clock pin, so that it leads its registers by no more than its enable can
# spare. This chain runs in idle.
proc delay_gate {gate time} {
  align_pin [$gate findITerm CLK] $time
}

# A chain of buffers ahead of a clock pin, sized over rounds so that the pin
# switches at time. The first round fills four fifths of the gap at the
# buffer's nominal delay, and each later round corrects the count by the
# delay per buffer that the chain showed. The trunk's nets stay kept.
proc align_pin {pin time} {
  global pin_chains
  set name    [pin_name $pin]
  set arrival [block_arrival [list $name]]
  if {![info exists pin_chains($name)]} {
    set pin_chains($name) [list 0 $arrival $::delay_buffer_step]
  }
  lassign $pin_chains($name) count start step
  if {$count > 0} {
    set step [expr {max(1.0, ($arrival - $start) / $count)}]
  }
  set gap    [expr {$time - $arrival}]
  set change [expr {$count == 0 ? int(floor(0.8 * $gap / $step)) : int(round($gap / $step))}]
  set change [expr {max($change, -$count)}]
  if {$change > 0} {
    add_pin_buffers $pin $change
  } elseif {$change < 0} {
    remove_pin_buffers $pin [expr {-$change}]
  }
  set pin_chains($name) [list [expr {$count + $change}] $start $step]
  puts [format "clock: %s at %.1f ps, %.1f ps early, %d delay buffers ahead of %.1f ps" \
    $name $arrival $gap [expr {$count + $change}] $step]
}

proc add_pin_buffers {pin count} {
  set block [ord::get_db_block]
  set net   [$pin getNet]
  set feed  [get_nets [$net getName]]
  unset_dont_touch $feed
  lassign [iterm_center $pin] x y
  $pin disconnect
  set serial [incr ::delay_serial]
  for {set index 1} {$index <= $count} {incr index} {
    set name [regsub -all {[^A-Za-z0-9]+} "[pin_name $pin]_lead_${serial}_$index" _]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_buffer] $name]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  $pin connect $net
  set_dont_touch $feed
}

# Takes the last count buffers of a pin's chain out.
proc remove_pin_buffers {pin count} {
  for {set index 0} {$index < $count} {incr index} {
    set net    [$pin getNet]
    set buffer [[driver_of $net] getInst]
    set input  [[$buffer findITerm A] getNet]
    set feed   [get_nets [$input getName]]
    unset_dont_touch $feed
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $pin connect $input
    set_dont_touch $feed
  }
}

# A gate whose registers come late with no chain moves from its feeder to
# the net that feeds the feeder, one buffer earlier.
proc advance_gate {gate} {
  set clock  [$gate findITerm CLK]
  set net    [$clock getNet]
  set feeder [[driver_of $net] getInst]
  set input  [[$feeder findITerm A] getNet]
  foreach name [list [$net getName] [$input getName]] {
    unset_dont_touch [get_nets $name]
  }
  $clock disconnect
  $clock connect $input
  foreach name [list [$net getName] [$input getName]] {
    set_dont_touch [get_nets $name]
  }
  puts "clock: [$gate getName] moves ahead of [$feeder getName]"
}

# Takes the first count buffers of a root cell's delay chain out.
proc remove_delay_buffers {inst count} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    set net    [$output getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set next [[$buffer findITerm Y] getNet]
    $output disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $output connect $next
  }
}

# Each group gate leads its registers by the tree and chain below it, which
# the gate's enable path loses. A lead over the limit stops the run.
proc check_gate_leads {gates limit} {
  foreach gate $gates {
    set clock [block_arrival [list "[$gate getName]/CLK"]]
    set mean  [mean_arrival [lmap iterm [registers_behind $gate] { pin_name $iterm }]]
    set lead  [expr {$mean - $clock}]
    puts [format "clock: %s at %.1f ps leads its registers by %.1f ps" [$gate getName] $clock $lead]
    if {$lead > $limit} {
      error [format "clock: %s leads its registers by %.1f ps, over %.1f ps" [$gate getName] $lead $limit]
    }
  }
}

# =============================================================================
# Report
# =============================================================================
proc report_trunk {root file} {
  set lines [list [format "%-40s %-24s %8s %8s %8s %8s" cell master x_um y_um late_ps early_ps]]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match trunk_* $name] && $name ne "clock_free" && ![is_group_gate $inst] && ![string match *_delay_* $name]} {
      continue
    }
    set pin [get_pins $name/[expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    lappend lines [format "%-40s %-24s %8.1f %8.1f %8.1f %8.1f" $name [[$inst getMaster] getName] \
      [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}
