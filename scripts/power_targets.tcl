# =============================================================================
# power_targets.tcl : standard-cell power of each workload against its limit
# =============================================================================

# Arguments: the power results of the full-load, idle and one-in-four runs.
# The limits are release 2.1's, in mW.
set check  power_targets
set limits {workload 28.55 idle 2.25 quarter 8.84}

if {$argc != 3} {
  puts "$check: FAIL, three power results expected"
  exit 1
}

set failed 0
foreach {run limit} $limits file $argv {
  if {![file exists $file]} {
    puts "$check: FAIL, no power result $file"
    exit 1
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^cells_mw\s+([0-9.eE+-]+)$} $text -> value] || $value <= 0.0} {
    puts "$check: FAIL, no standard-cell power in $file"
    exit 1
  }
  regexp -line {^parasitics\s+(.*)$} $text -> parasitics
  set line [format "%s %.3f mW in standard cells (limit %.2f mW), %s" $run $value $limit $parasitics]
  if {$value > $limit} {
    puts "$check: FAIL $line"
    set failed 1
  } else {
    puts "$check: PASS $line"
  }
}
exit $failed
