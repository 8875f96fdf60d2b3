# =============================================================================
# clock.tcl : top clock trees, hold and post-tree repair
# =============================================================================

source flow/fdeq_slice/setup.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/modes.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/common/buffers.tcl
source flow/common/reports.tcl

read_db $build/place.odb
apply_tool_settings
read_modes
set_routing_layers -signal $routing_layers -clock $clock_layers

# The platform's clock wire value is 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5

# =============================================================================
# Port buffers
# =============================================================================
buffer_ports $port_buffer
detailed_placement

# =============================================================================
# Trees
# =============================================================================
# The training store's two gates drive nothing but its four register files,
# so the gates leave the tree with them and are hung ahead of the
# registers by their own delay and the buffer's.
set macro_clocks [unhook_macro_clocks [macro_clock_nets]]
set gate_clocks  [unhook_macro_gates $macro_clocks]

# The lanes' clock pins are sinks whose timing views carry the lanes' own
# insertion delay, so the tree reaches each of them that much earlier than
# the top's registers.
clock_tree_synthesis \
  -buf_list  $clock_buffers \
  -root_buf  $clock_root_buffer \
  -max_skew  $clock_max_skew \
  -apply_ndr root_only

hang_gated_macros $gate_clocks $macro_clocks clk_core $macro_clock_lead $macro_clock_buffer $store_gate_delay
estimate_parasitics -placement
foreach clock {clk_core clk_ctl} {
  report_clock_arrivals $clock $build/reports/clock_arrivals_tree_$clock.txt
}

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
foreach clock {clk_core clk_ctl} {
  report_clock_arrivals $clock $build/reports/clock_arrivals_$clock.txt
}
report_stage clock
write_stage clock
