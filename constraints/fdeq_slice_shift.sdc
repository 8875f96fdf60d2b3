# =============================================================================
# fdeq_slice_shift.sdc : top constraints, scan shift mode
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================
set shift_period 10000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_ctl  -period $shift_period [get_ports clk_ctl]
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_ctl}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_ctl}]

# =============================================================================
# Mode
# =============================================================================
# Shift opens every clock gate by test_mode and selects the scan inputs of
# every flip-flop (specification section 7.3).
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

# =============================================================================
# Port drivers and loads
# =============================================================================
# Chain 19 runs through the control front end on clk_ctl, chains 0 to 18
# on clk_core.
set core_scan {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_inputs     [get_ports [concat {fdi_*} [lsearch -all -inline $core_scan scan_in*]]]
set core_outputs    [get_ports [concat {fdo_* bist_done bist_fail} [lsearch -all -inline $core_scan scan_out*]]]
set control_inputs  [get_ports {ctl_req ctl_wr ctl_addr* ctl_wdata* scan_in[19]}]
set control_outputs [get_ports {ctl_ack ctl_rdata* scan_out[19]}]

if {![info exists ::env(FDEQ_VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ctl}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {
    fdi_* ctl_req ctl_wr ctl_addr* ctl_wdata* scan_in* rst_core_n rst_ctl_n
  }]
}
set_load 4 [all_outputs]

# derates, with the training store at 10%
set macro_masters {fakeregfile_64x64}
source constraints/fdeq_margins.sdc

# =============================================================================
# Ports
# =============================================================================
# A tester drives and samples every port at the shift clock, with half of
# the period outside.
source /opt/signoff/sdc.tcl
set core_outside    [at_mean_arrival clk_core]
set control_outside [at_mean_arrival clk_ctl]
set shift_budget    [expr {0.5 * $shift_period}]

# clk_core
set_input_delay  {*}$core_outside -max $shift_budget $core_inputs
set_input_delay  {*}$core_outside -min 0             $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0             $core_outputs

# clk_ctl
set_input_delay  {*}$control_outside -max $shift_budget $control_inputs
set_input_delay  {*}$control_outside -min 0             $control_inputs
set_output_delay {*}$control_outside -max $shift_budget $control_outputs
set_output_delay {*}$control_outside -min 0             $control_outputs

# resets, asynchronous as in the functional modes, each bounded by one
# shift period to its synchronizer and given no hold check
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_ctl  0 [get_ports rst_ctl_n]
set_max_delay $shift_budget -ignore_clock_latency -from [get_ports {rst_core_n rst_ctl_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ctl_n}]
