# =============================================================================
# fdeq_lane_shift.sdc : lane constraints, scan shift mode
# =============================================================================

# =============================================================================
# Clock
# =============================================================================
set shift_period 10000

create_clock -name clk_core -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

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
set lane_inputs  [get_ports {
  rst_n in_* trn_* seq_* coef_* bist_wr bist_rd bist_addr* bist_pattern scan_in*
}]
set lane_outputs [get_ports {
  est_* out_* bist_fail* scan_out*
}]

if {![info exists ::env(FDEQ_VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
}
set_load 4 $lane_outputs

# derates, with the lane's four macros at 10%
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
source constraints/fdeq_margins.sdc

# =============================================================================
# Lane ports
# =============================================================================
# The lane keeps the functional split of 60% outside at the shift clock.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk_core]
set lane_budget [expr {0.6 * $shift_period}]

set_input_delay  {*}$outside -max $lane_budget $lane_inputs
set_input_delay  {*}$outside -min 0            $lane_inputs
set_output_delay {*}$outside -max $lane_budget $lane_outputs
set_output_delay {*}$outside -min 0            $lane_outputs
