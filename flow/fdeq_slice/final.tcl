# =============================================================================
# final.tcl : top last trim, surplus hold, fill and final database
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

read_db $build/eco.odb
apply_tool_settings
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $routing_layers -clock $clock_layers

# The last trim and the surplus hold buffers are judged on the ECO's
# extraction, after every change of the ECO.
read_spef $build/eco.spef

# =============================================================================
# Late leaves
# =============================================================================
# A register far from the rest of its branch is clocked through cells of its
# own over long wire. The merge's fdo_valid stands beside its port in the
# north-west corner, 150 um from the merge's other registers, behind three
# buffers of its own and about 250 um of wire, which hardly speeds up from
# SS to FF: aligned at SS, it came last at FF by 8.5 ps on sign-off's
# extraction, and alone set the level's spread there (runs/clock_power_2_2.rst).
# The cells that clock the latest register at FF alone are sized, one at a
# time, while the larger of the two spreads falls.

# Buffers whose output reaches the register's clock pin and nothing else,
# from the register up.
proc private_clock_cells {pin} {
  set block [ord::get_db_block]
  set inst  [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  set net   [[$inst findITerm [get_property [get_pins $pin] lib_pin_name]] getNet]
  set cells {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![string match BUF* [[$cell getMaster] getName]] || [llength $loads] != 1} {
      break
    }
    lappend cells $cell
    set net [[lindex [input_iterms $cell] 0] getNet]
  }
  return $cells
}

# The spreads of all register clock pins at SS and FF, and the trim's
# objective on them.
proc register_objective {arrivals} {
  set spreads {}
  foreach corner {SS FF} {
    set times [dict values [dict get $arrivals $corner]]
    lappend spreads [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  }
  lassign $spreads slow fast
  list [expr {max($slow, $fast) + 0.25 * min($slow, $fast)}] $slow $fast
}

proc trim_late_leaves {sizes rounds} {
  set changed {}
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [register_arrivals clk_core]
    lassign [register_objective $arrivals] objective slow fast
    set late   ""
    set latest -1e9
    dict for {pin time} [dict get $arrivals FF] {
      if {$time > $latest} {
        set latest $time
        set late   $pin
      }
    }
    set best {}
    foreach cell [private_clock_cells $late] {
      set master [[$cell getMaster] getName]
      foreach size $sizes {
        if {$size eq $master} {
          continue
        }
        replace_cell [$cell getName] $size
        set value [lindex [register_objective [register_arrivals clk_core]] 0]
        replace_cell [$cell getName] $master
        if {$value < $objective - 0.2 && ($best eq "" || $value < [lindex $best 0])} {
          set best [list $value $cell $size]
        }
      }
    }
    if {$best eq ""} {
      puts [format "trim: %s last at FF (%.1f ps), spread %.1f ps at SS and %.1f ps at FF, no leaf cell to size" $late $latest $slow $fast]
      break
    }
    lassign $best value cell size
    replace_cell [$cell getName] $size
    dict set changed [$cell getName] $cell
    lassign [register_objective [register_arrivals clk_core]] objective slow fast
    puts [format "trim: %s made %s for %s, spread %.1f ps at SS and %.1f ps at FF" [$cell getName] $size $late $slow $fast]
  }
  dict values $changed
}

# =============================================================================
# Last branch trim
# =============================================================================
# The ECO's setup repair resizes registers, whose leaf nets are then routed
# again, so the branches move after the ECO's trim. The last trim adds or
# takes out chain buffers, whose nets alone are routed again, and makes
# chain buffers their Vt twins, which change no wire.
set block    [ord::get_db_block]
set snapshot [placement_snapshot]
set roots    [list [$block findInst clock_free]]
foreach inst [$block getInsts] {
  if {[is_group_gate $inst]} {
    lappend roots $inst
  }
}
set trimmed_nets {}
foreach root [trim_branches $roots $trim_mean_limit $trim_final_moves] {
  lappend trimmed_nets [[output_net $root] getName]
  foreach cell [chain_cells $root] {
    lappend trimmed_nets [[output_net $cell] getName]
  }
}
foreach cell [trim_late_leaves $late_leaf_cells $late_leaf_rounds] {
  lappend trimmed_nets [[output_net $cell] getName]
}
legalize_changes $snapshot

# =============================================================================
# Surplus hold buffers
# =============================================================================
# Hold buffers that the routed wires show were not needed go, with 8 ps
# kept above the ECO's floor for the nets routed again.
set joined [remove_surplus_hold [expr {$eco_hold_margin + 12}]]
global_route -start_incremental
unroute_nets [nets_named [concat $joined $trimmed_nets [lmap net [changed_nets $snapshot] { $net getName }]]]
global_route -end_incremental
detailed_route -output_drc $build/reports/final_drc.rpt -verbose 1
check_trunk_rule [[$block findBTerm clk_core] getNet] $build/reports/final_trunk_rule.txt

# =============================================================================
# Fill
# =============================================================================
# Fillers alone, no decaps, since a decap placed after routing can break its
# spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage final

# =============================================================================
# Parasitics and reports
# =============================================================================
extract_routed $build/final.spef
report_stage final
