# =============================================================================
# spare_check.tcl : spare cells of a level against their plan
# =============================================================================

# FDEQ_LEVEL names the level, FDEQ_BUILD its folder and FDEQ_STAGE the DEF
# (final). FDEQ_EDIT, if set, is a script run on the design before the
# checks, to show that they fail.
set level $::env(FDEQ_LEVEL)
set stage $::env(FDEQ_STAGE)
source flow/$level/setup.tcl
source flow/common/scan.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach {block_name folder} $block_views {
  read_lef $folder/$block_name.lef
}
read_def $build/$stage.def

if {[info exists ::env(FDEQ_EDIT)]} {
  source $::env(FDEQ_EDIT)
}

set block [ord::get_db_block]
set faults {}
proc fault {text} {
  lappend ::faults $text
}
proc um {value} {
  ord::dbu_to_microns $value
}

# =============================================================================
# Plan
# =============================================================================
# Each cluster's mix (kind, master, count, tie level or levels in turn), the
# reach from every register to a cluster in um, the gates that a spare
# flip-flop's clock must pass, the units whose leaf gates may clock one, and
# how near such a gate's registers must be for a cluster to hold flip-flops.
set plans {
  fdeq_lane {
    reach 20.0
    gates {u_root_gate.u_icg}
    units {u_accumulators u_estimate}
    clock_reach 20.0
    mix {
      inv1  INVx1_ASAP7_75t_R   2 hi
      inv4  INVx4_ASAP7_75t_R   1 hi
      buf2  BUFx2_ASAP7_75t_R   1 lo
      buf4  BUFx4f_ASAP7_75t_R  1 lo
      nand2 NAND2x1_ASAP7_75t_R 2 lo
      nor2  NOR2x1_ASAP7_75t_R  2 hi
      aoi22 AOI22x1_ASAP7_75t_R 1 hi
      oai22 OAI22x1_ASAP7_75t_R 1 hi
      xor2  XOR2x1_ASAP7_75t_R  2 hi
      dff   SDFHx1_ASAP7_75t_R  2 {lo hi}
    }
  }
  fdeq_slice {
    reach 20.0
    gates {*u_group_gate.u_icg *u_context_gate.u_icg}
    units {u_bist u_ctl_core u_seq u_trn_store}
    clock_reach 20.0
    mix {
      inv1  INVx1_ASAP7_75t_R   2 hi
      inv4  INVx4_ASAP7_75t_R   1 hi
      buf2  BUFx2_ASAP7_75t_R   1 lo
      buf4  BUFx4f_ASAP7_75t_R  1 lo
      nand2 NAND2x1_ASAP7_75t_R 2 lo
      nor2  NOR2x1_ASAP7_75t_R  2 hi
      aoi22 AOI22x1_ASAP7_75t_R 2 hi
      oai22 OAI22x1_ASAP7_75t_R 1 hi
      xor2  XOR2x1_ASAP7_75t_R  1 hi
      dff   SDFHx1_ASAP7_75t_R  2 {lo hi}
    }
  }
}
set plan  [dict get $plans $level]
set reach [dict get $plan reach]
set mix   [dict get $plan mix]

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# =============================================================================
# Clusters
# =============================================================================
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c[0-9]+)_(.+)$} [$inst getName] -> cluster part]} {
    dict lappend clusters $cluster [list $part $inst]
  }
}
if {[dict size $clusters] == 0} {
  fault "no spare cells (no instance named spare_c*)"
}

