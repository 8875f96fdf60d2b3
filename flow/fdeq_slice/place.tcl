# =============================================================================
# place.tcl : top scan, placement and placed timing
# =============================================================================

source flow/fdeq_slice/setup.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl
source flow/common/checks.tcl
source flow/common/modes.tcl
source flow/common/macros.tcl
source flow/common/clock.tcl

# Placement times the sign-off modes together. The lanes' views count their
# insertion delay, so that scan enable at the core clock, which the flow's
# own mode times, misses by a whole period at every lane.
read_db $build/floorplan.odb
read_modes
set_routing_layers -signal $routing_layers -clock $routing_layers

# =============================================================================
# Scan flip-flops
# =============================================================================
swap_scan_flops

# =============================================================================
# Port register fences
# =============================================================================
# Left free, global placement drew the frequency-domain port registers up to
# 90 um east of their pins, toward the lanes, and the port budget leaves only
# 329 ps inside the slice for that wire. Each run of west pins therefore
# fences its own registers into the rows of the strip beside it during global
# placement. The fences are removed before legalization, so that buffers that
# repairs add later may stand beside the registers.
set block       [ord::get_db_block]
set core_box    [$block getCoreArea]
set lane_south  [lindex [macro_box [lindex [macros_of fdeq_lane] 0]] 1]
set strip_east  [$core_box xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core_box xMin] && [ord::dbu_to_microns [$box yMin]] > $lane_south} {
    set strip_east [expr {max($strip_east, [$box xMax])}]
  }
}

set west_pins {}
foreach bterm [$block getBTerms] {
  if {[string match fd* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend west_pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $bterm]
  }
}
set west_pins [lsort -integer -index 0 $west_pins]

# Scan flip-flops give QN alone, so an output register reaches its pin
# through an inverter, which joins the register's fence.
proc port_registers {bterm} {
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[$iterm isOutputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      set driver [driver_of [[lindex [input_iterms $inst] 0] getNet]]
      if {$driver ne "" && [is_register [$driver getInst]]} {
        lappend found $inst [$driver getInst]
      }
    }
  }
  return $found
}

set fence_pins 24
set fences     {}
set fenced     {}
set pin_count  [llength $west_pins]
for {set first 0} {$first < $pin_count} {incr first $fence_pins} {
  set last [expr {min($first + $fence_pins, $pin_count) - 1}]
  set south [expr {$first == 0 ? [$core_box yMin] :
    ([lindex $west_pins $first 0] + [lindex $west_pins [expr {$first - 1}] 0]) / 2}]
  set north [expr {$last == $pin_count - 1 ? [$core_box yMax] :
    ([lindex $west_pins $last 0] + [lindex $west_pins [expr {$last + 1}] 0]) / 2}]

  set name   port_fence_$first
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core_box xMin] $south $strip_east $north
  set group  [odb::dbGroup_create $region $name]
  foreach pin [lrange $west_pins $first $last] {
    foreach inst [port_registers [lindex $pin 1]] {
      $group addInst $inst
      dict set fenced [$inst getName] 1
    }
  }
  lappend fences $region
}
puts "place: [llength $fences] port register fences west of [ord::dbu_to_microns $strip_east] um"

# =============================================================================
# Global placement and scan chains
# =============================================================================
# The top's own chains are 16 to 19: three on clk_core and one of its own
# for the control front end on clk_ctl.
global_placement -timing_driven -density $place_density
dict for {root chains} $scan_roots {
  stitch_scan_chains $root $chains
}
check_scan_domains [dict keys $scan_roots]
global_placement -incremental -timing_driven -density $place_density

foreach region $fences {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# =============================================================================
# Gates of the port registers
# =============================================================================
# A synthesized gate that clocks port registers alone stands beside them.
# Placed by its enable, such a gate stood in the band, up to 160 um from its
# registers in the strip, and that leaf wire, which hardly speeds up from SS
# to FF, made them the latest registers at FF by 6 ps.
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set grouped 0
  foreach pattern $group_gate_names {
    if {[string match $pattern [$gate getName]]} {
      set grouped 1
    }
  }
  set loads {}
  set outside 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
      if {![dict exists $fenced [[$iterm getInst] getName]]} {
        set outside 1
      }
    }
  }
  if {$grouped || $outside || [llength $loads] == 0} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap inst $loads { lindex [$inst getLocation] 0 }]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap inst $loads { lindex [$inst getLocation] 1 }]] / [llength $loads]}]
  $gate setLocation $x $y
  incr moved
}
puts "place: $moved gates beside their port registers"

estimate_parasitics -placement
write_stage global

# =============================================================================
# Repair and detailed placement
# =============================================================================
# scan_en and the other wide nets get buffer trees here.
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# =============================================================================
# Spare cells
# =============================================================================
# The spares are placed once every other cell has its place, on free sites
# only, and no other cell moves (flow/common/spares.tcl).
# The lanes and the channels between them take no spares.
set lanes [macros_of fdeq_lane]
set spare_keepouts [list [list [expr {[lindex [macro_box [lindex $lanes 0]] 0] - $spare_macro_margin}] \
  [expr {$lane_south - $spare_macro_margin}] [ord::dbu_to_microns [$core_box xMax]] [ord::dbu_to_microns [$core_box yMax]]]]
insert_spares $spare_mix $spare_plan_reach $spare_grid_step $spare_macro_margin $spare_keepouts {} \
  $spare_clock_gates $spare_clock_units $spare_clock_reach clk_core
check_placement
check_spares_in_flow 0

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
report_stage place
write_stage place
