# =============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# =============================================================================

# FDEQ_LEVEL names the level, FDEQ_BUILD its folder and FDEQ_STAGE the placed
# stage (global or place). FDEQ_EDIT, if set, is a script that is run on the
# design before the checks, to show that they fail.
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
foreach {block folder} $block_views {
  read_lef $folder/$block.lef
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
# Targets
# =============================================================================
set targets {
  fdeq_lane  {utilization 54 tolerance 3 max_area 10150 top_layer M6 chains 4 halo_x 5.0 halo_y 2.0}
  fdeq_slice {die {310.0 194.0} channel 12.0 top_layer M7 chains 4 halo_x 6.0 halo_y 2.0}
}
set target [dict get $targets $level]

# =============================================================================
# Die and utilization
# =============================================================================
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

if {[dict exists $target utilization]} {
  set occupied 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set occupied [expr {$occupied + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $occupied / ([um [$core dx]] * [um [$core dy]])}]
  if {abs($utilization - [dict get $target utilization]) > [dict get $target tolerance]} {
    fault [format "utilization %.1f%%, target %d%%" $utilization [dict get $target utilization]]
  }
}

if {[dict exists $target max_area] && $die_width * $die_height > [dict get $target max_area] + 0.01} {
  fault [format "die %.2f x %.2f um, %.1f um2 over %d um2" $die_width $die_height [expr {$die_width * $die_height}] [dict get $target max_area]]
}

# The chip's slot fixes the top's die exactly.
if {[dict exists $target die]} {
  lassign [dict get $target die] slot_width slot_height
  if {abs($die_width - $slot_width) > 0.001 || abs($die_height - $slot_height) > 0.001} {
    fault [format "die %.3f x %.3f um, the slot is %.1f x %.1f um" $die_width $die_height $slot_width $slot_height]
  }
}

# =============================================================================
# Macros, keep-outs and channels
# =============================================================================
# Every macro is in R0, which puts the kit macros' pins on their west edge,
# and no cell stands within the row margins beside and above it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[$inst getOrient] ne "R0"} {
      fault "macro [$inst getName] in [$inst getOrient], not R0"
    }
  }
}

# Rows are checked at every stage, cells only once they are legalized.
set halo_x [dict get $target halo_x]
set halo_y [dict get $target halo_y]
proc in_keep_out {box keep} {
  expr {[um [$box xMax]] > [um [$keep xMin]] - $::halo_x + 0.001 && [um [$box xMin]] < [um [$keep xMax]] + $::halo_x - 0.001 &&
        [um [$box yMax]] > [um [$keep yMin]] - $::halo_y + 0.001 && [um [$box yMin]] < [um [$keep yMax]] + $::halo_y - 0.001}
}

set intruders {}
foreach row [$block getRows] {
  foreach macro $macros {
    if {[in_keep_out [$row getBBox] [$macro getBBox]]} {
      dict lappend intruders [$macro getName] [$row getName]
    }
  }
}
if {$stage eq "place"} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    foreach macro $macros {
      if {[in_keep_out [$inst getBBox] [$macro getBBox]]} {
        dict lappend intruders [$macro getName] [$inst getName]
      }
    }
  }
}
dict for {macro cells} $intruders {
  fault "[llength $cells] rows or cells inside the keep-out of $macro, such as [lindex $cells 0]"
}

if {[dict exists $target channel]} {
  set lanes [lsort -real -index 1 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "fdeq_lane"} continue
    list $inst [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
  }]]
  if {[llength $lanes] != 4} {
    fault "[llength $lanes] lanes, four expected"
  }
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    set gap [expr {[lindex $lanes $index 1] - [lindex $lanes [expr {$index - 1}] 2]}]
    if {$gap > [dict get $target channel] + 0.01} {
      fault [format "channel of %.2f um west of [[lindex $lanes $index 0] getName]" $gap]
    }
  }
  set order [lmap entry $lanes { [lindex $entry 0] getName }]
  if {$order ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    fault "lanes west to east are $order"
  }
}

# =============================================================================
# Pins
# =============================================================================
# Edge of each signal pin, and its place along that edge.
proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set width  $::die_width
  set height $::die_height
  set edge [lindex [lsort -real -index 1 [list [list west $x] [list east [expr {$width - $x}]] \
    [list south $y] [list north [expr {$height - $y}]]]] 0 0]
  return [list $edge $x $y]
}

proc check_row {names edge axis direction} {
  set last ""
  foreach name $names {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      fault "no pin $name"
      continue
    }
    lassign [pin_place $bterm] side x y
    if {$side ne $edge} {
      fault "pin $name on the $side edge, not $edge"
      continue
    }
    set along [expr {$axis eq "x" ? $x : $y}]
    if {$last ne "" && ($along - $last) * $direction <= 0} {
      fault "pin $name out of order"
    }
    set last $along
  }
}

proc bits {ports} {
  set names {}
  foreach port $ports {
    if {[[ord::get_db_block] findBTerm $port] ne "NULL"} {
      lappend names $port
      continue
    }
    for {set index 0} {[[ord::get_db_block] findBTerm "$port\[$index\]"] ne "NULL"} {incr index} {
      lappend names "$port\[$index\]"
    }
  }
  return $names
}

