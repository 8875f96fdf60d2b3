# =============================================================================
# endpoint_slack.tcl : flip-flop setup slack by unit, flat
# =============================================================================

set corner    SS
set mode      func
set threshold 95
if {[info exists ::env(ENDPOINT_SLACK_THRESHOLD)]} {
  set threshold $::env(ENDPOINT_SLACK_THRESHOLD)
}

proc give_up {text} {
  puts "endpoint_slack: FAIL, $text"
  exit 1
}

set lane_netlist  $::env(ENDPOINT_SLACK_LANE_NETLIST)
set slice_netlist $::env(ENDPOINT_SLACK_SLICE_NETLIST)
set lane_spef     $::env(ENDPOINT_SLACK_LANE_SPEF)
set slice_spef    $::env(ENDPOINT_SLACK_SLICE_SPEF)
foreach file [list $lane_netlist $slice_netlist $lane_spef $slice_spef] {
  if {![file exists $file]} {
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

read_verilog $lane_netlist
read_verilog $slice_netlist
link_design -hier fdeq_slice

# =============================================================================
# Parasitics and constraints
# =============================================================================
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
read_spef $slice_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/fdeq_slice.sdc
set_propagated_clock [all_clocks]

# The top's constraints derate only its own macros, so the lanes' SRAMs are
# named here as well.
set macro_masters $macros
source constraints/fdeq_margins.sdc

# =============================================================================
# Slack of every D pin
# =============================================================================
# A D pin that the mode holds at a constant (the first stage of the
# bist_mode synchronizer in func) carries no data and is left out of the
# table. Any other pin without a finite slack fails the run.
set flops [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ DFF*"]
if {[llength $flops] == 0} {
  give_up "no flip-flops in $slice_netlist"
}

set all    {}
set met    0
set held   {}
set unread {}
foreach flop $flops {
  set name  [get_full_name $flop]
  set pin   [get_pins $name/D]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend held $name/D
    } else {
      lappend unread "$name/D ($slack)"
    }
    continue
  }

  set level top
  if {[lindex [split $name /] 0] in $lanes} {
    set level lane
    set name [join [lrange [split $name /] 1 end] /]
  }
  set unit other
  regexp {^(u_[^./]+)\.} $name -> unit
  lappend slacks($level/$unit) $slack
  lappend slacks($level) $slack
  lappend all $slack
  if {$slack >= $threshold} {
    incr met
  }
}

# =============================================================================
# Table
# =============================================================================
proc unit_line {label values threshold} {
  set sorted [lsort -real $values]
  set count  [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    set median [lindex $sorted $middle]
  } else {
    set median [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
  }
  set met 0
  foreach slack $sorted {
    if {$slack >= $threshold} {
      incr met
    }
  }
  format "%-22s %9d %10.1f %10.1f %10.1f" $label $count [lindex $sorted 0] $median [expr {100.0 * $met / $count}]
}

set heading [format "%-22s %9s %10s %10s %10s" unit endpoints "worst ps" "median ps" ">= $threshold ps %"]
set lines [list $heading [string repeat - [string length $heading]]]
foreach level {top lane} {
  foreach key [lsort [array names slacks $level/*]] {
    lappend lines [unit_line $key $slacks($key) $threshold]
  }
  if {[info exists slacks($level)]} {
    lappend lines [unit_line "$level total" $slacks($level) $threshold] ""
  }
}
foreach pin $held {
  lappend lines "held constant in $mode, not counted: $pin"
}

set result $::env(ENDPOINT_SLACK_RESULT)
file mkdir [file dirname $result]
set channel [open $result w]
puts $channel "Setup slack of flip-flop D pins, $mode at $corner, grade $::env(FDEQ_GRADE), lanes pooled\n"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# =============================================================================
# Verdict
# =============================================================================
if {[llength $unread] > 0} {
  puts [join [lrange $unread 0 19] \n]
  give_up "[llength $unread] of [llength $flops] D pins have no setup slack"
}
if {[llength $all] == 0} {
  give_up "no D pin with a setup check in $mode"
}

puts [format "endpoint_slack: PASS %d endpoints, worst %+.1f ps, %.1f%% at %s ps or more, %d held constant, %s" \
  [llength $all] [tcl::mathfunc::min {*}$all] [expr {100.0 * $met / [llength $all]}] $threshold [llength $held] $result]
