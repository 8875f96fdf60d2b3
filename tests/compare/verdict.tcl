#!/usr/bin/env tclsh
# =============================================================================
# verdict.tcl : verdict of one comparison run from its log
# =============================================================================

# tclsh verdict.tcl LOG REPORTS CASE SEED EXIT_STATUS POSITIONS_TABLE
# REPORTS holds the run's error reports as "report KIND TIME_PS SCOPE MESSAGE".

lassign $argv log_file reports_file case_name seed exit_status positions_file

set channel [open $log_file]
set lines [split [read $channel] "\n"]
close $channel

set channel [open $reports_file]
set report_lines [split [string trim [read $channel]] "\n"]
close $channel

# =============================================================================
# Log
# =============================================================================
# Reports are counted by the copy they came from. Any other report is a
# fault of the bench, but for the bench's own $fatal, which follows its FAIL
# verdict.
set bench_line ""
set bench_pass 0
set reports    {}
set positions  {}

for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]

  if {[regexp "^compare $case_name: (PASS|FAIL), (.*)" $line -> result detail]} {
    set bench_line $detail
    set bench_pass [expr {$result eq "PASS"}]
  } elseif {[regexp {^sweep position (\d+) \((\S+)\): reset in cycle (\d+), from (\d+) ps to (\d+) ps, rtl estimate (\S+) coefficient (\S+), release 2\.1 estimate (\S+) coefficient (\S+)$} \
               $line -> position trigger cycle from to rtl_estimate rtl_coefficient release_estimate release_coefficient]} {
    lappend positions [dict create position $position trigger $trigger cycle $cycle from $from to $to \
                         rtl_estimate $rtl_estimate rtl_coefficient $rtl_coefficient \
                         release_estimate $release_estimate release_coefficient $release_coefficient \
                         rtl_reports 0 release_reports 0]
  }
}

foreach line $report_lines {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^report (ERROR|FATAL) (-?\d+) (\S+) (.*)$} $line -> kind time scope message]} {
    puts "compare $case_name seed $seed: FAIL, unparsed report line: $line"
    exit 1
  }
  if {[string match "compare_tb.test_copy*" $scope]} {
    set copy rtl
  } elseif {[string match "compare_tb.release_copy*" $scope]} {
    set copy release
  } elseif {$kind eq "FATAL" && [string match "compare_tb*" $scope] && $bench_line ne ""} {
    continue
  } else {
    set copy bench
  }
  lappend reports [list $copy $time $kind $message]
}

set count [dict create rtl 0 release 0 bench 0]
foreach report $reports {
  dict incr count [lindex $report 0]
}

# =============================================================================
# Reset positions of the sweep
# =============================================================================
set release_fired_at_leak 0

if {$case_name eq "reset_sweep"} {
  set table {}
  foreach entry $positions {
    foreach report $reports {
      lassign $report copy time
      if {$copy ne "bench" && $time >= [dict get $entry from] && $time < [dict get $entry to]} {
        dict incr entry ${copy}_reports
      }
    }
    set leaked [expr {[dict get $entry release_estimate] ne "none" || [dict get $entry release_coefficient] ne "none"}]
    if {$leaked && [dict get $entry release_reports] > 0} {
      incr release_fired_at_leak
    }
    lappend table $entry
  }

  set row "%-9s %-8s %-8s %-9s %-12s %-11s %-9s %-12s %-11s"
  set output [open $positions_file w]
  puts $output [format $row position "" reset rtl "" "" "release 2.1" "" ""]
  puts $output [format $row "" trigger cycle estimate coefficient assertions estimate coefficient assertions]
  foreach entry $table {
    puts $output [format $row \
                    [dict get $entry position] [dict get $entry trigger] [dict get $entry cycle] \
                    [dict get $entry rtl_estimate] [dict get $entry rtl_coefficient] [dict get $entry rtl_reports] \
                    [dict get $entry release_estimate] [dict get $entry release_coefficient] \
                    [dict get $entry release_reports]]
  }
  close $output
}

# =============================================================================
# Verdict
# =============================================================================
set faults {}
if {$bench_line eq ""} {
  lappend faults "no verdict from the bench"
} elseif {!$bench_pass} {
  lappend faults "bench: $bench_line"
}
if {$exit_status != 0 && $bench_pass} {
  lappend faults "exit status $exit_status after a PASS verdict"
}
if {[dict get $count rtl] > 0} {
  lappend faults "[dict get $count rtl] assertion reports under the rtl copy"
}
if {[dict get $count bench] > 0} {
  lappend faults "[dict get $count bench] error reports outside both copies"
}
if {$case_name eq "reset_sweep"} {
  if {[llength $positions] == 0} {
    lappend faults "no reset position reported"
  } elseif {$release_fired_at_leak == 0} {
    lappend faults "no release 2.1 assertion report at a position that leaks"
  }
}

set assertions "assertion reports: rtl [dict get $count rtl], release 2.1 [dict get $count release]"
if {$case_name eq "reset_sweep"} {
  append assertions " at $release_fired_at_leak leaking positions of [llength $positions]"
}

if {[llength $faults] == 0} {
  puts "compare $case_name seed $seed: PASS, $bench_line, $assertions"
} else {
  puts "compare $case_name seed $seed: FAIL, [join $faults {; }]; $assertions"
}
