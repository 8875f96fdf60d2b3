# =============================================================================
# clock_picture.tcl : top clock wires by part, for the picture
# =============================================================================

source flow/fdeq_slice/setup.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/fdeq_slice/trunk.tcl

read_db $build/final.odb
set block     [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set output    [open $::env(CLOCK_PICTURE_DATA) w]

# Drawn wire of a net as segments in microns.
proc segments {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lmap value [lrange [$decoder getPoint] 0 1] { ord::dbu_to_microns $value }]
      if {$last ne ""} {
        lappend found [concat $last $point]
      }
      set last $point
    }
  }
  return $found
}

# outline and macros
set die [$block getDieArea]
puts $output [format "die %.2f %.2f %.2f %.2f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $output [format "macro %.2f %.2f %.2f %.2f %s" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] [$inst getName]]
  }
}

# wires by part
set parts {}
foreach net [trunk_rule_nets $clock_net] {
  dict set parts [$net getName] trunk
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_group_gate $inst]} {
    set box [$inst getBBox]
    puts $output [format "gate %.2f %.2f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  if {[string match trunk_feed_* $name] || $name eq "clock_free" || [string match *_delay_* $name] || [string match *_CLK_lead_* $name]} {
    set net [output_net $inst]
    if {![dict exists $parts [$net getName]]} {
      dict set parts [$net getName] branch
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![dict exists $parts [$net getName]]} {
    continue
  }
  set part [expr {[dict exists $parts [$net getName]] ? [dict get $parts [$net getName]] : "leaf"}]
  foreach segment [segments $net] {
    puts $output [format "%s %.2f %.2f %.2f %.2f" $part {*}$segment]
  }
}
close $output
puts "clock_picture: wrote $::env(CLOCK_PICTURE_DATA)"
