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
# Hold on the frequency-domain inputs
# =============================================================================
# These paths are bound by hold at FF, which RVT buffers pay about twice
# over at SS. Their hold buffers, on the chain from the port and behind the
# gates up to the port register, are taken out and hold is repaired again
# with SLVT buffers alone, which are 1.7 times slower at SS than at FF. With
# the chain alone, two RVT buffers behind the AND2 of fdi_valid took 72 ps
# at SS for 20 ps of hold at FF, and sign-off read its setup at +10.4 ps.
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

# Hold buffers on the paths from a port to the registers that it reaches
# through at most four cells.
proc input_cone_holds {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[string match hold* [$inst getName]]} {
          lappend found [$inst getName]
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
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
    lappend names {*}[input_cone_holds $port]
  }
  set names [lsort -unique $names]
  set joined {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    lappend joined [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }

  repair_hold_with $::input_hold_buffers $margin

  set nets $joined
  foreach port $ports {
    foreach net [input_chain $port] {
      lappend nets [$net getName]
    }
  }
  puts "eco: [llength $names] hold buffers taken off [llength $ports] inputs and hold repaired with SLVT buffers"
  return $nets
}

# =============================================================================
# Slow gate outputs
# =============================================================================
# Sign-off bounds the clock slew at register pins at TT (60 ps). The RVT
# ICGx2 gates from synthesis on clk_ctl drive their eleven or so registers
# directly, and the worst of them reached 60.8 ps at TT (95.7 ps at SS on
# the flow's extraction) once the top was placed again. A gate whose
# registers see more than the limit at SS becomes its SLVT twin, which
# keeps its footprint and its wires. A gate that drives a leaf buffer is
# left alone, since sign-off bounds the slew at registers only, and so are
# the group gates, whose cells the trim chose. The gates change before the
# port budgets are read again and before the repairs.
proc strengthen_slow_gates {limit} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG.*_)(R|L)$} $master -> stem vt] || [is_group_gate $inst]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $limit} {
      replace_cell [$inst getName] ${stem}SL
      puts [format "clock: %s made %sSL, %.1f ps of slew at its loads at SS" [$inst getName] $stem $worst]
    }
  }
}

# =============================================================================
# Branch trim
# =============================================================================
# The clock stage trims the branches on estimated wires, and the routed
# wires move each branch's mean by up to 8 ps, so they are trimmed again at
# both corners. Port budgets follow the new arrivals.
set snapshot [placement_snapshot]
set block    [ord::get_db_block]
set roots    [list [$block findInst clock_free]]
foreach inst [$block getInsts] {
  if {[is_group_gate $inst]} {
    lappend roots $inst
  }
}
set trimmed_nets {}
foreach root [trim_branches $roots $trim_mean_limit $trim_routed_moves] {
  lappend trimmed_nets [[output_net $root] getName]
  foreach cell [chain_cells $root] {
    lappend trimmed_nets [[output_net $cell] getName]
  }
}
strengthen_slow_gates $gate_slew_limit
read_modes

lassign [timing_misses] setup_before hold_before limits_before

# =============================================================================
# Repair
# =============================================================================
# Setup comes first, with a margin, since the ECO's hold buffers and the
# reroute after them took 9 ps of setup at the ports, and sign-off's
# extraction reads 2 ps worse than the flow's. Hold is repaired last, on the
# routed wires and the trimmed tree. Sign-off read hold 2 to 4 ps under the
# flow's, so the hold floor stands 4 ps above the margin.
set eco_setup_margin 15
set eco_hold_floor   [expr {$eco_hold_margin + 4}]

global_route -start_incremental
repair_static_nets {test_mode scan_en} $route_spef
repair_design
if {$setup_before < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}

# hold, last
repair_hold_with $hold_buffers $eco_hold_floor
set inputs [rebuild_input_hold fdi_* $eco_hold_floor]
buffer_ports $port_buffer
legalize_changes $snapshot

unroute_nets [nets_named [concat [lmap net [changed_nets $snapshot] { $net getName }] $trimmed_nets $inputs]]
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
extract_routed $build/eco.spef

check_trunk_rule [[$block findBTerm clk_core] getNet] $build/reports/eco_trunk_rule.txt

# =============================================================================
# Thresholds
# =============================================================================
recover_thresholds $recover_margin $slvt_target $recover_slew

# =============================================================================
# Reports
# =============================================================================
write_stage eco
report_stage eco
