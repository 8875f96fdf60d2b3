# =============================================================================
# layout.tcl : ECO 1 on release 1.0's final top database
# =============================================================================

source flow/fdeq_slice/setup.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/modes.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
source flow/common/scan.tcl

set start_db [file dirname $build]/fdeq_slice/final.odb
read_db $start_db
apply_tool_settings
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $routing_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Start
# =============================================================================
extract_routed $build/start.spef
report_stage start
set snapshot [placement_snapshot]

# Fillers are taken out for the edits and put back where the new cells left
# their sites free, under their own names.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# =============================================================================
# New logic
# =============================================================================
# The cones come from the synthesis of the patched RTL, and name the start
# database's registers, macro pins and ports where they end.
source $build/patch.tcl

proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new  { set net [$block findNet $name] }
    pin  { set net [[[$block findInst $name] findITerm $pin] getNet] }
    port { set net [[$block findBTerm $name] getNet] }
  }
  if {$net eq "NULL" || $net eq ""} {
    error "eco: no net for $reference"
  }
  return $net
}

foreach name $patch_nets {
  odb::dbNet_create $block $name
}
set added {}
foreach cell $patch_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach connection $connections {
    [$inst findITerm [lindex $connection 0]] connect [patch_net [lindex $connection 1]]
  }
  lappend added $inst
}

# =============================================================================
# New registers
# =============================================================================
# Synthesis gated some of the new registers, which the patch holds by a
# multiplexer instead, so that every new register can run on the free clock.
set new_registers {}
foreach entry $patch_registers {
  lassign $entry name master data output
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm D] connect [patch_net $data]
  [$inst findITerm QN] connect [patch_net $output]
  lappend added $inst
  lappend new_registers $inst
}

# =============================================================================
# Read data
# =============================================================================
# Address 0x003 read zero in release 1.0, so each read data bit that the new
# register fills becomes its old value OR the field while the command
# address is 0x003. The flip-flops hold the complement, so the select is
# built low-active from their QN outputs.
proc register_output {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  [$inst findITerm QN] getNet
}

proc add_cell {master name pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  dict for {pin net} $pins {
    if {$net eq "new"} {
      set net [odb::dbNet_create $block ${name}_[string tolower $pin]]
    }
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc address_bit {index} {
  register_output "u_ctl_core.cmd_addr\[$index\]\$_DFFE_PP_"
}

set upper_high [add_cell AND5x1_ASAP7_75t_R eco1_select_high \
  [dict create A [address_bit 11] B [address_bit 10] C [address_bit 9] D [address_bit 8] E [address_bit 7] Y new]]
set upper_low  [add_cell AND5x1_ASAP7_75t_R eco1_select_mid \
  [dict create A [address_bit 6] B [address_bit 5] C [address_bit 4] D [address_bit 3] E [address_bit 2] Y new]]
set lower      [add_cell NOR2x1_ASAP7_75t_R eco1_select_low \
  [dict create A [address_bit 1] B [address_bit 0] Y new]]
set select_n   [add_cell NAND3x1_ASAP7_75t_R eco1_select_n \
  [dict create A [[$upper_high findITerm Y] getNet] B [[$upper_low findITerm Y] getNet] C [[$lower findITerm Y] getNet] Y new]]
lappend added $upper_high $upper_low $lower $select_n

set read_fields {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend read_fields $bit "u_ctl_core.hdr_err_onu\[$bit\]\$_SDFFE_PP0P_"
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend read_fields [expr {$bit + 8}] "u_ctl_core.hdr_err_count\[$bit\]\$_SDFFE_PP0P_"
}
lappend read_fields 31 {u_ctl_core.status[0]$_SDFF_PP0_}

foreach {bit field} $read_fields {
  set flop [$block findInst "u_ctl_core.rdata\[$bit\]\$_DFFE_PP_"]
  set pin  [$flop findITerm D]
  set old  [$pin getNet]
  set term [add_cell NOR2x1_ASAP7_75t_R eco1_read_term_$bit \
    [dict create A [[$select_n findITerm Y] getNet] B [register_output $field] Y new]]
  $pin disconnect
  set merge [add_cell OR2x2_ASAP7_75t_R eco1_read_merge_$bit \
    [dict create A $old B [[$term findITerm Y] getNet] Y new]]
  $pin connect [[$merge findITerm Y] getNet]
  lappend added $term $merge
}
global_connect
puts "eco: [llength $added] cells added, [llength $new_registers] of them registers"

# =============================================================================
# Placement
# =============================================================================
# Each new cell starts at the centre of the placed cells it shares a net
# with, clock and scan enable aside. A few passes let chains of new cells
# follow their ends. Cells of the release are locked while they are
# legalized.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE" && [$cell getPlacementStatus] ne "UNPLACED"} {
        lappend points [$cell getLocation]
      }
    }
  }
  return $points
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set points [placed_neighbours $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
legalize_changes $snapshot

# =============================================================================
# Scan
# =============================================================================
# Each new register goes into a clk_core chain after the nearest flip-flop
# whose output feeds the next scan input directly. A flip-flop on the new
# register's own clock leaf is taken first, since the shift path between
# two leaves missed hold by 65 ps at the fast corner.
proc chain_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

proc nearest_flop {inst flops} {
  lassign [$inst getLocation] x y
  set nearest ""
  set best 1e18
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  return $nearest
}

# Each new register joins the free clk_core leaf of the release that has a
# sink nearest to it, and no leaf takes more than four new sinks.
# All 14 capture registers on the leaf of STATUS raised the top's clock
# skew at sign-off from 28.5 to 38.9 ps.
proc gated_leaf {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 1
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return 1
    }
    set net [[lindex [input_iterms $cell] 0] getNet]
  }
  return 1
}

