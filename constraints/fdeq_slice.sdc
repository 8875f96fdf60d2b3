# =============================================================================
# fdeq_slice.sdc : top constraints, functional and BIST modes
# =============================================================================

# Sign-off names the mode. The layout flow names none and times both modes at
# once, with scan_en and bist_mode left free, so that shift paths get hold
# repair at the core clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} else {
  set top_mode flow
}

# =============================================================================
# Clocks
# =============================================================================
source constraints/fdeq_grade.sdc
set control_period 10000

create_clock -name clk_core -period $core_period    [get_ports clk_core]
create_clock -name clk_ctl  -period $control_period [get_ports clk_ctl]
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_ctl}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_ctl}]

# =============================================================================
# Mode
# =============================================================================
# test_mode is static in every mode and opens every clock gate only in shift.
set_case_analysis 0 [get_ports test_mode]

# scan_en and bist_mode select functional or BIST operation (specification
# section 7.3). The flow leaves both free.
switch -- $top_mode {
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
set fd_inputs       [get_ports {fdi_*}]
set fd_outputs      [get_ports {fdo_*}]
set control_inputs  [get_ports {ctl_req ctl_wr ctl_addr* ctl_wdata*}]
set control_outputs [get_ports {ctl_ack ctl_rdata*}]
set resets          [get_ports {rst_core_n rst_ctl_n}]

# Chain 19 runs through the control front end on clk_ctl, chains 0 to 18
# on clk_core.
set core_scan {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set test_inputs          [get_ports [lsearch -all -inline $core_scan scan_in*]]
set test_outputs         [get_ports [concat [lsearch -all -inline $core_scan scan_out*] {bist_done bist_fail}]]
set control_test_inputs  [get_ports {scan_in[19]}]
set control_test_outputs [get_ports {scan_out[19]}]

# Timing views are written without drivers, because the model would add the
# clock driver's delay to every arc.
if {![info exists ::env(FDEQ_VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ctl}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {
    fdi_* ctl_req ctl_wr ctl_addr* ctl_wdata* scan_in* scan_en bist_mode rst_core_n rst_ctl_n
  }]
}
set_load 4 [all_outputs]

# derates, with the training store at 10%
set macro_masters {fakeregfile_64x64}
source constraints/fdeq_margins.sdc

source /opt/signoff/sdc.tcl

# =============================================================================
# clk_core: frequency-domain ports
# =============================================================================
# The transform partition registers only inside its butterflies, so 65% of
# the period lies outside (specification section 9). The grade sets it.
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max $fd_budget $fd_inputs
set_input_delay  {*}$core_outside -min 0          $fd_inputs
set_output_delay {*}$core_outside -max $fd_budget $fd_outputs
set_output_delay {*}$core_outside -min 0          $fd_outputs

# =============================================================================
# clk_core: test ports
# =============================================================================
set test_budget [expr {0.5 * $core_period}]

set_input_delay  {*}$core_outside -max $test_budget $test_inputs
set_input_delay  {*}$core_outside -min 0            $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0            $test_outputs

if {$top_mode eq "flow"} {
  set_input_delay {*}$core_outside -max $test_budget [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0            [get_ports scan_en]
}

# The scan ports carry chain data only in shift, where their own
# constraints time them. scan_in selects nothing while scan_en is 0, but the
# lanes' timing views keep its arcs to their first scan flip-flops, 150 um
# north of the pins, and flat timing of both levels, where case analysis
# reaches the flip-flops, finds no path from it in func or bist. scan_out
# follows the last flip-flop of its chain and is not read outside shift
# (doc/interface.rst). Their setup checks are cut in func and bist, and
# their hold checks stay.
if {$top_mode ne "flow"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to   [get_ports scan_out*]
}

# =============================================================================
# clk_ctl: control port
# =============================================================================
set control_outside [at_mean_arrival clk_ctl]
set control_budget  4500

set_input_delay  {*}$control_outside -max $control_budget $control_inputs
set_input_delay  {*}$control_outside -min 0               $control_inputs
set_output_delay {*}$control_outside -max $control_budget $control_outputs
set_output_delay {*}$control_outside -min 0               $control_outputs

# =============================================================================
# clk_ctl: test ports of chain 19
# =============================================================================
set control_test_budget [expr {0.5 * $control_period}]

set_input_delay  {*}$control_outside -max $control_test_budget $control_test_inputs
set_input_delay  {*}$control_outside -min 0                    $control_test_inputs
set_output_delay {*}$control_outside -max $control_test_budget $control_test_outputs
set_output_delay {*}$control_outside -min 0                    $control_test_outputs

# =============================================================================
# Asynchronous inputs
# =============================================================================
# The resets enter through two-flop synchronizers. Each keeps one core period
# as its bound to the first stage, and no hold check, since its edges come
# at any time.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_ctl  0 [get_ports rst_ctl_n]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# bist_mode is asynchronous too, but held by case analysis in every sign-off
# mode. The flow bounds it as the resets.
if {$top_mode eq "flow"} {
  set_input_delay -clock clk_core 0 [get_ports bist_mode]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports bist_mode]
  set_false_path -hold -from [get_ports bist_mode]
}

# =============================================================================
# Crossings between clk_core and clk_ctl
# =============================================================================
# The clocks are asynchronous. Every crossing passes a synchronizer or is
# held data qualified by one, so each direction keeps one core period as its
# bound, measured without clock latency, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ctl]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ctl]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctl]
set_false_path -hold -from [get_clocks clk_ctl]  -to [get_clocks clk_core]
