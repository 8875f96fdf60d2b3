# =============================================================================
# reports.tcl : stage databases, timing reports and figures
# =============================================================================

# Database, DEF and netlist of a stage. Taps and fillers have no function
# and stay out of the netlist.
proc write_stage {stage} {
  global build
  write_db  $build/$stage.odb
  write_def $build/$stage.def
  set removed {TAPCELL_ASAP7_75t_R}
  foreach vt {R L SL} {
    lappend removed FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $removed $build/$stage.v
}

# Paths, limits and one line of figures a stage, in build/LEVEL/reports.
proc report_stage {stage} {
  global build
  set reports $build/reports
  file mkdir $reports

  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/${stage}_hold.txt
  report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 > $reports/${stage}_limits.txt
  report_cell_usage -verbose > $reports/${stage}_cells.txt
  check_setup -verbose -unconstrained_endpoints > $reports/${stage}_unconstrained.txt

  # cells and area without taps and macros; utilization with both, over the
  # core; fillers count nowhere
  set cells  0
  set slvt   0
  set area   0.0
  set placed 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set size   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set placed [expr {$placed + $size}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [ord::get_db_core]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set text [join [list \
    [format "wns_ps          %.1f" [expr {min(0.0, [worst_slack -max])}]] \
    [format "tns_ps          %.1f" [total_negative_slack -max]] \
    [format "setup_slack_ps  %.1f" [worst_slack -max]] \
    [format "hold_slack_ps   %.1f" [worst_slack -min]] \
    [format "cells           %d"   $cells] \
    [format "area_um2        %.1f" $area] \
    [format "slvt_pct        %.1f" [expr {100.0 * $slvt / $cells}]] \
    [format "utilization_pct %.1f" [expr {100.0 * $placed / $core_area}]]] \n]
  set channel [open $reports/${stage}_figures.txt w]
  puts $channel $text
  close $channel
  puts $text
}

# Parasitics of the routed wires, extracted and read back for the timer as
# a SPEF file, which serves every scene of the session.
proc extract_routed {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
