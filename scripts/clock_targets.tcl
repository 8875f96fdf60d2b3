# =============================================================================
# clock_targets.tcl : insertion and skew from the clock tree reports
# =============================================================================

# Arguments: the clock tree reports of the lane and the top. The top's mean
# insertion at SS and each level's spread at SS and at FF have limits, and
# the insertion at FF is printed for the datasheet.
set check          clock_targets
set insertion_ps   357.6
set spread_ps      25.0

if {$argc != 2} {
  puts "$check: FAIL, two clock tree reports expected"
  exit 1
}

proc spread_lines {file} {
  if {![file exists $file]} {
    puts "$::check: FAIL, no clock tree report $file"
    exit 1
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^clock_trees (\S+)$} $text -> level]} {
    puts "$::check: FAIL, $file is no clock tree report"
    exit 1
  }
  set found {}
  foreach corner {SS FF} {
    if {![regexp -line "^$corner\\s+(\\d+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\$" $text -> count mean low high spread]} {
      puts "$::check: FAIL, no $corner spread line in $file"
      exit 1
    }
    dict set found $corner [list $mean $spread]
  }
  list $level $found
}

set failed 0
foreach file $argv {
  lassign [spread_lines $file] level figures
  lassign [dict get $figures SS] mean spread
  lassign [dict get $figures FF] ff_mean ff_spread
  set line [format "%s mean insertion %.1f ps at SS and %.1f ps at FF, skew %.2f ps at SS and %.2f ps at FF (limit %.1f)" \
    $level $mean $ff_mean $spread $ff_spread $spread_ps]
  set ok [expr {$spread <= $spread_ps && $ff_spread <= $spread_ps}]
  if {$level eq "fdeq_slice"} {
    append line [format ", insertion limit %.1f ps" $insertion_ps]
    set ok [expr {$ok && $mean <= $insertion_ps}]
  }
  if {$ok} {
    puts "$check: PASS $line"
  } else {
    puts "$check: FAIL $line"
    set failed 1
  }
}
exit $failed
