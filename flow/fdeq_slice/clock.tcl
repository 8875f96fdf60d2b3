# =============================================================================
# clock.tcl : top clock distribution, leaf trees and post-tree repair
# =============================================================================

source flow/fdeq_slice/setup.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/modes.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/common/buffers.tcl
source flow/common/reports.tcl
source flow/common/macros.tcl
source flow/fdeq_slice/trunk.tcl
source flow/common/spares.tcl

read_db $build/place.odb
apply_tool_settings
read_modes
set_routing_layers -signal $routing_layers -clock $clock_layers

# The platform's clock wire value is 51 ohm/um. The trunk and the upper
# levels of the tree run on M6 and M7, at 12 ohm/um.
set_wire_rc -clock -layer M6

# =============================================================================
# Port buffers
# =============================================================================
buffer_ports $port_buffer
detailed_placement

# =============================================================================
# Macro clock pins
# =============================================================================
# The training store's two gates drive nothing but its four register files,
# so the gates leave the tree with them and are hung ahead of the
# registers by their own delay and the buffer's.
set macro_clocks [unhook_macro_clocks [macro_clock_nets]]
set gate_clocks  [unhook_macro_gates $macro_clocks]
set spare_clocks [detach_spare_clocks]

# =============================================================================
# Sinks of the clock port
# =============================================================================
set block      [ord::get_db_block]
set clock_net  [[$block findBTerm clk_core] getNet]
set lane_pins  {}
set gates      {}
set free_pins  {}

foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend lane_pins $iterm
  } elseif {[is_group_gate $inst]} {
    lappend gates $inst
  } else {
    lappend free_pins $iterm
  }
}
set lane_pins [lsort -command compare_x $lane_pins]
puts "clock: [llength $lane_pins] lane pins, [llength $gates] group gates, [llength $free_pins] free sinks on clk_core"