set release_flops {}
set free_leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $snapshot [$inst getName]]} {
    continue
  }
  lappend release_flops $inst
  set leaf [[$inst findITerm CLK] getNet]
  if {[dict exists $free_leaves [$leaf getName]] || ([clock_root $inst] eq "clk_core" && ![gated_leaf $leaf])} {
    dict lappend free_leaves [$leaf getName] $inst
  }
}

set clock_loads {}
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set leaf ""
  set best 1e18
  dict for {name sinks} $free_leaves {
    if {[dict exists $clock_loads $name] && [dict get $clock_loads $name] >= 4} {
      continue
    }
    lassign [[nearest_flop $inst $sinks] getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best} {
      set best $distance
      set leaf $name
    }
  }
  [$inst findITerm CLK] connect [$block findNet $leaf]
  dict incr clock_loads $leaf
}
puts "eco: new registers on clock leaves $clock_loads"

# Scan enable comes from the nearest flip-flop of the release whose enable
# net has taken fewer than four new loads. All on one net, the enable's slew
# read 322 ps at sign-off, over the 320 ps limit.
set enable_loads {}
foreach inst $new_registers {
  set candidates {}
  foreach flop $release_flops {
    set net [[$flop findITerm SE] getNet]
    if {![dict exists $enable_loads [$net getName]] || [dict get $enable_loads [$net getName]] < 4} {
      lappend candidates $flop
    }
  }
  set net [[[nearest_flop $inst $candidates] findITerm SE] getNet]
  [$inst findITerm SE] connect $net
  dict incr enable_loads [$net getName]
}

set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_registers $inst] < 0 &&
      [clock_root $inst] eq "clk_core" && [chain_successor $inst] ne ""} {
    lappend chain_flops $inst
  }
}

foreach inst $new_registers {
  set leaf [[$inst findITerm CLK] getNet]
  set same_leaf {}
  foreach flop $chain_flops {
    if {[[$flop findITerm CLK] getNet] eq $leaf} {
      lappend same_leaf $flop
    }
  }
  if {[llength $same_leaf] > 0} {
    set nearest [nearest_flop $inst $same_leaf]
  } else {
    set nearest [nearest_flop $inst $chain_flops]
  }
  set next [chain_successor $nearest]
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect [[$nearest findITerm QN] getNet]
  lappend chain_flops $inst
  puts "eco: [$inst getName] follows [$nearest getName] in its chain"
}

# =============================================================================
# Route
# =============================================================================
# Slew and load limits are repaired on estimated wires. Timing is repaired
# only on the extracted route, since estimates of the clock leaves that the
# new registers join asked for 64 hold buffers.
lassign [timing_misses] setup_patch hold_patch limits_patch
puts "eco: after the patch setup $setup_patch ps, hold $hold_patch ps, $limits_patch limit misses, on estimated wires"

# Cells of the release may not be resized or removed by the repairs.
foreach inst [$block getInsts] {
  if {[dict exists $snapshot [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_design
legalize_changes $snapshot

unroute_nets [changed_nets $snapshot]
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
extract_routed $build/patch.spef
report_stage patch

# =============================================================================
# Repair
# =============================================================================
lassign [timing_misses] setup_routed hold_routed limits_routed
puts "eco: routed setup $setup_routed ps, hold $hold_routed ps, $limits_routed limit misses"
if {$setup_routed < $setup_margin || $hold_routed < $eco_hold_margin || $limits_routed > 0} {
  set routed [placement_snapshot]
  global_route -start_incremental
  repair_design
  if {$setup_routed < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold_routed < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  legalize_changes $snapshot
  unroute_nets [changed_nets $routed]
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_repair_drc.rpt -verbose 1
}

# =============================================================================
# Fill
# =============================================================================
# The old fillers return where no new cell stands, and new ones fill the
# rest of the gaps.
set taken {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $snapshot $name]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set returned 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    incr returned
  }
}
puts "eco: [expr {[llength $fillers] - $returned}] of [llength $fillers] fillers gave way"
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
check_placement

# =============================================================================
# Reports
# =============================================================================
write_stage final
extract_routed $build/final.spef
report_stage final
