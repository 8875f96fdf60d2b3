# =============================================================================
# spares.tcl : spare cells for changes in metal only
# =============================================================================
# Spare cells stand in clusters over the level's placed logic, so that a
# later change of function can be made in the metal layers alone. Each
# cluster holds the mix of the level's setup (spare_mix), a TIEHI and a
# TIELO cell. The clusters' places are chosen greedily from a grid of
# candidate points until every register is within spare_plan_reach um
# (Manhattan) of a cluster; the specification states the reach and why.
#
# Names: every spare cell is spare_cNN_KIND_K, its ties spare_cNN_tiehi and
# spare_cNN_tielo, their nets spare_cNN_hi and spare_cNN_lo, and a spare
# flip-flop's output net spare_cNN_KIND_K_qn.
#
# A spare gate has every input on a tie and its output open. A spare
# flip-flop has its data input on a tie, its clock behind the nearest clock
# gate of the level's quiet units (spare_clock_units) that a closed group or
# root gate stops, its scan enable on that of the flip-flop that follows it
# on the chain, and stands on the chain just ahead of that flip-flop. A
# cluster with no such gate within spare_clock_reach um gets no flip-flops.

# Point in microns of an instance's origin.
proc spare_location {inst} {
  lmap value [$inst getLocation] { ord::dbu_to_microns $value }
}

# =============================================================================
# Places
# =============================================================================
# Candidate points lie on a grid of spare_grid_step um, inside a row, at
# least spare_macro_margin um from every macro, and outside the keep-out
# boxes (the top's lanes and the channels between them).
proc spare_candidates {step margin keepouts} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [macro_box $inst] west south east north
      lappend macros [list [expr {$west - $margin}] [expr {$south - $margin}] \
        [expr {$east + $margin}] [expr {$north + $margin}]]
    }
  }
  set core [$block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set y1 [ord::dbu_to_microns [$core yMax]]

  set candidates {}
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
      set inside 0
      foreach box $rows {
        lassign $box a b c d
        if {$x >= $a && $x <= $c && $y >= $b && $y <= $d} {
          set inside 1
          break
        }
      }
      foreach box [concat $macros $keepouts] {
        lassign $box a b c d
        if {$x >= $a && $x <= $c && $y >= $b && $y <= $d} {
          set inside 0
          break
        }
      }
      if {$inside} {
        lappend candidates [list $x $y]
      }
    }
  }
  return $candidates
}

# Registers of the level by place: every flip-flop that is not a spare, and
# the places that later stages move registers to.
proc spare_registers {extra} {
  set found $extra
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && ![string match spare_* [$inst getName]]} {
      lappend found [spare_location $inst]
    }
  }
  return $found
}

# Greedy cover: each round takes the candidate that brings the most
# registers not yet covered within reach, the first such in the candidates'
# order on a tie. A place whose registers all lie within reach of the
# others is then dropped, the latest first.
proc spare_cluster_places {candidates registers reach} {
  set covers {}
  foreach point $candidates {
    lassign $point x y
    set list {}
    set index 0
    foreach register $registers {
      lassign $register rx ry
      if {abs($rx - $x) + abs($ry - $y) <= $reach} {
        lappend list $index
      }
      incr index
    }
    lappend covers $list
  }
  set open {}
  for {set index 0} {$index < [llength $registers]} {incr index} {
    dict set open $index 1
  }
  set chosen {}
  while {[dict size $open] > 0} {
    set best -1
    set gain 0
    set index 0
    foreach list $covers {
      set sum 0
      foreach register $list {
        if {[dict exists $open $register]} {
          incr sum
        }
      }
      if {$sum > $gain} {
        set gain $sum
        set best $index
      }
      incr index
    }
    if {$best < 0} {
      error "spares: [dict size $open] registers lie out of reach of every candidate point, such as [lindex $registers [lindex [dict keys $open] 0]]"
    }
    lappend chosen $best
    foreach register [lindex $covers $best] {
      dict unset open $register
    }
  }

  for {set k [expr {[llength $chosen] - 1}]} {$k >= 0} {incr k -1} {
    set others [lreplace $chosen $k $k]
    set held {}
    foreach other $others {
      foreach register [lindex $covers $other] {
        dict set held $register 1
      }
    }
    set needed 0
    foreach register [lindex $covers [lindex $chosen $k]] {
      if {![dict exists $held $register]} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      set chosen $others
    }
  }
  return [lmap index $chosen { lindex $candidates $index }]
}

