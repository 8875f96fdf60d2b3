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

# Every net from the root buffer to the lane pins and the feeders: the
# trunk's own nets and the nearer lanes' chains ahead of their pins.
proc trunk_rule_nets {root} {
  set nets [lrange [trunk_nets $root] 1 end]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::macro_masters} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
      set driver [driver_of $net]
      if {$driver eq "" || ![string match *_lead_* [[$driver getInst] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $nets
}

proc assign_trunk_rule {root} {
  create_ndr -name $::trunk_rule -spacing $::trunk_rule_spacing
  set nets [trunk_rule_nets $root]
  foreach net $nets {
    assign_ndr -ndr $::trunk_rule -net [$net getName]
  }
  puts "clock: [llength $nets] trunk nets on $::trunk_rule"
}

# Routed length of a net in database units, by layer and by whether the
# wire was drawn under the net's non-default rule, as {{layer ruled} length}.
proc routed_length {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set ruled 0
  set last  {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set ruled 0
      set last  {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set ruled 1
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        dict incr lengths [list $layer $ruled] [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $lengths
}

# Every trunk net must carry the rule and have a routed wire. The report
# lists each net's length on the rule and off it, and a fault stops the run.
proc check_trunk_rule {root file} {
  set faults   {}
  set lines    [list [format "%-36s %-12s %10s %10s" net rule ruled_um other_um]]
  set on_total  0
  set off_total 0
  foreach net [trunk_rule_nets $root] {
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    set on  0
    set off 0
    dict for {key length} [routed_length $net] {
      if {[lindex $key 1]} {
        incr on $length
      } else {
        incr off $length
      }
    }
    if {$rule_name ne $::trunk_rule} {
      lappend faults "[$net getName] has rule $rule_name, not $::trunk_rule"
    }
    if {$on + $off == 0} {
      lappend faults "[$net getName] has no routed wire"
    }
    incr on_total  $on
    incr off_total $off
    lappend lines [format "%-36s %-12s %10.1f %10.1f" [$net getName] $rule_name [ord::dbu_to_microns $on] [ord::dbu_to_microns $off]]
  }
  lappend lines [format "%-36s %-12s %10.1f %10.1f" total "" [ord::dbu_to_microns $on_total] [ord::dbu_to_microns $off_total]]
  set channel [open $file w]
  puts $channel [join [concat $lines $faults] \n]
  close $channel
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "check: $fault"
    }
    error "check: [llength $faults] trunk nets off $::trunk_rule, listed in $file"
  }
  puts [format "check: %d trunk nets on %s, %.1f um on the rule and %.1f um off it" \
    [expr {[llength $lines] - 2}] $::trunk_rule [ord::dbu_to_microns $on_total] [ord::dbu_to_microns $off_total]]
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

# Serial numbers of new chain cells go on from the highest that the
# database already holds, so that a later stage's cells take new names.
proc next_serial {} {
  if {![info exists ::delay_serial]} {
    set ::delay_serial 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {_(delay|lead)_(\d+)_\d+$} [$inst getName] -> kind serial]} {
        set ::delay_serial [expr {max($::delay_serial, $serial)}]
      }
    }
  }
  incr ::delay_serial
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

  # A new chain ends in a strong buffer, so that its small buffers see a
  # light load and every step of the trim is alike. A BUFx2 that drove a
  # branch's tree took 44 ps at SS and 19 ps at FF.
  set chained 0
  foreach iterm [$loads getITerms] {
    if {[$iterm isInputSignal] && [string match *_delay_* [[$iterm getInst] getName]]} {
      set chained 1
    }
  }
  $output disconnect
  set serial [next_serial]
  set net [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_delay_${serial}_0" _]]
  $net setSigType CLOCK
  $output connect $net
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x y
  for {set index 1} {$index <= $count} {incr index} {
    set name [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_delay_${serial}_$index" _]
    set master [expr {$index == $count && !$chained && [info exists ::chain_driver] ? $::chain_driver : $::delay_buffer}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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
  set serial [next_serial]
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
# Branch trim at both corners
# =============================================================================
# Each branch's registers shift together when a cell of the chain behind
# its root changes, so the level's spread at a corner follows from each
# branch's earliest and latest register and its shift. A trial move is
# timed at one register of its branch and taken back, and the move that
# lowers the larger of the two corners' spreads most is kept.
proc chain_cells {root} {
  set pattern "[regsub -all {[^A-Za-z0-9]+} [$root getName] _]_delay_*"
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc pin_arrival {pin corner} {
  set head "(clk_core ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock: no arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc first_chain_cell {root} {
  set net [output_net $root]
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *_delay_* [$sink getName]]} {
      return $sink
    }
  }
  return ""
}

# The Vt twin of a chain cell one step slower (+1) or faster (-1), or "".
proc vt_twin {master step} {
  set order {SL L R}
  if {![regexp {^(.*_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

# Moves of one branch: add a chain cell behind the root, take the first one
# out, make one chain cell a slower or faster Vt twin, or move the root gate
# along the gate ladder. Each move returns the script that takes it back.
proc branch_move {root move} {
  switch $move {
    add {
      add_delay_chain $root 1
      return [list remove_delay_buffers $root 1]
    }
    remove {
      set first [first_chain_cell $root]
      if {$first eq ""} {
        return ""
      }
      set master [[$first getMaster] getName]
      remove_delay_buffers $root 1
      return [list restore_chain_cell $root $master]
    }
    gate_slower {
      return [gate_step $root 1]
    }
    gate_faster {
      return [gate_step $root -1]
    }
    slower - faster {
      foreach cell [chain_cells $root] {
        set master [[$cell getMaster] getName]
        set twin   [vt_twin $master [expr {$move eq "slower" ? 1 : -1}]]
        if {$twin ne ""} {
          replace_cell [$cell getName] $twin
          return [list replace_cell [$cell getName] $master]
        }
      }
      return ""
    }
  }
}

# The root gate one step along the gate ladder, slower (+1) or faster (-1).
proc gate_step {root step} {
  set master [[$root getMaster] getName]
  set index  [lsearch -exact $::gate_ladder $master]
  if {$index < 0} {
    return ""
  }
  set next [lindex $::gate_ladder [expr {$index + $step}]]
  if {$next eq "" || $index + $step < 0} {
    return ""
  }
  replace_cell [$root getName] $next
  return [list replace_cell [$root getName] $master]
}

proc restore_chain_cell {root master} {
  add_delay_chain $root 1
  replace_cell [[first_chain_cell $root] getName] $master
}

proc trim_branches {roots mean_limit moves {rounds 24}} {
  set corners   {SS FF}
  set changed   {}
  set arrivals  [register_arrivals clk_core]
  set remaining [dict get $arrivals SS]

  # branch bounds
  set names {}
  foreach root $roots {
    set name [$root getName]
    set pins [lmap iterm [registers_behind $root] { pin_name $iterm }]
    if {[llength $pins] == 0} {
      continue
    }
    lappend names $name
    dict set branch $name $root
    dict set probe $name [lindex $pins 0]
    foreach corner $corners {
      set times [lmap pin $pins { dict get $arrivals $corner $pin }]
      dict set low  $name $corner [tcl::mathfunc::min {*}$times]
      dict set high $name $corner [tcl::mathfunc::max {*}$times]
      dict set shift $name $corner 0.0
    }
    dict set count $name [llength $pins]
    foreach pin $pins {
      dict unset remaining $pin
    }
  }
  set base [trim_probes $probe]

  # registers on no branch root
  if {[dict size $remaining] > 0} {
    foreach corner $corners {
      set times [lmap pin [dict keys $remaining] { dict get $arrivals $corner $pin }]
      dict set low  others $corner [tcl::mathfunc::min {*}$times]
      dict set high others $corner [tcl::mathfunc::max {*}$times]
      dict set shift others $corner 0.0
    }
  }
  set total   [llength [dict keys [dict get $arrivals SS]]]
  set mean_ss [expr {[tcl::mathop::+ {*}[dict values [dict get $arrivals SS]]] / $total}]

  set objective [trim_objective $low $high $shift]
  set tried     {}
  puts [format "trim: spread %.1f ps at SS and %.1f ps at FF, mean %.1f ps at SS" {*}[trim_spreads $low $high $shift] $mean_ss]
  for {set round 0} {$round < $rounds} {incr round} {
    set best {}
    foreach name $names {
      set root [dict get $branch $name]

      # Each move is timed at every branch and taken back, since a gate
      # of another size loads the feeder that its neighbours share.
      set steps {}
      foreach move $moves {
        set undo [branch_move $root $move]
        if {$undo eq ""} {
          continue
        }
        dict set steps $move [trim_change $base [trim_probes $probe]]
        eval $undo
      }

      # Moves in pairs of opposites, up to a few steps each, added up. A
      # chain buffer taken out leaves fewer to make slower or faster, and a
      # combination that turned out worse is not tried again.
      set chain [llength [chain_cells $root]]
      foreach combination [trim_combinations $steps] {
        lassign $combination chosen change
        set removed [llength [lsearch -all $chosen remove]]
        set swapped [llength [lsearch -all -regexp $chosen {^(slower|faster)$}]]
        if {($removed > 0 && $swapped > 0 && $chain - $removed < $swapped) || [dict exists $tried $name $chosen]} {
          continue
        }
        set trial [trim_shifted $shift $change]
        set mean  $mean_ss
        dict for {other delta} $change {
          set mean [expr {$mean + [lindex $delta 0] * [dict get $count $other] / $total}]
        }
        set value [trim_objective $low $high $trial]
        if {($mean <= $mean_limit || $mean < $mean_ss) && $value < $objective - 0.2 && ($best eq "" || $value < [lindex $best 0])} {
          set best [list $value $root $chosen]
        }
      }
    }
    if {$best eq ""} {
      break
    }

    # The moves are made and every branch is timed again, since the steps
    # add up only nearly. Moves that leave the spreads worse are taken back.
    lassign $best predicted root chosen
    set undos {}
    foreach move $chosen {
      set undos [linsert $undos 0 [branch_move $root $move]]
    }
    set now    [trim_probes $probe]
    set change [trim_change $base $now]
    dict set tried [$root getName] $chosen 1
    if {[trim_objective $low $high [trim_shifted $shift $change]] > $objective - 0.2} {
      foreach undo $undos {
        eval $undo
      }
      set now   [trim_probes $probe]
      set shift [trim_shifted $shift [trim_change $base $now]]
      set base  $now
      puts "trim: [$root getName] $chosen taken back"
      continue
    }
    dict set changed [$root getName] $root
    set shift [trim_shifted $shift $change]
    dict for {other delta} $change {
      set mean_ss [expr {$mean_ss + [lindex $delta 0] * [dict get $count $other] / $total}]
    }
    set base $now
    set objective [trim_objective $low $high $shift]
    puts [format "trim: %s %s, spread %.1f ps at SS and %.1f ps at FF, mean %.1f ps at SS" \
      [$root getName] $chosen {*}[trim_spreads $low $high $shift] $mean_ss]
  }
  dict values $changed
}

# Arrival of each branch's probe register at SS and FF.
proc trim_probes {probe} {
  set found {}
  dict for {name pin} $probe {
    dict set found $name [list [pin_arrival $pin SS] [pin_arrival $pin FF]]
  }
  return $found
}

proc trim_change {before after} {
  set found {}
  dict for {name times} $after {
    dict set found $name [list [expr {[lindex $times 0] - [lindex [dict get $before $name] 0]}] \
                               [expr {[lindex $times 1] - [lindex [dict get $before $name] 1]}]]
  }
  return $found
}

proc trim_shifted {shift change} {
  dict for {name delta} $change {
    dict set shift $name SS [expr {[dict get $shift $name SS] + [lindex $delta 0]}]
    dict set shift $name FF [expr {[dict get $shift $name FF] + [lindex $delta 1]}]
  }
  return $shift
}

# Combinations of up to two chain buffers added or taken out, three Vt
# steps and two gate steps, as {moves change}, where change gives each
# branch's shift at SS and FF, from each move's single step.
proc trim_combinations {steps} {
  set found {}
  foreach {pair limit} {{add remove} 2 {slower faster} 3 {gate_slower gate_faster} 2} {
    set options [list {{} {}}]
    foreach move $pair {
      if {![dict exists $steps $move]} {
        continue
      }
      for {set times 1} {$times <= $limit} {incr times} {
        lappend options [list [lrepeat $times $move] [trim_scaled [dict get $steps $move] $times]]
      }
    }
    if {$found eq ""} {
      set found $options
      continue
    }
    set combined {}
    foreach left $found {
      foreach right $options {
        lappend combined [list [concat [lindex $left 0] [lindex $right 0]] [trim_sum [lindex $left 1] [lindex $right 1]]]
      }
    }
    set found $combined
  }
  lmap combination $found { expr {[llength [lindex $combination 0]] > 0 ? $combination : [continue]} }
}

proc trim_scaled {change times} {
  set found {}
  dict for {name delta} $change {
    dict set found $name [list [expr {$times * [lindex $delta 0]}] [expr {$times * [lindex $delta 1]}]]
  }
  return $found
}

proc trim_sum {left right} {
  set found $left
  dict for {name delta} $right {
    if {[dict exists $found $name]} {
      set delta [list [expr {[lindex [dict get $found $name] 0] + [lindex $delta 0]}] \
                      [expr {[lindex [dict get $found $name] 1] + [lindex $delta 1]}]]
    }
    dict set found $name $delta
  }
  return $found
}

proc trim_spreads {low high shift} {
  set spreads {}
  foreach corner {SS FF} {
    set lows  {}
    set highs {}
    dict for {name bounds} $low {
      lappend lows  [expr {[dict get $bounds $corner] + [dict get $shift $name $corner]}]
      lappend highs [expr {[dict get $high $name $corner] + [dict get $shift $name $corner]}]
    }
    lappend spreads [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
  }
  return $spreads
}

# The larger spread counts, and a quarter of the smaller one breaks ties,
# so that a move may first narrow the corner that does not yet bind.
proc trim_objective {low high shift} {
  lassign [trim_spreads $low $high $shift] slow fast
  expr {max($slow, $fast) + 0.25 * min($slow, $fast)}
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
