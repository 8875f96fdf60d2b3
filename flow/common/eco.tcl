# =============================================================================
# eco.tcl : repair rounds on a routed database
# =============================================================================

# {instance {master x y orientation}} of every instance.
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Signal nets on a new, resized or moved instance since the snapshot, and
# nets that have no wire yet.
proc changed_nets {snapshot} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

# Routed wires of the changed nets are taken off, so that the incremental
# route gives them new guides and the detailed router draws them again.
proc unroute_nets {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $nets] nets to route again"
}

# Setup, hold and limit misses at the session's parasitics, as
# {setup_ps hold_ps limit_count}.
proc timing_misses {} {
  set limits 0
  foreach kind {-max_slew -max_capacitance -max_fanout} {
    with_output_to_variable text { report_check_types -violators $kind }
    incr limits [regexp -all -line {VIOLATED} $text]
  }
  list [worst_slack -max] [worst_slack -min] $limits
}

# Only new and resized cells move: every other placed cell is locked while
# the changes are legalized, and placed again afterwards.
proc legalize_changes {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name] &&
        [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# =============================================================================
# Thresholds given back
# =============================================================================
# Repairs reach for SLVT cells on paths that do not need them. From the most
# slack down, each SLVT cell off the clock network becomes its LVT twin if
# the worst path through it keeps the floor and its loads' slew stays under
# the ceiling, until the level's SLVT share is down to the target. Cells on
# nets that case analysis holds, such as scan_en, keep their threshold,
# since the flow's timing gives those nets no slew while sign-off reads it
# near the limit. Twins share footprint and pins, so no wire changes.
proc slvt_count {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  list $cells $slvt
}

proc output_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# the slowest edge at any load of the instance
proc load_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

proc recover_thresholds {floor target slew} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master]} {
      continue
    }
    set skip 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[[$iterm getNet] getSigType] eq "CLOCK" || [sta::pin_sim_logic_value $pin] in {0 1}} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend candidates [list [output_slack [$inst getName]] [$inst getName] $master]
    }
  }

  lassign [slvt_count] cells slvt
  set before [expr {100.0 * $slvt / $cells}]
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name master
    if {$slack < $floor || 100.0 * $slvt / $cells <= $target} {
      break
    }
    replace_cell $name [regsub {_SL$} $master _L]
    if {[output_slack $name] < $floor || [load_slew $name] > $slew} {
      replace_cell $name $master
    } else {
      incr swapped
      incr slvt -1
    }
  }
  puts [format "eco: %d SLVT cells to LVT, SLVT share %.1f%% to %.1f%%" $swapped $before [expr {100.0 * $slvt / $cells}]]
}

# =============================================================================
# Static test nets
# =============================================================================
# The flow's timing gives nets that case analysis holds almost no slew,
# where sign-off reads up to 400 ps on the scan_en and test_mode trees. Their
# design rules are repaired with those ports free in every mode, and the
# constraints and parasitics are then read again.
proc repair_static_nets {ports spef} {
  foreach mode [dict keys $::mode_constraints] {
    set_mode $mode
    unset_case_analysis [get_ports $ports]
  }
  repair_design
  read_modes
  read_spef $spef
}

# =============================================================================
# Hold buffers
# =============================================================================
# Hold repair with the named buffers alone.
proc repair_hold_with {buffers margin} {
  set barred [lmap cell [get_lib_cells BUF*] { expr {[get_name $cell] in $buffers ? [continue] : $cell} }]
  set_dont_use $barred
  repair_timing -hold -hold_margin $margin
  unset_dont_use $barred
}

# Hold buffers that the routed wires show were not needed are taken out,
# from the most slack down. The repair timed each new buffer on estimated
# wires, and a buffer that drives a long wire across the band took up to
# 49 ps at FF where it was counted at a fraction of that. A buffer goes when
# the worst hold path through it keeps the floor without its delay.
# Returns the names of the nets that join its neighbours.
proc remove_surplus_hold {floor} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend candidates [list [get_property [get_pins [$inst getName]/A] slack_min] [$inst getName]]
    }
  }
  set joined  {}
  set removed 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set name  [lindex $candidate 1]
    set slack [get_property [get_pins $name/A] slack_min]
    set delay 0.0
    foreach edge {rise fall} {
      set through [expr {[get_property [get_pins $name/Y] arrival_min_$edge] - [get_property [get_pins $name/A] arrival_min_$edge]}]
      set delay [expr {max($delay, $through)}]
    }
    if {$slack - $delay < $floor} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    lappend joined [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    remove_buffers $name
    incr removed
  }
  puts "eco: $removed of [llength $candidates] hold buffers taken out as surplus"
  return $joined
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