set kinds_total {}
set flopless {}
set area 0.0
set centers {}
set spare_flops {}
dict for {cluster members} $clusters {
  set found {}
  set ties {}
  set xs {}
  set ys {}
  foreach member $members {
    lassign $member part inst
    set master [[$inst getMaster] getName]
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
    if {$part in {tiehi tielo}} {
      set expected [expr {$part eq "tiehi" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      if {$master ne $expected} {
        fault "spare_${cluster}_$part is $master, not $expected"
      }
      set net [[lindex [signal_iterms $inst out] 0] getNet]
      dict set ties [expr {$part eq "tiehi" ? "hi" : "lo"}] $net
      continue
    }
    if {![regexp {^(.+)_([0-9]+)$} $part -> kind index]} {
      fault "spare_${cluster}_$part has no kind and number"
      continue
    }
    dict lappend found $kind [list $inst $master $index]
  }
  dict set centers $cluster [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  foreach tie_level {hi lo} {
    if {![dict exists $ties $tie_level] || [dict get $ties $tie_level] eq "NULL"} {
      fault "cluster $cluster has no tie$tie_level driving a net"
      dict set ties $tie_level ""
    }
  }

  # kinds and counts
  foreach {kind master count tie} $mix {
    set have [expr {[dict exists $found $kind] ? [llength [dict get $found $kind]] : 0}]
    dict incr kinds_total $kind $have
    if {[string match SDFH* $master] && $have == 0} {
      lappend flopless $cluster
    } elseif {$have != $count} {
      fault "cluster $cluster has $have $kind, the plan $count"
    }
    if {![dict exists $found $kind]} {
      continue
    }
    foreach entry [dict get $found $kind] {
      lassign $entry inst name index
      if {$name ne $master} {
        fault "[$inst getName] is $name, not $master"
      }
      if {[is_flop $inst]} {
        set flop_tie [lindex $tie [expr {($index - 1) % [llength $tie]}]]
        set tie_net [dict get $ties $flop_tie]
        set d_net   [[$inst findITerm D] getNet]
        if {$d_net eq "NULL" || $d_net ne $tie_net} {
          fault "[$inst getName] D is not on the cluster's tie$flop_tie"
        }
        lappend spare_flops $inst
        continue
      }
      set tie_net [dict get $ties $tie]
      foreach iterm [signal_iterms $inst in] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          fault "[$inst getName]/[[$iterm getMTerm] getName] is open"
        } elseif {$net ne $tie_net} {
          fault "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not the cluster's tie$tie"
        }
      }
      foreach iterm [signal_iterms $inst out] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          fault "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName], which has loads"
        }
      }
    }
  }
  set planned [lmap {kind master count tie} $mix { set kind }]
  dict for {kind entries} $found {
    if {$kind ni $planned} {
      fault "cluster $cluster has [llength $entries] $kind, which the plan lacks"
    }
  }

  # a tie drives spares of its own cluster alone
  foreach tie_level {hi lo} {
    set net [dict get $ties $tie_level]
    if {$net eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
        fault "tie$tie_level of cluster $cluster drives [[$iterm getInst] getName]"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      fault "tie$tie_level of cluster $cluster drives a port"
    }
  }
}

# =============================================================================
# Reach
# =============================================================================
set registers 0
set worst 0.0
set worst_name ""
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [string match spare_* [$inst getName]] || [dict size $centers] == 0} {
    continue
  }
  incr registers
  lassign [center $inst] x y
  set nearest 1e9
  dict for {cluster point} $centers {
    lassign $point cx cy
    set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
  if {$nearest > $reach} {
    fault [format "register %s is %.1f um from the nearest cluster, over %.1f" [$inst getName] $nearest $reach]
  }
}

# =============================================================================
# Spare flip-flops: clock, scan enable and chain
# =============================================================================
# Up the clock path through buffers and inverters, each clock gate in turn.
proc gates_above {net} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list $gates [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $gates ""]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$cell getName]
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[lindex [input_iterms $cell] 0] getNet]
    } else {
      return [list $gates ""]
    }
    if {$net eq "NULL"} {
      return [list $gates ""]
    }
  }
  return [list $gates ""]
}

# Scan inputs that a net reaches through buffers.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> index]} {
          lappend found [list $inst $index]
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set out [[lindex [signal_iterms $inst out] 0] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [$bterm getName]
        }
      }
    }
    set nets $next
  }
  return $found
}

set gate_patterns [dict get $plan gates]
set behind_gates {}
set units [dict get $plan units]

