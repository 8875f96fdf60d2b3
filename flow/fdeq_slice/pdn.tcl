# =============================================================================
# pdn.tcl : top power mesh, lane straps and bump feed points
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Mesh and band
# =============================================================================
# M8 and M9 carry the bumps' current over the whole die in straps of 2.0 and
# 3.0 um, the two nets 5 um apart, so that every 16 um bump pad covers a
# strap of its own net. M7 straps every 10 um reach down to the lanes' M6 pins and to the
# band's M6 and M5 straps, which feed the rails as in the lanes.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0  -offset 2.5
foreach {layer width} [list M8 $m8_strap_width M9 $m9_strap_width] {
  add_pdn_stripe -grid top -layer $layer -width $width -spacing [expr {5.0 - $width}] -pitch 10.0 -offset 2.5
}

# Vias from M6 to M7 stand 78 nm apart and from M8 to M9 114 nm, since the
# default arrays break the kit's V6 spacing and the GDS wire rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Lanes and training store
# =============================================================================
# The band's M5 and M6 straps stop 2 um short of every lane, so that the
# lane pins on the south edge can leave on their own layer and turn before
# they meet a strap. Straps up to the lane edge left 100 routing faults
# there, the pins above a strap having no way out.
define_pdn_grid -name lanes -macro -cells {fdeq_lane} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name stores -macro -cells {fakeregfile_64x64} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid stores -layers {M4 M5}

pdngen

# =============================================================================
# Bumps
# =============================================================================
# Bumps stand at a 50 um pitch over the whole die, centred, with VDD and VSS
# alternating in both directions. Each feeds the M9 straps of its net under
# its 16 um pad, along the 16 um that the pad covers, so every strap gets
# five points 3 um apart; the points go to sign-off as power sources. A
# single point at the pad's centre crowded the current into one spot of the
# thin M9 and read 1.9% of drop under the top's own cells.
set bump_pitch 50.0
set bump_pad   16.0
set pad_points {-6.0 -3.0 0.0 3.0 6.0}

set columns [expr {int(($die_width  - $bump_pad) / $bump_pitch) + 1}]
set rows    [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
lassign $bump_origin first_x first_y
if {$first_x < $bump_pad / 2.0 || $first_x + ($columns - 1) * $bump_pitch > $die_width - $bump_pad / 2.0 ||
    $first_y < $bump_pad / 2.0 || $first_y + ($rows - 1) * $bump_pitch > $die_height - $bump_pad / 2.0} {
  error "bump array from ($first_x, $first_y) leaves the die"
}

# centre lines of each net's M9 straps
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}

set sources {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    foreach strap [lsort -unique -real [dict get $straps $net_name]] {
      if {abs($strap - $x) <= ($bump_pad - $m9_strap_width) / 2.0} {
        foreach offset $pad_points {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
    }
  }
}

set channel [open $build/power_sources.toml w]
puts $channel "# bump feed points, $columns x $rows bumps at $bump_pitch um"
puts $channel {[power]}
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $channel
