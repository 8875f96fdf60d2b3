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
