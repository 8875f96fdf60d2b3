# =============================================================================
# eco.tcl : top repairs on the routed database
# =============================================================================

source flow/fdeq_slice/setup.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/modes.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
source flow/common/scan.tcl
source flow/common/buffers.tcl
source flow/common/clock.tcl
source flow/fdeq_slice/trunk.tcl

read_db $build/route.odb
apply_tool_settings
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $routing_layers -clock $clock_layers

# =============================================================================
# Parasitics
# =============================================================================
# Sign-off's own extraction of this route is read when ECO_PARASITICS names
# its SPEF file, else the flow's. One set of RC rules serves every corner.
if {[info exists ::env(FDEQ_ECO_PARASITICS)] && $::env(FDEQ_ECO_PARASITICS) ne ""} {
  set route_spef $::env(FDEQ_ECO_PARASITICS)
  read_spef $route_spef
} else {
  set route_spef $build/route.spef
  extract_routed $route_spef
}

lassign [timing_misses] setup_before hold_before limits_before
report_stage route

# =============================================================================
# Hold buffers on late paths
# =============================================================================
# Hold repair before routing worked on estimated clock arrivals. On the
# routed tree the port paths meet hold with 30 to 50 ps to spare at the fast
# corner, and the same buffers cost up to 60 ps of setup at the slow one. On
# every path under the setup target, the hold buffer nearest its endpoint,
# across other buffers such as the port's own, is taken out while the path's
# hold slack stays above the floor, and so on up the path. Returns the nets
# that now join the buffers' neighbours.
proc sink_net {sink} {
  if {[lindex $sink 0] eq "port"} {
    return [[[ord::get_db_block] findBTerm [lindex $sink 1]] getNet]
  }
  [[[ord::get_db_block] findInst [lindex $sink 0]] findITerm [lindex $sink 1]] getNet
}

