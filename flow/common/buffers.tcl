# =============================================================================
# buffers.tcl : a buffer at every switching port
# =============================================================================

# Every input port drives buffers alone, and every output port is driven by
# a buffer, so that no port meets a register, a gate or a lane pin directly.
# Clocks and the static test_mode are left as they are. Repairs may remove
# a buffer that gains no time, so every stage that repairs calls this again
# before its cells are legalized.
proc buffer_ports {cell {static {test_mode}}} {
  set block [ord::get_db_block]
  set added 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in $static || [drives_clock_pins $net]} {
      continue
    }
    if {[$port getIoType] eq "INPUT"} {
      set bare 0
      foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set bare 1
        }
      }
    } else {
      set driver [driver_of $net]
      set bare [expr {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]}]
    }
    if {!$bare} {
      continue
    }
    set name [regsub -all {[][]} [$port getName] _]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name port_buffer_$name -net_name port_$name
    incr added
  }
  puts "buffers: $added ports buffered"
}

proc drives_clock_pins {net} {
  foreach iterm [$net getITerms] {
    if {[string match -nocase *clk [[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}
