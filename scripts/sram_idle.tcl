# =============================================================================
# sram_idle.tcl : SRAM enables on idle cycles, from testbench logs
# =============================================================================

# Arguments: logs of testbench runs, each with the bench's count of idle
# cycles and of SRAM enables on them.
set check sram_idle

if {$argc == 0} {
  puts "$check: FAIL, no logs given"
  exit 1
}

set cycles  0
set enables 0
foreach log $argv {
  if {![file exists $log]} {
    puts "$check: FAIL, no log $log"
    exit 1
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {idle cycles (\d+), SRAM enables on them (\d+)} $text -> run_cycles run_enables]} {
    puts "$check: FAIL, no count of idle enables in $log"
    exit 1
  }
  if {$run_enables > 0} {
    puts "$check: $run_enables enables on $run_cycles idle cycles in $log"
  }
  incr cycles  $run_cycles
  incr enables $run_enables
}

set text "$enables SRAM enables on $cycles idle cycles in [llength $argv] runs"
if {$cycles == 0 || $enables > 0} {
  puts "$check: FAIL $text"
  exit 1
}
puts "$check: PASS $text"