proc nearest_hold_buffer {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    if {[string match hold* [$inst getName]]} {
      return $inst
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  return ""
}

# Hold buffers that must stay become their SLVT twins, from the endpoint
# up, while the endpoint keeps the hold floor. An SLVT buffer is about 3 ps
# faster than an RVT one at the fast corner and 10 ps at the slow one.
proc speed_hold_buffers {pin buffer hold_floor} {
  set swapped 0
  while {$buffer ne ""} {
    set name   [$buffer getName]
    set master [[$buffer getMaster] getName]
    if {![string match *_SL $master]} {
      replace_cell $name [regsub {_(R|L)$} $master _SL]
      if {[get_property $pin slack_min] < $hold_floor} {
        replace_cell $name $master
      } else {
        incr swapped
      }
    }
    set buffer [nearest_hold_buffer [[lindex [input_iterms $buffer] 0] getNet]]
  }
  return $swapped
}

proc trim_hold_buffers {setup_target hold_floor} {
  set block  [ord::get_db_block]
  set joined {}
  set count  0
  set faster 0
  foreach end [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} {
      set sink [list port [get_full_name $pin]]
    } else {
      set iterm [sta::sta_to_db_pin $pin]
      set sink  [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    while {[get_property $pin slack_max] < $setup_target} {
      set buffer [nearest_hold_buffer [sink_net $sink]]
      if {$buffer eq ""} {
        break
      }
      set name [$buffer getName]
      set delay 0.0
      foreach edge {rise fall} {
        set through [expr {[get_property [get_pins $name/Y] arrival_min_$edge] - [get_property [get_pins $name/A] arrival_min_$edge]}]
        set delay [expr {max($delay, $through)}]
      }
      if {[get_property $pin slack_min] - $delay < $hold_floor} {
        incr faster [speed_hold_buffers $pin $buffer $hold_floor]
        break
      }

      # the buffer's own load names the net that survives it
      set load {}
      foreach other [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$other getInst] ne $buffer} {
          set load [list [[$other getInst] getName] [[$other getMTerm] getName]]
        }
      }
      if {$load eq ""} {
        set load [list port [[lindex [[[$buffer findITerm Y] getNet] getBTerms] 0] getName]]
      }
      remove_buffers $name
      incr count
      dict set joined [[sink_net $load] getName] 1
    }
  }
  puts "eco: $count hold buffers taken out, $faster made SLVT"

  # A later removal on the same path can merge a joined net away.
  set nets {}
  foreach name [dict keys $joined] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# =============================================================================
# Hold on the frequency-domain inputs
# =============================================================================
# These paths are bound by hold at FF, which RVT buffers pay about twice
# over at SS. Their hold buffers are taken out and hold is repaired again
# with SLVT buffers alone, which are 1.7 times slower at SS than at FF.
# Returns the names of the nets from each port to its first gate or
# register.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc input_chain {port} {
  set nets {}
  set net  [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL" && [llength [net_loads $net]] == 1} {
    lappend nets $net
    set inst [[lindex [net_loads $net] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $nets
}

proc rebuild_input_hold {pattern margin} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }

  set names {}
  foreach port $ports {
    foreach net [input_chain $port] {
      set inst [[lindex [net_loads $net] 0] getInst]
      if {[string match hold* [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }

  set slower [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
  set_dont_use $slower
  repair_timing -hold -hold_margin $margin
  unset_dont_use $slower

  set nets {}
  foreach port $ports {
    foreach net [input_chain $port] {
      lappend nets [$net getName]
    }
  }
  puts "eco: [llength $names] hold buffers taken off [llength $ports] inputs and hold repaired with SLVT buffers"
  return $nets
}

# Nets by name that still exist, since later removals can merge some away.
proc nets_named {names} {
  set nets {}
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# =============================================================================
# Branch trim
# =============================================================================
# The clock stage aligns the branches on estimated wires, and the routed
# wires move each branch's mean by up to 8 ps. Each branch is brought to the
# latest one at SS here: its chain buffers become slower twins (SLVT to LVT
# to RVT, same footprint), and a branch early by more than a chain buffer
# that has no chain gets one behind its gate.
proc branch_mean {root} {
  set times [lmap iterm [registers_behind $root] { get_property [get_pins [pin_name $iterm]] arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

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

set block [ord::get_db_block]
set roots [list [$block findInst clock_free]]
foreach inst [$block getInsts] {
  if {[is_group_gate $inst]} {
    lappend roots $inst
  }
}
set means {}
foreach root $roots {
  dict set means [$root getName] [branch_mean $root]
}
set trim_target    [tcl::mathfunc::max {*}[dict values $means]]
set trim_tolerance 2.0
set trim_added     0
foreach root $roots {
  set mean  [dict get $means [$root getName]]
  set cells [chain_cells $root]
  if {[llength $cells] == 0 && $trim_target - $mean > 0.7 * $delay_buffer_step} {
    add_delay_chain $root 1
    incr trim_added
    puts [format "eco: %s at %.1f ps, %.1f ps early, a chain buffer added" [$root getName] $mean [expr {$trim_target - $mean}]]
    continue
  }
  set swaps 0
  foreach cell $cells {
    foreach slower {_L _R} {
      set gap [expr {$trim_target - [branch_mean $root]}]
      if {$gap < $trim_tolerance} {
        break
      }
      set master [[$cell getMaster] getName]
      if {![regexp {_(SL|L)$} $master] || ($slower eq "_L" && [string match *_L $master])} {
        continue
      }
      replace_cell [$cell getName] [regsub {_(SL|L)$} $master $slower]
      set after [expr {$trim_target - [branch_mean $root]}]
      if {abs($after) > abs($gap)} {
        replace_cell [$cell getName] $master
        break
      }
      incr swaps
    }
  }
  puts [format "eco: %s from %.1f to %.1f ps against %.1f ps, %d chain buffers slower" \
    [$root getName] $mean [branch_mean $root] $trim_target $swaps]
}

lassign [timing_misses] setup_before hold_before limits_before

# =============================================================================
# Repair
# =============================================================================
# The ECO's hold buffers and the reroute after them took 9 ps of setup at
# the ports, and sign-off's extraction reads 2 ps worse than the flow's, so
# setup is repaired to a margin ahead of hold. A route that meets the setup
# target, the hold margin and every limit is passed on as it stands. At
# 800 ps an input port path needs about 60 ps at the fast corner for hold
# and has about 180 ps at the slow one, so each RVT hold buffer of 11 ps
# that the floor keeps costs 28 ps of setup. Sign-off read the input ports'
# hold 2 to 4 ps under the flow's, so the floor stays 4 ps above the margin.
set eco_setup_margin 15
set eco_setup_target 30
set eco_hold_floor   [expr {$eco_hold_margin + 4}]
if {$setup_before >= $eco_setup_target && $hold_before >= $eco_hold_margin && $limits_before == 0 && $trim_added == 0} {
  puts "eco: nothing to repair"
} else {
  set snapshot [placement_snapshot]
  global_route -start_incremental
  repair_static_nets {test_mode scan_en} $route_spef
  set inputs [rebuild_input_hold fdi_* $eco_hold_floor]
  set joined [trim_hold_buffers $eco_setup_target $eco_hold_floor]
  repair_design
  if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold_before < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  buffer_ports $port_buffer
  legalize_changes $snapshot

  unroute_nets [lsort -unique [concat [changed_nets $snapshot] $joined [nets_named $inputs]]]
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  extract_routed $build/eco.spef
}

# =============================================================================
# Thresholds
# =============================================================================
recover_thresholds $recover_margin $slvt_target $recover_slew

# =============================================================================
# Reports
# =============================================================================
write_stage eco
report_stage eco
