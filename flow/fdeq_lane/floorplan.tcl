# =============================================================================
# floorplan.tcl : lane die, rows, macros, pins and power grid
# =============================================================================

source flow/fdeq_lane/setup.tcl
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
set core_west  [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east  [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]

# =============================================================================
# Macros
# =============================================================================
# Two columns in the north-east corner, every macro in R0 with its pins on
# the west edge. The inner column holds the delay line and the two halves of
# the coefficient bank, which are read on every payload cycle. The outer
# column holds the running estimate, which is read only on a request. Its
# pins face a routing channel between the columns, and their wires leave it
# westward on M5 and M6, over the inner column.
set estimate     [macro_of fakeram_256x128]
set coef_low     [macro_of fakeram_256x64]
set coef_high    [macro_of fakeram7_256x32]
set delay_line   [macro_of fakeregfile_128x64]

# Macros snap to the M4 tracks, so they stand one row inside the core.
set pin_channel  6.0
set stack_gap    2.0
set edge_gap     0.27

set outer_west   [expr {$core_east - $edge_gap - [macro_width $estimate]}]
set inner_west   [expr {$outer_west - $pin_channel - [macro_width $delay_line]}]
set stack_top    [expr {$core_north - $edge_gap}]

place_macro_at $estimate   $outer_west [expr {$stack_top - [macro_height $estimate]}]
place_macro_at $delay_line $inner_west [expr {$stack_top - [macro_height $delay_line]}]
place_macro_at $coef_high  $inner_west [expr {$stack_top - [macro_height $delay_line] - $stack_gap - [macro_height $coef_high]}]

# The low coefficient half is twice as wide as the column, so it stands
# below the outer column's foot.
set estimate_foot [expr {$stack_top - [macro_height $estimate] - $stack_gap}]
place_macro_at $coef_low $inner_west [expr {$estimate_foot - [macro_height $coef_low]}]

# =============================================================================
# Keep-outs
# =============================================================================
# Rows stop 5 um west and east of every macro and 2 um north and south. The
# wider margin on the pin edges lets the read and write wires reach the pins
# past the rails, and it leaves the channel between the columns to wires.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -distance       25 \
  -halo_width_x   5.0 \
  -halo_width_y   2.0

# =============================================================================
# Pins
# =============================================================================
# Every signal pin is on the south edge, facing the top's band, in the order
# of the interface's port groups. The clock pin stands in the middle, the
# inputs of in_, trn_, seq_ and coef_ west of it and the outputs and test
# ports east of it.
set west_group [port_list {
  in_valid in_type in_onu in_slot in_data
  trn_data
  seq_gate_en seq_acc seq_first seq_equalize seq_req seq_req_onu seq_req_slot seq_req_nlog2 seq_req_k seq_req_untrained
  coef_we coef_addr coef_data
}]
set east_group [port_list {
  rst_n
  est_valid est_data
  out_valid out_type out_onu out_slot out_data
  bist_mode bist_wr bist_rd bist_addr bist_pattern bist_fail
  scan_en test_mode scan_in scan_out
}]

set middle     [expr {$die_width / 2.0}]
set edge_clear 2.0
set clock_gap  1.0

place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pin_row south $west_group $edge_clear [expr {$middle - $clock_gap}] {M5 M3}
place_pin_row south $east_group [expr {$middle + $clock_gap}] [expr {$die_width - $edge_clear}] {M5 M3}

# =============================================================================
# Power grid
# =============================================================================
source flow/fdeq_lane/pdn.tcl

write_db  $build/floorplan.odb
write_def $build/floorplan.def
