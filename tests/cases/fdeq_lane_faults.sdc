# =============================================================================
# fdeq_lane_faults.sdc : lane constraints with two faults
# =============================================================================

source constraints/fdeq_lane.sdc

# a port name that matches nothing
set_false_path -hold -from [get_ports in_vlid]

# an output left without a delay
unset_output_delay -clock clk_core [get_ports {est_valid}]
