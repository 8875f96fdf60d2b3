# =============================================================================
# checks.tcl : constraint, macro and supply checks of a placed level
# =============================================================================

# Runs every check, writes the faults to build/LEVEL/reports/flow_checks.txt
# and stops with an error if there is one.
proc run_flow_checks {} {
  global build
  set faults {}
  lappend faults {*}[check_constraints_match]
  lappend faults {*}[check_endpoints]
  lappend faults {*}[check_macros]
  lappend faults {*}[check_supplies]

  file mkdir $build/reports
  set channel [open $build/reports/flow_checks.txt w]
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel

  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "check: $fault"
    }
    error "checks: [llength $faults] faults, listed in $build/reports/flow_checks.txt"
  }
  puts "checks: constraints, endpoints, macros and supplies clean"
}

# =============================================================================
# Constraints
# =============================================================================
# The constraints are read once more with every object query watched. A
# query without -quiet that finds nothing is a constraint that matches
# nothing.
proc check_constraints_match {} {
  global sdc_file
  set ::unmatched_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::watched_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::watched_QUERY {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::watched_$query ::$query
  }

  set faults [lmap query $::unmatched_queries { string cat "constraint matches nothing: " $query }]
  if {$failed} {
    lappend faults "constraints cannot be read: $message"
  }
  return $faults
}

# =============================================================================
# Endpoints
# =============================================================================
proc check_endpoints {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock
  }
  set faults {}
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      lappend faults "timing: [string trim $line]"
    }
  }
  return $faults
}

# =============================================================================
# Macros
# =============================================================================
# Every macro is fixed, in R0, inside the core, on the manufacturing grid,
# and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [ord::get_db_core]
  set grid  [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ne "R0"} {
      lappend faults "macro $name is in [$inst getOrient], not R0"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $faults
}

# =============================================================================
# Supplies
# =============================================================================
# Every supply pin of every instance is on VDD or VSS, and each net's grid is
# one connected piece. Cells are not yet on their rows after global
# placement, so the grid is checked as built at the floorplan.
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend faults "grid of $net: $message"
    }
  }
  return $faults
}
