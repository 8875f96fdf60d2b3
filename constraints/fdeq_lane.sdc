# =============================================================================
# fdeq_lane.sdc : lane constraints, functional and BIST modes
# =============================================================================

# Sign-off names the mode. The layout flow names none and times both modes at
# once, with scan_en and bist_mode left free, so that shift paths get hold
# repair at the core clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set lane_mode $::env(SIGNOFF_MODE)
} else {
  set lane_mode flow
}

# =============================================================================
# Clock
# =============================================================================
source constraints/fdeq_grade.sdc

create_clock -name clk_core -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# =============================================================================
# Mode
# =============================================================================
# test_mode is static in every mode and holds the root clock gate as the
# enable register leaves it.
set_case_analysis 0 [get_ports test_mode]

# scan_en and bist_mode select functional or BIST operation (specification
# section 7.3). The flow leaves both free.
switch -- $lane_mode {
  func {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
  }
  bist {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports bist_mode]
  }
}

# =============================================================================
# Port drivers and loads
# =============================================================================
set lane_inputs  [get_ports {
  rst_n in_* trn_* seq_* coef_* bist_mode bist_wr bist_rd bist_addr* bist_pattern scan_en scan_in*
}]
set lane_outputs [get_ports {
  est_* out_* bist_fail* scan_out*
}]

# The timing view of the lane is written without drivers, because the model
# would add the clock driver's delay to every arc.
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
# Every lane port is registered on both sides, and the top side takes 60% of
# the period, counted from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk_core]
set lane_budget [expr {0.6 * $core_period}]

# in_, trn_, seq_, coef_, bist_ and scan_ inputs, and the synchronized reset
set_input_delay  {*}$outside -max $lane_budget $lane_inputs
set_input_delay  {*}$outside -min 0            $lane_inputs

# est_, out_, bist_fail and scan_out
set_output_delay {*}$outside -max $lane_budget $lane_outputs
set_output_delay {*}$outside -min 0            $lane_outputs
