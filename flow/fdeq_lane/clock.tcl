# =============================================================================
# clock.tcl : lane clock tree, hold and post-tree repair
# =============================================================================

source flow/fdeq_lane/setup.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/modes.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/common/buffers.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl

read_db $build/place.odb
apply_tool_settings
read_modes
set_routing_layers -signal $routing_layers -clock $clock_layers

# The platform's clock wire value is 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5

# =============================================================================
# Root gate at the clock pin
# =============================================================================
# The root gate, its enable register and the inverter between them stand in
# the first row beside the clock pin, so that the free clock runs no further
# than these cells.
set block       [ord::get_db_block]
set clock_port  [$block findBTerm clk]
set clock_x     [ord::dbu_to_microns [[$clock_port getBBox] xMin]]
set root_gate   [clock_root_gate [$clock_port getNet]]
set enable      [enable_cells $root_gate]
set first_row   [[$block getCoreArea] yMin]

set offset 0.0
foreach inst [list $root_gate {*}$enable] {
  $inst setLocation [ord::microns_to_dbu [expr {$clock_x + $offset}]] $first_row
  $inst setPlacementStatus PLACED
  set offset [expr {$offset - 1.5}]
}
detailed_placement
foreach inst [list $root_gate {*}$enable] {
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Port buffers
# =============================================================================
buffer_ports $port_buffer
detailed_placement

# =============================================================================
# Tree
# =============================================================================
set macro_clocks [unhook_macro_clocks [macro_clock_nets]]
set spare_clocks [detach_spare_clocks]

clock_tree_synthesis \
  -buf_list  $clock_buffers \
  -root_buf  $clock_root_buffer \
  -sink_clustering_buffer $clock_sink_buffer \
  -max_skew  $clock_max_skew \
  -apply_ndr root_only

# The SRAMs are fed from taps of the register tree 100 ps ahead of the mean
# register arrival, which their buffers and the wires to them take up, so
# that they are clocked with the registers around them.
hang_clock_pins $macro_clocks clk_core $macro_tap_ahead $macro_clock_buffer
attach_spare_clocks $spare_clocks
estimate_parasitics -placement
report_clock_arrivals clk_core $build/reports/clock_arrivals_tree.txt

# =============================================================================
# Post-tree repair
# =============================================================================
# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
buffer_ports $port_buffer
detailed_placement
check_placement

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
report_clock_arrivals clk_core $build/reports/clock_arrivals.txt
report_stage clock
write_stage clock
