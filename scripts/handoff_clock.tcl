# =============================================================================
# handoff_clock.tcl : top clock insertion to the port registers
# =============================================================================

set corner $::env(HANDOFF_CORNER)
set result $::env(HANDOFF_RESULT)

proc give_up {text} {
  puts "handoff_clock $::corner: FAIL, $text"
  exit 1
}

foreach file [list $::env(HANDOFF_SLICE_NETLIST) $::env(HANDOFF_SLICE_SPEF) $::env(HANDOFF_LANE_VIEWS)] {
  if {![file exists $file]} {
    give_up "no input $file"
  }
}

# =============================================================================
# Views, netlist and parasitics
# =============================================================================
# The top is timed as sign-off times it, with the lanes by their timing
# views of the same corner.
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $libs/fakeregfile_64x64.lib
read_liberty $::env(HANDOFF_LANE_VIEWS)

read_verilog $::env(HANDOFF_SLICE_NETLIST)
link_design fdeq_slice
read_spef $::env(HANDOFF_SLICE_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/fdeq_slice.sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Port registers
# =============================================================================
# Registers that take a port's data or drive a port, for each clock's own
# ports. Arrivals are midway between early and late, as sign-off counts
# them.
set ports {
  clk_core {fdi_* fdo_*}
  clk_ctl  {ctl_*}
}

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  expr {($early + $late) / 2.0}
}

proc stats {times} {
  set count [llength $times]
  set mean  [expr {[tcl::mathop::+ {*}$times] / $count}]
  list $count $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

set lines [list [format "%-8s %-6s %-10s %6s %8s %8s %8s %8s" clock corner registers count mean_ps min_ps max_ps spread_ps]]
dict for {clock patterns} $ports {
  set all {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    dict set all [get_full_name $pin] [arrival $pin]
  }
  if {[dict size $all] == 0} {
    give_up "no registers on $clock"
  }

  set found {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
      } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
      }
      foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
          set name [get_full_name $pin]
          if {[dict exists $all $name]} {
            dict set found $name [dict get $all $name]
          }
        }
      }
    }
  }
  if {[dict size $found] == 0} {
    give_up "no port registers on $clock"
  }

  foreach {label times} [list all [dict values $all] port [dict values $found]] {
    lassign [stats $times] count mean low high
    lappend lines [format "%-8s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $label $count $mean $low $high [expr {$high - $low}]]
  }
}

set channel [open $result w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "handoff_clock $corner: PASS"