# =============================================================================
# Clock and chain of a spare flip-flop
# =============================================================================
# Gated clock nets that a spare flip-flop may join: the output of every
# clock gate that drives flip-flops directly, most of them of one of the
# units, and that has, at or above it, a gate whose name matches one of the
# patterns. Each comes with the centre of its flip-flops.
proc spare_clock_nets {patterns units} {
  set nets {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend flops [$iterm getInst]
      }
    }
    if {[llength $flops] == 0 || ![spare_behind $gate $patterns]} {
      continue
    }
    set counts {}
    foreach flop $flops {
      dict incr counts [lindex [split [$flop getName] .] 0]
    }
    set unit [lindex [lsort -integer -stride 2 -index 1 -decreasing $counts] 0]
    if {$unit ni $units} {
      continue
    }
    set xs [lmap flop $flops { lindex [spare_location $flop] 0 }]
    set ys [lmap flop $flops { lindex [spare_location $flop] 1 }]
    lappend nets [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  return $nets
}

# Whether a clock gate or one above it on its clock path matches a pattern.
proc spare_behind {gate patterns} {
  for {set depth 0} {$depth < 24} {incr depth} {
    foreach pattern $patterns {
      if {[string match $pattern [$gate getName]]} {
        return 1
      }
    }
    set net [[$gate findITerm CLK] getNet]
    while 1 {
      set driver [driver_of $net]
      if {$driver eq ""} {
        return 0
      }
      set gate [$driver getInst]
      set master [[$gate getMaster] getName]
      if {[string match ICG* $master]} {
        break
      }
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return 0
      }
      set net [[lindex [input_iterms $gate] 0] getNet]
    }
  }
  return 0
}

# The flip-flop ahead of which a spare joins the chain: the nearest scan
# flip-flop of the chains' clock root that is no spare, no synchronizer's
# second stage, and not fed on its chain by a synchronizer's first stage.
proc spare_chain_successor {x y root} {
  set best ""
  set distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name] ||
        [string match *stage2* $name]} {
      continue
    }
    lassign [spare_location $inst] ix iy
    set d [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$d >= $distance || [clock_root $inst] ne $root} {
      continue
    }
    set feeder [chain_feeder $inst]
    if {$feeder ne "" && [string match *stage1* [$feeder getName]]} {
      continue
    }
    set best $inst
    set distance $d
  }
  if {$best eq ""} {
    error "spares: no scan flip-flop on $root to join"
  }
  return $best
}

# The flip-flop whose output feeds a scan input, through buffers, or "".
proc chain_feeder {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[is_register $cell]} {
      return $cell
    }
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return ""
    }
    set net [[lindex [input_iterms $cell] 0] getNet]
  }
  return ""
}

