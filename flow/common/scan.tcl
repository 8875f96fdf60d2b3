# =============================================================================
# scan.tcl : scan flip-flop swap and chain stitching
# =============================================================================

# =============================================================================
# Swap
# =============================================================================
# Every DFFHQNxN becomes SDFHxN of the same threshold. The shared pins (CLK,
# D, QN) keep their nets, SE joins scan_en, and SI is left for the stitch.
# Clock gates that synthesis inferred have their test enable tied low, and
# move to test_mode, so that shift opens every gate.
proc swap_scan_flops {} {
  set db      [ord::get_db]
  set block   [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  set test    [$block findNet test_mode]
  set swapped 0
  set opened  0

  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]

    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
      set scan [replace_instance $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
      [$scan findITerm SE] connect $scan_en
      incr swapped
      continue
    }

    if {[string match ICG* $name]} {
      set enable [$inst findITerm SE]
      set tie    [driver_of [$enable getNet]]
      if {$tie ne "" && [string match TIELO* [[[$tie getInst] getMaster] getName]]} {
        $enable disconnect
        $enable connect $test
        incr opened
      }
    }
  }

  remove_unloaded_ties
  puts "scan: $swapped flip-flops swapped, $opened inferred clock gates joined to test_mode"
}

# The masters differ in their pins, so the instance is made anew under its
# own name, place and orientation, with the nets of the pins they share.
proc replace_instance {inst master} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set place [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  $scan setOrient $orient
  $scan setLocation {*}$place
  $scan setPlacementStatus $status
  return $scan
}

# Output pin that drives a net, or "" where a port or nothing drives it.
proc driver_of {net} {
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# =============================================================================
# Clock domains
# =============================================================================
# Port that clocks an instance, traced back through clock gates and buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[lindex [input_iterms $cell] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# =============================================================================
# Stitch
# =============================================================================
# Flip-flops of one clock root are parted into vertical stripes of equal
# count, one chain a stripe, and each chain runs up and down the stripe in
# bands. A synchronizer's first stage is followed directly by its second, so
# that no chain ends on a first stage and the first stage feeds only its own
# synchronizer in every mode.
proc stitch_scan_chains {root chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root $inst] eq $root} {
      dict set flops [$inst getName] $inst
    }
  }
  if {[dict size $flops] < [llength $chains]} {
    error "scan: [dict size $flops] flip-flops on $root for [llength $chains] chains"
  }

  # second stages travel with their first stage
  set followers {}
  set leaders {}
  dict for {name inst} $flops {
    set first_name [string map {stage2 stage1} $name]
    if {$first_name ne $name && [dict exists $flops $first_name]} {
      dict set followers $first_name $inst
    } else {
      lappend leaders [list $inst {*}[$inst getLocation]]
    }
  }

  set by_x       [lsort -integer -index 1 $leaders]
  set stripes    [llength $chains]
  set per_stripe [expr {double([llength $by_x]) / $stripes}]
  set band       [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 6}]

  for {set k 0} {$k < $stripes} {incr k} {
    set first [expr {int(round($k * $per_stripe))}]
    set last  [expr {int(round(($k + 1) * $per_stripe)) - 1}]

    # bands of 6 um from south to north, in alternating directions
    set keyed {}
    foreach entry [lrange $by_x $first $last] {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

    set chain {}
    foreach entry $ordered {
      set inst [lindex $entry 0]
      lappend chain $inst
      if {[dict exists $followers [$inst getName]]} {
        lappend chain [dict get $followers [$inst getName]]
      }
    }
    connect_chain [lindex $chains $k] $chain
  }
}

# One chain from scan_in[k] through the list to scan_out[k]. The output port
# keeps the buffer that synthesis put between it and its tie cell.
proc connect_chain {index chain} {
  set block [ord::get_db_block]
  set in_net  [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]

  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  set driver [driver_of $out_net]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [lindex [input_iterms [$driver getInst]] 0]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
  }
  remove_unloaded_ties
  puts "scan: chain $index of [llength $chain] flip-flops"
}

# Every scan flip-flop is on one of the named clock roots, so that none is
# left off the chains.
proc check_scan_domains {roots} {
  set stray {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root $inst] ni $roots} {
      lappend stray [$inst getName]
    }
  }
  if {[llength $stray] > 0} {
    error "scan: [llength $stray] flip-flops on no chain, such as [lindex $stray 0]"
  }
}
