# =============================================================================
# flat_timing.tcl : setup and hold of top and lanes, flat
# =============================================================================

# OWN_MODE and OWN_CORNER name the mode and corner. OWN_SLICE_SPEF and
# OWN_LANE_SPEF name that corner's parasitics, and OWN_STAGE is final once
# the clock trees are built. A final stage without parasitics fails.
set check   flat_timing
set mode    $::env(OWN_MODE)
set corner  $::env(OWN_CORNER)
set stage   $::env(OWN_STAGE)
set label   "$mode $corner"

proc give_up {text} {
  puts "$::check $::label: FAIL, $text"
  exit 1
}

set spefs [list $::env(OWN_SLICE_SPEF) $::env(OWN_LANE_SPEF)]
if {$stage eq "final" && "" in $spefs} {
  give_up "the final stage needs both levels' parasitics"
}
foreach file [list $::env(OWN_LANE_NETLIST) $::env(OWN_SLICE_NETLIST) {*}$spefs] {
  if {$file ne "" && ![file exists $file]} {
    give_up "no $file"
  }
}

# =============================================================================
# Views and netlists
# =============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set macros   {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty $libs/$macro.lib
}

read_verilog $::env(OWN_LANE_NETLIST)
read_verilog $::env(OWN_SLICE_NETLIST)
link_design -hier fdeq_slice

# =============================================================================
# Parasitics and constraints
# =============================================================================
# Parasitics come first, so that the port budgets, which count from the mean
# clock arrival at the port registers once the trees are built, see them.
# The top's constraints name ports and leaf pins only, so they hold for the
# flat design.
set parasitics "no parasitics, ideal clocks"
if {$::env(OWN_SLICE_SPEF) ne ""} {
  read_spef $::env(OWN_SLICE_SPEF)
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(OWN_LANE_SPEF)
  }
  set parasitics "extracted parasitics"
}

set ::clock_tree_built [expr {$stage eq "final"}]
set ::env(SIGNOFF_MODE) $mode
read_sdc [expr {$mode eq "shift" ? "constraints/fdeq_slice_shift.sdc" : "constraints/fdeq_slice.sdc"}]
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  set parasitics "$parasitics, propagated clocks"
}

# The top's constraints derate only the top's own macros, so the margins are
# read again with the lanes' SRAMs named too.
set macro_masters $macros
source constraints/fdeq_margins.sdc

# =============================================================================
# Reports
# =============================================================================
set reports $::env(OWN_REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${mode}_${corner}_hold.txt

# The top's constraints cut the setup check of scan_in outside shift. Every
# path from it must end on a scan input whose flip-flop has its scan enable
# held at 0 in this mode, so that nothing it carries is loaded.
if {$mode ne "shift"} {
  set scan_ends 0
  foreach path [find_timing_paths -from [get_ports scan_in*] -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    set end  [get_full_name [$path pin]]
    set flop [file dirname $end]
    if {[file tail $end] ne "SI" || [sta::pin_sim_logic_value [get_pins $flop/SE]] ne "0"} {
      give_up "scan_in reaches $end in $mode, which is not a scan input held by scan_en at 0"
    }
    incr scan_ends
  }
  if {$scan_ends == 0} {
    give_up "no path from scan_in was found in $mode"
  }
  puts "$check $label: scan_in reaches $scan_ends scan inputs, each with its scan enable at 0"
}

set setup_ps [worst_slack -max]
set hold_ps  [worst_slack -min]
set tns_ps   [total_negative_slack -max]
set text [format "setup %+.1f ps (TNS %.1f ps), hold %+.1f ps, %s, %s" \
  $setup_ps $tns_ps $hold_ps $parasitics $::env(OWN_SLICE_NETLIST)]

if {$setup_ps < 0.0 || $hold_ps < 0.0} {
  puts "$check $label: FAIL $text"
  exit 1
}
puts "$check $label: PASS $text"
