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
  read_spef $::env(FDEQ_ECO_PARASITICS)
} else {
  extract_routed $build/route.spef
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

proc trim_hold_buffers {setup_target hold_floor} {
  set block  [ord::get_db_block]
  set joined {}
  set count  0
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
  puts "eco: $count hold buffers taken out"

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
# Repair
# =============================================================================
# The ECO's hold buffers and the reroute after them took 9 ps of setup at
# the ports, and sign-off's extraction reads 2 ps worse than the flow's, so
# setup is repaired to a margin ahead of hold. A route that meets the setup
# target, the hold margin and every limit is passed on as it stands.
set eco_setup_margin 15
set eco_setup_target 30
set eco_hold_floor   [expr {$eco_hold_margin + 5}]
if {$setup_before >= $eco_setup_target && $hold_before >= $eco_hold_margin && $limits_before == 0} {
  puts "eco: nothing to repair"
  report_stage eco
  write_stage eco
  exit
}

set snapshot [placement_snapshot]
global_route -start_incremental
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

unroute_nets [concat [changed_nets $snapshot] $joined]
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1

# =============================================================================
# Reports
# =============================================================================
write_stage eco
extract_routed $build/eco.spef
report_stage eco