# =============================================================================
# Insertion
# =============================================================================
# mix: kind master count tie, where tie is lo or hi for a gate's inputs, and
# a level or a list of levels taken in turn for flip-flops' data inputs.
# clock_patterns name the gates that a spare flip-flop must stand behind;
# root names the chains' clock.
proc insert_spares {mix reach step margin keepouts extra clock_patterns clock_units clock_reach root} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set places [spare_cluster_places [spare_candidates $step $margin $keepouts] [spare_registers $extra] $reach]
  set clocks [spare_clock_nets $clock_patterns $clock_units]
  if {[llength $clocks] == 0} {
    error "spares: no gated clock net of $clock_units behind $clock_patterns"
  }

  # Every cell already placed is locked while the spares are legalized, so
  # that only spares move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
  set spares  {}
  set flops   {}
  set cluster 0
  foreach place $places {
    lassign $place x y
    set prefix [format "spare_c%02d" $cluster]
    set clock_net ""
    set distance $clock_reach
    foreach clock $clocks {
      lassign $clock net gx gy
      set d [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$d <= $distance} {
        set clock_net $net
        set distance $d
      }
    }
    set placed_here 2
    set ties {}
    foreach level {hi lo} {
      set master [$db findMaster [expr {$level eq "hi" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $block $master ${prefix}_tie$level]
      set net [odb::dbNet_create $block ${prefix}_$level]
      [lindex [spare_outputs $tie] 0] connect $net
      dict set ties $level $net
      lappend spares $tie
    }
    foreach {kind name count tie} $mix {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "spares: no master $name"
      }
      if {[string match SDFH* $name] && $clock_net eq ""} {
        continue
      }
      for {set k 1} {$k <= $count} {incr k} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
        incr placed_here
        if {[string match SDFH* $name]} {
          [$inst findITerm D] connect [dict get $ties [lindex $tie [expr {($k - 1) % [llength $tie]}]]]
          lappend flops [list $inst $x $y $clock_net]
        } else {
          foreach iterm [input_iterms $inst] {
            $iterm connect [dict get $ties $tie]
          }
        }
        lappend spares $inst
      }
    }
    foreach inst [lrange $spares end-[expr {$placed_here - 1}] end] {
      $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $inst setPlacementStatus PLACED
    }
    incr cluster
  }

  # flip-flops: clock, scan enable and chain
  foreach entry $flops {
    lassign $entry inst x y clock_net
    [$inst findITerm CLK] connect $clock_net
    set next [spare_chain_successor $x $y $root]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    set feed [[$next findITerm SI] getNet]
    set qn   [odb::dbNet_create $block "[$inst getName]_qn"]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $feed
    [$inst findITerm QN] connect $qn
    [$next findITerm SI] connect $qn
  }

  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $spares {
    $inst setPlacementStatus FIRM
  }

  # Gates and ties are kept from repair; the flip-flops stay free, since
  # the tree builder stops on a kept sink.
  foreach inst $spares {
    if {![is_register $inst]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach cluster_index [lsort -unique [lmap inst $spares { lindex [split [$inst getName] _] 1 }]] {
    foreach level {hi lo} {
      set_dont_touch [get_nets spare_${cluster_index}_$level]
    }
  }
  puts "spares: [llength $places] clusters, [llength $spares] cells, [llength $flops] flip-flops"
  return $places
}

proc spare_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# The flow's supply check and a clock at every spare flip-flop once the
# spares are in, and the endpoint check where the level times one mode: in a
# session of several modes, check_setup reports every endpoint of the
# others. The stage stops on a fault.
proc check_spares_in_flow {endpoints} {
  set faults [check_supplies]
  if {$endpoints} {
    lappend faults {*}[check_endpoints]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [is_register $inst]} {
      set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
      if {[llength $clocks] == 0} {
        lappend faults "timing: [$inst getName]/CLK has no clock"
      }
    }
  }
  foreach fault $faults {
    puts "check: $fault"
  }
  if {[llength $faults] > 0} {
    error "spares: [llength $faults] endpoint or supply faults after the spares went in"
  }
  puts "spares: supplies and spare clocks clean[expr {$endpoints ? ", no unconstrained endpoint" : ""}]"
}

# =============================================================================
# Spare clocks around the tree
# =============================================================================
# The spare flip-flops leave their gate's net while the tree is built, so
# that the tree builder forms its sink clusters as without spares: as sinks,
# the 26 spares of a lane brought 34 more clock buffers. Each then joins the
# leaf of its gate whose driver stands nearest.
proc detach_spare_clocks {} {
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![is_register $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set driver [driver_of [$clock getNet]]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "spares: [$inst getName] is not clocked by a clock gate"
    }
    dict set saved [$inst getName] [[$driver getInst] getName]
    $clock disconnect
  }
  puts "spares: [dict size $saved] spare flip-flops off their gates' nets while the tree is built"
  return $saved
}

proc attach_spare_clocks {saved} {
  set block [ord::get_db_block]
  dict for {name gate_name} $saved {
    set inst [$block findInst $name]
    lassign [spare_location $inst] x y
    set best ""
    set distance 1e9
    foreach net [spare_leaf_nets [[$block findInst $gate_name] findITerm GCLK]] {
      set driver [driver_of $net]
      lassign [spare_location [$driver getInst]] dx dy
      set d [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$d < $distance} {
        set best $net
        set distance $d
      }
    }
    if {$best eq ""} {
      error "spares: no leaf below $gate_name for $name"
    }
    [$inst findITerm CLK] connect $best
  }
  puts "spares: [dict size $saved] spare flip-flops on the leaves of their gates"
}

# Nets below a gate's output, through clock buffers, that clock registers.
proc spare_leaf_nets {output} {
  set leaves {}
  set nets [list [$output getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst] && ![string match spare_* [$inst getName]]} {
          incr registers
        } elseif {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
          foreach out [spare_outputs $inst] {
            if {[$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      if {$registers > 0} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

