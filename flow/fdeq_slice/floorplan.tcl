# =============================================================================
# floorplan.tcl : top die, lanes, training store, pins and power grid
# =============================================================================

source flow/fdeq_slice/setup.tcl
source flow/common/platform.tcl
source flow/common/pins.tcl
source flow/common/macros.tcl

read_verilog $build/synth.v
link_design $design
read_sdc $sdc_file

# =============================================================================
# Die and rows
# =============================================================================
initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core [ord::get_db_core]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

# =============================================================================
# Lanes
# =============================================================================
# The four lanes stand in a row along the north edge, lane 0 westmost, in R0
# with their pins facing the band below. The west strip holds the
# frequency-domain port registers beside their pins.
set edge_gap 0.27

# Lanes snap to a grid common to the M3 and M5 tracks, which carry their
# pins, so they step by a whole number of grid steps and the channels come
# out a little under their nominal width.
proc common_pitch {layers} {
  set pitch 1
  foreach layer $layers {
    set step [[[ord::get_db_tech] findLayer $layer] getPitch]
    set a $pitch
    set b $step
    while {$b > 0} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    set pitch [expr {$pitch * $step / $a}]
  }
  ord::dbu_to_microns $pitch
}

set lanes      [macros_of fdeq_lane]
set track      [common_pitch {M3 M5}]
set lane_step  [expr {floor(([macro_width [lindex $lanes 0]] + $lane_channel) / $track) * $track}]
set lane_west  [expr {floor($lane_strip / $track) * $track}]
set lane_south [expr {$core_north - $edge_gap - [macro_height [lindex $lanes 0]]}]

foreach lane $lanes {
  place_macro_at $lane $lane_west $lane_south
  set lane_west [expr {$lane_west + $lane_step}]
}

# =============================================================================
# Training store
# =============================================================================
# Each training macro stands under its lane at the south edge of the band,
# with its pins facing west toward the registers that feed the lane's trn_
# pins. Over a macro only M6 runs east and west, so each macro stands where
# the band's cross-section under its lane carries the fewest nets.
foreach store [macros_of fakeregfile_64x64] {
  regexp {g_macro\\?\[([0-9])} [$store getName] -> index
  set lane [[ord::get_db_block] findInst u_lane$index]
  place_macro_at $store [expr {[lindex [macro_box $lane] 0] + [lindex $trn_offsets $index]}] [expr {$core_south + $edge_gap}]
}

# =============================================================================
# Keep-outs
# =============================================================================
# Rows stop 6 um beside every macro and 2 um above and below it. The 4.3 um
# channels between lanes are narrower than the two halos, so they hold no
# rows and carry wires only, and the west strip keeps 8 um of rows for the
# port registers.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -distance       25 \
  -halo_width_x   6.0 \
  -halo_width_y   2.0

# =============================================================================
# Pins
# =============================================================================
# West edge: the transform partition's pin order, north to south, with each
# group's least significant bit northmost (interface section 6.1).
set west_order [port_list {fdo_valid fdo_type fdo_slot fdo_onu}]
for {set bin 0} {$bin < 4} {incr bin} {
  for {set bit [expr {40 * $bin}]} {$bit < 40 * ($bin + 1)} {incr bit} {
    lappend west_order "fdi_data\[$bit\]"
  }
  for {set bit [expr {48 * $bin}]} {$bit < 48 * ($bin + 1)} {incr bit} {
    lappend west_order "fdo_data\[$bit\]"
  }
}
lappend west_order clk_core
lappend west_order {*}[port_list {fdi_valid fdi_type fdi_slot fdi_onu}]

set edge_clear 2.0
place_pin_row west $west_order [expr {$die_height - $edge_clear}] $edge_clear {M4 M6}

# South edge: control, then test, west to east (interface section 6.2).
set south_order [port_list {
  clk_ctl rst_ctl_n rst_core_n ctl_req ctl_wr ctl_addr ctl_wdata ctl_ack ctl_rdata
  test_mode scan_en bist_mode bist_done bist_fail scan_in scan_out
}]
place_pin_row south $south_order $edge_clear [expr {$die_width - $edge_clear}] {M5}

# =============================================================================
# Power grid
# =============================================================================
source flow/fdeq_slice/pdn.tcl

write_db  $build/floorplan.odb
write_def $build/floorplan.def
