# =============================================================================
# power_ratio.tcl : idle and one-in-four power against full load
# =============================================================================

# Arguments: the power results of the full-load, idle and one-in-four runs.
set check power_ratio
set limits {idle 15.0 quarter 40.0}

if {$argc != 3} {
  puts "$check: FAIL, three power results expected"
  exit 1
}

proc cells_mw {file} {
  if {![file exists $file]} {
    puts "$::check: FAIL, no power result $file"
    exit 1
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^cells_mw\s+([0-9.eE+-]+)$} $text -> value] || $value <= 0.0} {
    puts "$::check: FAIL, no standard-cell power in $file"
    exit 1
  }
  regexp -line {^parasitics\s+(.*)$} $text -> parasitics
  return [list $value $parasitics]
}

lassign [cells_mw [lindex $argv 0]] full parasitics
set failed 0
foreach {run limit} $limits file [lrange $argv 1 2] {
  lassign [cells_mw $file] value
  set ratio [expr {100.0 * $value / $full}]
  set text  [format "%s %.1f%% of full load (%.3f of %.3f mW, limit %.0f%%), %s" \
    $run $ratio $value $full $limit $parasitics]
  if {$ratio > $limit} {
    puts "$check: FAIL $text"
    set failed 1
  } else {
    puts "$check: PASS $text"
  }
}
exit $failed
