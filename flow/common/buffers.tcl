# =============================================================================
# buffers.tcl : a buffer behind every switching input port
# =============================================================================

# An input port that reaches logic, other than registers and buffers, gets
# one buffer that takes all of its loads, so that no port meets logic
# directly. Clocks and the static test_mode are left as they are. Repairs
# may remove a buffer that gains no time, so every stage that repairs calls
# this again before its cells are legalized.
proc buffer_input_ports {cell {static {test_mode}}} {
  set block [ord::get_db_block]
  set added 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $static || [drives_clock_pins $net]} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    set name [regsub -all {[][]} [$port getName] _]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name input_buffer_$name -net_name input_$name
    incr added
  }
  puts "buffers: $added input ports buffered"
}

proc drives_clock_pins {net} {
  foreach iterm [$net getITerms] {
    if {[string match -nocase *clk [[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}