if {$level eq "fdeq_lane"} {
  # all signal pins south, in port group order west to east, clock in the middle
  check_row [bits {
    in_valid in_type in_onu in_slot in_data trn_data
    seq_gate_en seq_acc seq_first seq_equalize seq_req seq_req_onu seq_req_slot seq_req_nlog2 seq_req_k seq_req_untrained
    coef_we coef_addr coef_data clk rst_n est_valid est_data out_valid out_type out_onu out_slot out_data
    bist_mode bist_wr bist_rd bist_addr bist_pattern bist_fail scan_en test_mode scan_in scan_out
  }] south x 1
  lassign [pin_place [$block findBTerm clk]] side x
  if {abs($x - $die_width / 2.0) > 1.0} {
    fault [format "clock pin at %.2f um, not in the middle of the south edge" $x]
  }
} else {
  # west edge north to south (interface section 6.1), south edge west to east (6.2)
  set west [bits {fdo_valid fdo_type fdo_slot fdo_onu}]
  for {set bin 0} {$bin < 4} {incr bin} {
    for {set bit [expr {40 * $bin}]} {$bit < 40 * ($bin + 1)} {incr bit} {
      lappend west "fdi_data\[$bit\]"
    }
    for {set bit [expr {48 * $bin}]} {$bit < 48 * ($bin + 1)} {incr bit} {
      lappend west "fdo_data\[$bit\]"
    }
  }
  lappend west clk_core {*}[bits {fdi_valid fdi_type fdi_slot fdi_onu}]
  check_row $west west y -1
  check_row [bits {
    clk_ctl rst_ctl_n rst_core_n ctl_req ctl_wr ctl_addr ctl_wdata ctl_ack ctl_rdata
    test_mode scan_en bist_mode bist_done bist_fail scan_in scan_out
  }] south x 1
}

# =============================================================================
# Routing layers
# =============================================================================
# The flow's signal layers end at the level's top layer, no signal pin lies
# above it, and the lane's supply pins are on M6.
set top_layer [dict get $target top_layer]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
if {[lindex [split $routing_layers -] 1] ne $top_layer} {
  fault "flow routes signals on $routing_layers, up to $top_layer expected"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$level eq "fdeq_lane" && [$layer getName] ne "M6"} {
          fault "supply pin [$bterm getName] on [$layer getName], not M6"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fault "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}

# =============================================================================
# Scan chains
# =============================================================================
# Each chain runs from scan_in[k] through SI and QN pins to scan_out[k] on
# one clock root, all scan flip-flops lie on a chain, the chains of a root
# differ in length by at most one in ten, and a synchronizer's first stage
# is followed by its own second stage, so that no chain ends on it.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {[llength $chain] < 100000} {
    set next [scan_load $net]
    if {$next eq ""} {
      break
    }
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  list $chain $net
}

# Scan flip-flop whose SI a net reaches, through the buffer trees that
# repair put in.
proc scan_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend next_nets {*}[output_nets [$iterm getInst]]
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Whether a net reaches an output port through buffer trees.
proc reaches_port {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq [$port getNet]} {
        return 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend next_nets {*}[output_nets [$iterm getInst]]
        }
      }
    }
    set nets $next_nets
  }
  return 0
}

set on_chains 0
set lengths {}
foreach {root chains} [expr {$level eq "fdeq_lane" ? [list $scan_root $scan_chains] : $scan_roots}] {
  foreach index $chains {
    lassign [trace_chain $index] chain end_net
    set out [$block findBTerm "scan_out\[$index\]"]
    if {![reaches_port $end_net $out]} {
      fault "chain $index does not reach scan_out\[$index\]"
    }
    if {[llength $chain] == 0} {
      fault "chain $index is empty"
      continue
    }
    if {[string match *stage1* [[lindex $chain end] getName]]} {
      fault "chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
    }
    foreach inst [lrange $chain 0 end-1] follower [lrange $chain 1 end] {
      if {[string match *stage1* [$inst getName]] &&
          [string map {stage1 stage2} [$inst getName]] ne [$follower getName]} {
        fault "chain $index leaves [$inst getName] for another than its second stage"
      }
    }
    foreach inst $chain {
      if {[clock_root $inst] ne $root} {
        fault "chain $index holds [$inst getName] of clock [clock_root $inst], not $root"
        break
      }
    }
    incr on_chains [llength $chain]
    dict lappend lengths $root [llength $chain]
  }
}
dict for {root counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] > 1.1 * [tcl::mathfunc::min {*}$counts]} {
    fault "chains on $root are unbalanced: $counts"
  }
}
set chain_count [llength [join [dict values $lengths]]]
if {$chain_count != [dict get $target chains]} {
  fault "$chain_count chains, [dict get $target chains] expected"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $on_chains} {
  fault "[expr {$scan_flops - $on_chains}] scan flip-flops on no chain"
}

# =============================================================================
# Verdict
# =============================================================================
foreach text $faults {
  puts "FAIL $level: $text"
}
if {[llength $faults] > 0} {
  puts "check_floorplan $level: [llength $faults] faults"
  exit 1
}
puts "check_floorplan $level: pass ($chain_count chains, $scan_flops scan flip-flops)"