# Each group gate stands at the centre of the registers behind it. Synthesis
# gives it the RVT ICGx2, which took 52 ps at SS and 25 at FF on the merge's
# branch, a ratio that no buffer of the lanes' trees has, so the branches
# drifted apart between the corners. A strong SLVT gate tracks the buffers.
foreach gate $gates {
  $gate swapMaster [[ord::get_db] findMaster $group_gate_cell]
  lassign [centre [registers_behind $gate]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# =============================================================================
# Trunk
# =============================================================================
# The trunk runs from the clock pin up the west strip and east along the
# band, 10 um below the lanes, with one node between lanes 0 and 1 and one
# between lanes 2 and 3, which drive the lane pins. The nearer lanes' pins
# get the delay that lets all four switch together. A second buffer beside
# the root feeds the free registers' branch and two feeders, which serve the
# group gates west and east of the band's centre.
set lane_south [lindex [macro_box [lindex [macros_of fdeq_lane] 0]] 1]
set trunk_y    [expr {$lane_south - $trunk_offset}]
set lane_xs    [lmap pin $lane_pins { ord::dbu_to_microns [lindex [iterm_center $pin] 0] }]
lassign $lane_xs lane_x0 lane_x1 lane_x2 lane_x3
set centre_x   [expr {($lane_x0 + $lane_x1 + $lane_x2 + $lane_x3) / 4.0}]

set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x   [ord::dbu_to_microns [$pin_box xMax]]
set pin_y   [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

set trunk_root   [add_clock_buffer trunk_root   $trunk_buffer [expr {$pin_x + 2.0}] $pin_y $clock_net]
set trunk_branch [add_clock_buffer trunk_branch $branch_buffer [expr {$pin_x + 6.0}] $pin_y $trunk_root]
set trunk_west   [add_clock_buffer trunk_west   $trunk_buffer [expr {($lane_x0 + $lane_x1) / 2.0}] $trunk_y $trunk_root]
set trunk_east   [add_clock_buffer trunk_east   $branch_buffer [expr {($lane_x2 + $lane_x3) / 2.0}] $trunk_y $trunk_west]

foreach pin $lane_pins feed [list $trunk_west $trunk_west $trunk_east $trunk_east] {
  $pin disconnect
  $pin connect $feed
}

# The two nearer lanes start with one delay buffer each, so that the west
# node's load stays as it will be while their chains are sized.
add_pin_buffers [lindex $lane_pins 0] 1
add_pin_buffers [lindex $lane_pins 1] 1


# Each feeder stands at the centre of its gates, and each gate hangs on the
# feeder on its side of the centre node.
set sides {west {} east {}}
foreach gate $gates {
  dict lappend sides [expr {[ord::dbu_to_microns [[$gate getBBox] xMin]] < $centre_x ? "west" : "east"}] $gate
}
dict for {macro_net pins} $macro_clocks {
  set gate [[driver_of [$block findNet $macro_net]] getInst]
  set macro_pins [lmap pair $pins { [$block findInst [lindex $pair 0]] findITerm [lindex $pair 1] }]
  lassign [centre $macro_pins] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict lappend sides [expr {[ord::dbu_to_microns $x] < $centre_x ? "west" : "east"}] $gate
}
dict for {side members} $sides {
  if {[llength $members] == 0} {
    continue
  }
  lassign [centre [lmap gate $members { $gate findITerm CLK }]] x y
  set feeder [add_clock_buffer trunk_feed_$side $branch_buffer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $trunk_branch]
  foreach gate $members {
    set clock [$gate findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
    $clock connect $feeder
  }
}

# The training store's register files go back behind their gates, whose
# nets the tree builder makes.
dict for {net_name pins} $macro_clocks {
  foreach pair $pins {
    [[$block findInst [lindex $pair 0]] findITerm [lindex $pair 1]] connect [$block findNet $net_name]
  }
}
set macro_gates [lmap net_name [dict keys $macro_clocks] { [driver_of [$block findNet $net_name]] getInst }]

# The free registers (port registers and synchronizers) get one branch,
# whose buffer stands beside the west feeder. Beside the root, the branch
# carried 48 ps of wire against 70 to 110 ps on the gated branches and
# made up the rest with a chain of eight buffers, so it came early at FF
# once aligned at SS. Its wire now runs from the feeder to its registers.
set free_source [$block findInst trunk_feed_west]
if {$free_source eq "NULL"} {
  lassign [centre $free_pins] free_x free_y
} else {
  lassign [$free_source getLocation] free_x free_y
  set free_x [expr {$free_x - [ord::microns_to_dbu 4.0]}]
}
set free_net [add_clock_buffer clock_free $branch_buffer [ord::dbu_to_microns $free_x] [ord::dbu_to_microns $free_y] $trunk_branch]
foreach pin $free_pins {
  $pin disconnect
  $pin connect $free_net
}

detailed_placement

# =============================================================================
# Leaf trees
# =============================================================================
# The tree builder makes the leaves under the group gates, the gates below
# them and the free branch, and the control clock's tree, while the trunk
# stays as it is laid down. It builds the deepest gates' nets first, so
# that each level above is balanced against the insertion below it.
keep_trunk $clock_net

set levels {}
foreach gate $gates {
  set depth 0
  foreach level [gated_levels $gate] {
    foreach net $level {
      dict lappend levels $depth [$net getName]
    }
    incr depth
  }
}
dict lappend levels 0 [$free_net getName] [[[$block findBTerm clk_ctl] getNet] getName] {*}[dict keys $macro_clocks]

foreach depth [lsort -integer -decreasing [dict keys $levels]] {
  puts "clock: trees at gate depth $depth, [llength [dict get $levels $depth]] nets"
  clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew \
    -apply_ndr root_only \
    -clk_nets  [dict get $levels $depth]
}
attach_spare_clocks $spare_clocks
write_db $build/clock_leaves.odb

# =============================================================================
# Branch alignment
# =============================================================================
# Each branch's registers must meet the lanes' registers, which the trunk
# clocks at the lane pin plus the lane's own insertion. A branch that comes
# early gets a delay chain behind its root cell, so that a gated branch's
# chain stops with its gate. The training store's macros lead the
# registers by the macro lead.

set free_root [[driver_of $free_net] getInst]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lane_insertion [lane_insertion_delay [dict get $block_views fdeq_lane]/fdeq_lane_[string tolower [lindex $corners 0]]_insertion.txt]
for {set round 0} {$round < 3} {incr round} {
  if {$round == 0} {
    set arrivals [lmap pin $lane_pins { block_arrival [list [pin_name $pin]] }]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock: lane pins at %s ps, meeting at %.1f ps" [join [lmap time $arrivals { format %.1f $time }] ", "] $latest]
  }
  foreach pin $lane_pins {
    align_pin $pin $latest
  }
  detailed_placement
  estimate_parasitics -placement
}
set target [expr {[block_arrival [lmap pin $lane_pins { pin_name $pin }]] + $lane_insertion}]
foreach gate $gates {
  delay_gate $gate [expr {$target - $gate_lead_target}]
}
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set target [expr {[block_arrival [lmap pin $lane_pins { pin_name $pin }]] + $lane_insertion}]
  puts [format "clock: round %d, lane pins at %.1f ps, register target %.1f ps" $round [expr {$target - $lane_insertion}] $target]
  foreach root [concat $gates [list $free_root]] {
    align_branch $root $target
  }
  foreach gate $macro_gates {
    align_branch $gate [expr {$target - $macro_clock_lead}] macros
  }
  detailed_placement
  estimate_parasitics -placement
}

# The chains were sized at SS. Each branch is then trimmed so that the
# larger of the two corners' spreads is least.
trim_branches [concat $gates [list $free_root]] $trim_mean_limit $trim_moves
detailed_placement
estimate_parasitics -placement

foreach clock {clk_core clk_ctl} {
  report_clock_arrivals $clock $build/reports/clock_arrivals_tree_$clock.txt
}
check_gate_leads $gates $gate_lead_limit

# =============================================================================
# Trunk rule
# =============================================================================
assign_trunk_rule $clock_net

# =============================================================================
# Post-tree repair
# =============================================================================
# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands. Hold waits for the routed tree and its
# trim in the ECO stage.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
buffer_ports $port_buffer
detailed_placement
check_placement

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
foreach clock {clk_core clk_ctl} {
  report_clock_arrivals $clock $build/reports/clock_arrivals_$clock.txt
}
report_trunk $clock_net $build/reports/clock_trunk.txt
report_stage clock
write_stage clock