# Registers below a clock gate through the clock buffers, spares left out.
proc gate_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          if {![string match spare_* [$inst getName]]} {
            lappend found $inst
          }
        } elseif {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
          set out [[lindex [signal_iterms $inst out] 0] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc gate_unit {gate} {
  set counts {}
  foreach flop [gate_registers $gate] {
    dict incr counts [lindex [split [$flop getName] .] 0]
  }
  if {[dict size $counts] == 0} {
    return ""
  }
  lindex [lsort -integer -stride 2 -index 1 -decreasing $counts] 0
}

# leaf gates of the quiet units behind a closed gate, with their registers' centre
set quiet_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gate_flops [gate_registers $gate]
  if {[llength $gate_flops] == 0 || [gate_unit $gate] ni $units} {
    continue
  }
  lassign [gates_above [[$gate findITerm GCLK] getNet]] above
  set behind 0
  foreach name $above {
    foreach pattern $gate_patterns {
      if {[string match $pattern $name]} {
        set behind 1
      }
    }
  }
  if {!$behind} {
    continue
  }
  set xs [lmap flop $gate_flops { lindex [center $flop] 0 }]
  set ys [lmap flop $gate_flops { lindex [center $flop] 1 }]
  dict set quiet_gates [$gate getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
foreach inst $spare_flops {
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    fault "$name has no clock"
    continue
  }
  lassign [gates_above $clock_net] gates port
  if {$port eq ""} {
    fault "$name: its clock reaches no port"
  }
  set behind 0
  foreach gate $gates {
    foreach pattern $gate_patterns {
      if {[string match $pattern $gate] && !$behind} {
        set behind 1
        dict incr behind_gates $gate
      }
    }
  }
  if {[llength $gates] == 0} {
    fault "$name is on a free clock branch"
  } elseif {!$behind} {
    fault "$name is behind [join $gates {, }], none of them [join $gate_patterns { or }]"
  } elseif {[lindex $gates 0] ni [dict keys $quiet_gates]} {
    fault "$name is behind [lindex $gates 0], no leaf gate of [join $units {, }]"
  }
  set se_net [[$inst findITerm SE] getNet]
  if {$se_net eq "NULL"} {
    fault "$name has no scan enable"
  } else {
    set trace $se_net
    set inversions 0
    for {set depth 0} {$depth < 16 && [llength [$trace getBTerms]] == 0} {incr depth} {
      set driver [driver_of $trace]
      if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
        incr inversions
      }
      set trace [[lindex [input_iterms [$driver getInst]] 0] getNet]
    }
    if {[llength [$trace getBTerms]] == 0 || [[lindex [$trace getBTerms] 0] getName] ne "scan_en" || $inversions % 2} {
      fault "$name: its scan enable is not scan_en through buffers or inverter pairs"
    }
  }
}

# a cluster holds no flip-flops only where no quiet gate is near
set clock_reach [dict get $plan clock_reach]
foreach cluster $flopless {
  lassign [dict get $centers $cluster] x y
  dict for {gate point} $quiet_gates {
    lassign $point gx gy
    if {abs($gx - $x) + abs($gy - $y) <= $clock_reach} {
      fault [format "cluster %s has no flip-flops, but the registers of %s are %.1f um away" $cluster $gate [expr {abs($gx - $x) + abs($gy - $y)}]]
      break
    }
  }
}

# every chain from its scan input to its scan output
set on_chain {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set spares_on 0
  set end ""
  for {set step 0} {$step < 5000} {incr step} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $length flip-flops"
      break
    }
    set next [lindex $loads 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    # a lane's chain passes through the block to its scan output
    if {[llength $next] == 2} {
      lassign $next lane lane_index
      set net [[$lane findITerm "scan_out\[$lane_index\]"] getNet]
      if {$net eq "NULL"} {
        set end "[$lane getName] with an open scan_out\[$lane_index\]"
        break
      }
      continue
    }
    incr length
    dict set on_chain [$next getName] $index
    if {[string match spare_* [$next getName]]} {
      incr spares_on
    }
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "an open QN"
      break
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    fault "chain $index ends at $end"
  }
  lappend lengths [list $index $length $spares_on]
}
foreach inst $spare_flops {
  if {![dict exists $on_chain [$inst getName]]} {
    fault "[$inst getName] is on no chain"
  }
}

# =============================================================================
# Picture data
# =============================================================================
# SPARE_PICTURE_DATA names a file for scripts/spare_picture.py: the die,
# macros, registers, spare cells and cluster centres in um.
if {[info exists ::env(SPARE_PICTURE_DATA)]} {
  set data [open $::env(SPARE_PICTURE_DATA) w]
  set die [$block getDieArea]
  puts $data "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] 0"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set corners "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    if {[[$inst getMaster] isBlock]} {
      puts $data "macro $corners 0"
    } elseif {[string match spare_* [$inst getName]]} {
      puts $data "spare $corners 0"
    } elseif {[is_flop $inst]} {
      puts $data "register $corners 0"
    }
  }
  dict for {cluster point} $centers {
    puts $data "cluster [lindex $point 0] [lindex $point 1] 0 0 $reach"
  }
  close $data
}

# =============================================================================
# Verdict
# =============================================================================
set flop_count [llength $spare_flops]
set cells 0
dict for {cluster members} $clusters {
  incr cells [llength $members]
}
puts [format "spares %s: %d clusters, %d cells, %.2f um2, %d flip-flops" $level [dict size $clusters] $cells $area $flop_count]
puts "spares $level: kinds [join [lmap {kind count} $kinds_total { string cat $kind " " $count }] {, }]"
puts [format "spares %s: %d registers, farthest %.1f um from a cluster (%s), limit %.1f" $level $registers $worst $worst_name $reach]
puts "spares $level: chains (index length spares) [join [lsort -integer -index 0 $lengths] {, }]"
puts "spares $level: flip-flops behind [join [lmap {gate count} $behind_gates { string cat $gate " " $count }] {, }]"
puts "spares $level: [llength $flopless] clusters without flip-flops, no leaf gate of [join $units {, }] within [dict get $plan clock_reach] um"
dict for {cluster point} $centers {
  puts [format "spares %s: cluster %s at %.1f %.1f" $level $cluster {*}$point]
}
if {[llength $faults] > 0} {
  foreach text [lrange $faults 0 19] {
    puts "spare_check $level: FAIL, $text"
  }
  puts "spare_check $level: FAIL, [llength $faults] faults"
  exit 1
}
puts "spare_check $level: pass ([dict size $clusters] clusters, $flop_count flip-flops on chains behind closed gates, every register within $reach um)"
