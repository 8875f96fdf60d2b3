# =============================================================================
# hold_classes.tcl : top hold buffers by path class, clock branch delays
# =============================================================================

set check  hold_classes
set level  fdeq_slice
set step   $::env(HOLD_CLASSES_STEP)
set folder $::env(HOLD_CLASSES_OUT)

proc give_up {text} {
  puts "$::check $::level$::session: FAIL, $text"
  exit 1
}

proc plain {name} {
  string map {\\ ""} $name
}

proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 0.0 0.0 0.0}
  }
  list $count [expr {double([tcl::mathop::+ {*}$values]) / $count}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Clock delay parts, in the order of the tables. The wire part includes
# the clock driver's delay into the port.
set parts {wire trunk chain gate leaf subgate}

if {$step eq "measure"} {
  set corner  $::env(HOLD_CLASSES_CORNER)
  set mode    $::env(HOLD_CLASSES_MODE)
  set session " $corner $mode"
} elseif {$step eq "report"} {
  set session ""
} else {
  set session ""
  give_up "no step '$step', measure or report expected"
}

# =============================================================================
# Measure: inputs
# =============================================================================
# One corner and one mode a session, so that no delay of one corner stands
# in for another's.
if {$step eq "measure"} {
  set database   $::env(HOLD_CLASSES_DB)
  set spef       $::env(HOLD_CLASSES_SPEF)/$corner.spef
  set lane_views $::env(HOLD_CLASSES_LANE_VIEWS)
  set lane_lib   $lane_views/fdeq_lane_[string tolower $corner].lib
  set insertion_file $lane_views/fdeq_lane_[string tolower $corner]_insertion.txt
  set sdc [expr {$mode eq "shift" ? "constraints/${level}_shift.sdc" : "constraints/$level.sdc"}]
  set result $folder/${corner}_$mode.tsv

  if {$corner ni {SS FF}} {
    give_up "no corner '$corner', SS or FF expected"
  }
  if {$mode ni {func bist shift}} {
    give_up "no mode '$mode', func, bist or shift expected"
  }
  if {![info exists ::env(FDEQ_GRADE)]} {
    give_up "FDEQ_GRADE is not set"
  }
  foreach file [list $database $spef $lane_lib $insertion_file $sdc] {
    if {![file exists $file]} {
      give_up "no input $file"
    }
  }

  # A SPEF of another level would leave most nets without parasitics and
  # give only warnings.
  set channel [open $spef]
  set design ""
  for {set count 0} {$count < 20 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
      break
    }
  }
  close $channel
  if {$design ne $level} {
    give_up "the parasitics $spef describe design '$design', not $level"
  }

  set channel [open $insertion_file]
  set line [gets $channel]
  close $channel
  if {[scan $line "%s %f" insertion_corner lane_insertion] != 2 || $insertion_corner ne $corner} {
    give_up "no $corner insertion in $insertion_file"
  }
}

# =============================================================================
# Measure: database, views and parasitics
# =============================================================================
if {$step eq "measure"} {
  read_db $database
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    give_up "the database $database holds [$block getName], not $level"
  }

  set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  define_corners $corner
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach lib [[ord::get_db] getLibs] {
    if {[string match fake* [$lib getName]]} {
      read_liberty -corner $corner $libs/[$lib getName].lib
    }
  }
  read_liberty -corner $corner $lane_lib
  read_spef -corner $corner $spef

  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "no count of partially annotated drivers"
  }
  if {$partial > 0} {
    give_up "$partial drivers have parasitics only in part"
  }

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Measure: clock arrivals along the trees
# =============================================================================
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    return [expr {$name eq "fdeq_lane" ? "lane" : "macro"}]
  }
  switch -regexp -- $name {
    {^(BUF|HB)}                    { return buffer }
    {^(INV|CKINV)}                 { return inverter }
    {^ICG}                         { return gate }
    {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} { return register }
  }
  return other
}

# Early and late clock arrival at a pin or port for the rising edge of the
# clock at its port. The tables use the time midway between them.
proc arrival_range {object clock} {
  with_output_to_variable text { report_arrival -scene $::corner -digits 3 $object }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $text -> early late]} {
    give_up "no $clock arrival at [get_full_name $object]"
  }
  list $early $late
}

proc arrival {object clock} {
  lassign [arrival_range $object $clock] early late
  expr {($early + $late) / 2.0}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# From the clock port down through buffers, inverters and gate clock pins.
# Each pin gets its arrival and branch, and each sink the delay parts from
# the port. A branch starts at the first gate or free branch root below the
# trunk and its chains, and each lane is a branch of its own.
proc walk_clock {clock branch} {
  set port  [[ord::get_db_block] findBTerm $clock]
  set first [dict create {*}[concat {*}[lmap part $::parts { list $part 0.0 }]]]

  set pins  {}
  set queue [list [list [$port getNet] 0.0 $first $branch]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net driver_time times branch
    set queue [lrange $queue 1 end]

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set name [plain [$inst getName]]
      set range [arrival_range [get_pins [$inst getName]/$pin] $clock]
      set time  [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
      set kind  [cell_kind $inst]
      set here [dict replace $times wire [expr {[dict get $times wire] + $time - $driver_time}]]

      set out [output_net $inst]
      if {!($kind in {buffer inverter} || ($kind eq "gate" && $pin eq "CLK")) || $out eq "NULL"} {
        set sink_branch [expr {$kind eq "lane" ? $name : $branch}]
        lappend pins [list $name/$pin $kind [expr {$sink_branch eq "" ? "trunk" : $sink_branch}] $time $range $here]
        continue
      }

      set below $branch
      if {[string match trunk_* $name]} {
        set part trunk
      } elseif {$name eq "clock_free"} {
        set part trunk
        if {$below eq ""} {
          set below $name
        }
      } elseif {[string match *_delay_* $name] || [string match *_lead_* $name]} {
        set part chain
      } elseif {$kind eq "gate" && $below eq ""} {
        set part  gate
        set below $name
      } elseif {$kind eq "gate"} {
        set part subgate
      } else {
        set part leaf
        if {$below eq ""} {
          set below trunk
        }
      }
      set out_pin ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set out_pin [[$other getMTerm] getName]
        }
      }
      set out_time [arrival [get_pins [$inst getName]/$out_pin] $clock]
      dict set here $part [expr {[dict get $here $part] + $out_time - $time}]
      lappend pins [list $name/$pin $kind [expr {$below eq "" ? "trunk" : $below}] $time $range {}]
      lappend queue [list $out $out_time $here $below]
    }
  }
  return $pins
}

# =============================================================================
# Measure: clock pins, port references and spread
# =============================================================================
if {$step eq "measure"} {
  set lines [list [join [list session $corner $mode] \t] [join [list insertion $lane_insertion] \t]]

  set clock_pins [concat [walk_clock clk_core ""] [walk_clock clk_ctl clk_ctl]]
  set registers {}
  set lanes 0
  foreach entry $clock_pins {
    lassign $entry name kind branch time range times
    set row [list pin $name $kind $branch [format %.3f $time] {*}$range]
    if {$times ne ""} {
      lappend row {*}[lmap part $parts { format %.3f [dict get $times $part] }]
    }
    lappend lines [join $row \t]
    if {$kind eq "register" && $branch ne "clk_ctl"} {
      lappend registers $time
    }
    if {$kind eq "lane"} {
      incr lanes
    }
  }
  if {[llength $registers] == 0} {
    give_up "no register on clk_core"
  }
  if {$lanes != 4} {
    give_up "$lanes lane clock pins on clk_core, 4 expected"
  }

  # Port delays count from the register nearest the mean arrival, as the
  # constraints set them.
  foreach clock {clk_core clk_ctl} {
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if {$at < 0} {
      give_up "no reference pin for $clock"
    }
    set reference [lindex $words [expr {$at + 1}]]
    set range [arrival_range $reference $clock]
    lappend lines [join [list reference $clock [plain [get_full_name $reference]] \
      [format %.3f [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]] {*}$range] \t]
  }

  # Spread as the clock tree report gives it: the top's register clock pins
  # of clk_core, latest less earliest.
  lassign [stats $registers] count mean low high
  set spread [expr {$high - $low}]
  lappend lines [join [list spread $count [format %.3f $mean] [format %.3f $low] [format %.3f $high]] \t]
}

# =============================================================================
# Measure: worst hold path through each hold buffer
# =============================================================================
proc instance_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  switch -glob -- $master {
    fdeq_lane { return lane }
    fake*     { return macro }
    ICG*      { return gate }
  }
  return register
}

# The clock pin that launched a path from a register, lane or macro. A
# macro has a clock pin for each port, so the one with an arc to the
# startpoint is taken.
proc launch_clock_pin {start} {
  set candidates [get_pins -of_objects [get_cells -of_objects $start] -filter is_register_clock]
  if {[llength $candidates] == 1} {
    return [lindex $candidates 0]
  }
  foreach candidate $candidates {
    if {[llength [get_timing_edges -quiet -from $candidate -to $start]] > 0} {
      return $candidate
    }
  }
  give_up "no clock pin launches [get_full_name $start]"
}

if {$step eq "measure"} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] == 0} {
    give_up "no hold buffer in $database"
  }

  set timed 0
  foreach inst $buffers {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set input  ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [[$iterm getMTerm] getName]
      }
    }
    set worst ""
    foreach end [find_timing_paths -through [get_pins $name/$input] -path_delay min] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      lappend lines [join [list hold $name $master none] \t]
      continue
    }
    incr timed

    set start      [get_property $worst startpoint]
    set end_pin    [get_property $worst endpoint]
    set start_kind [instance_kind $start]
    set end_kind   [instance_kind $end_pin]
    set launch  [expr {$start_kind eq "port" ? "port" : [plain [get_full_name [launch_clock_pin $start]]]}]
    set capture [expr {$end_kind eq "port" ? "port" : [plain [get_full_name [get_property $worst endpoint_clock_pin]]]}]

    set cells 0
    foreach point [get_property $worst points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [string match hold* [get_full_name [get_cells -of_objects $pin]]] &&
          [get_property $pin direction] eq "output"} {
        incr cells
      }
    }
    lappend lines [join [list hold $name $master $mode [format %.3f [get_property $worst slack]] \
      [plain [get_full_name $start]] [plain [get_full_name $end_pin]] \
      [get_name [get_property $worst startpoint_clock]] [get_name [get_property $worst endpoint_clock]] \
      $launch $capture $start_kind $end_kind $cells [format %.3f [expr {1e12 * [$worst crpr]}]]] \t]
  }

  lappend lines complete
  set channel [open $result w]
  puts $channel [join $lines \n]
  close $channel
  puts [format "%s %s %s %s: PASS, %d hold buffers, %d with a hold path, %d clock pins, spread %.1f ps, written to %s" \
    $check $level $corner $mode [llength $buffers] $timed [llength $clock_pins] $spread $result]
  exit 0
}

# =============================================================================
# Report: session files
# =============================================================================
# Arrivals come from the functional sessions of both corners, and each hold
# buffer's path from the worst of the three modes at FF.
set corners       {SS FF}
set path_sessions {FF_func FF_bist FF_shift}

foreach session_name [concat SS_func $path_sessions] {
  set file $folder/$session_name.tsv
  if {![file exists $file]} {
    give_up "no session file $file"
  }
  set channel [open $file]
  set rows [lmap line [split [string trimright [read $channel] \n] \n] { split $line \t }]
  close $channel
  if {[lindex $rows end 0] ne "complete"} {
    give_up "$file ends before its last line"
  }
  set session_rows($session_name) $rows
}

foreach corner $corners {
  foreach row $session_rows(${corner}_func) {
    switch -- [lindex $row 0] {
      insertion {
        set insertion($corner) [lindex $row 1]
      }
      reference {
        set reference($corner,[lindex $row 1]) [lrange $row 3 5]
      }
      spread {
        set spread($corner) [lrange $row 1 end]
      }
      pin {
        lassign $row - name kind branch time early late
        set clock_pin($corner,$name) [list $kind $branch $time [lrange $row 7 end] $early $late]
      }
    }
  }
  foreach key [list "insertion($corner)" "spread($corner)" "reference($corner,clk_core)" "reference($corner,clk_ctl)"] {
    if {![info exists $key]} {
      give_up "no $key in ${corner}_func.tsv"
    }
  }
}

# =============================================================================
# Report: classes
# =============================================================================
set class_names {
  a "frequency-domain ports"
  b "control and test ports"
  c "between trunk branches"
  d "to and from the lanes"
  e "within one branch"
  f "between clk_ctl, clk_core"
  n "no hold path"
}

# Clock arrival {midway early late} for a path end at a corner: a port
# counts from its clock's reference register, and a lane pin adds the
# lane's insertion, which is taken without derate.
proc clock_arrival {pin clock corner} {
  if {$pin eq "port"} {
    return $::reference($corner,$clock)
  }
  if {![info exists ::clock_pin($corner,$pin)]} {
    give_up "no $corner arrival at $pin"
  }
  lassign $::clock_pin($corner,$pin) kind branch time - early late
  set inside [expr {$kind eq "lane" ? $::insertion($corner) : 0.0}]
  lmap value [list $time $early $late] { expr {$value + $inside} }
}

proc branch_of {pin} {
  if {![info exists ::clock_pin(FF,$pin)]} {
    give_up "no branch for $pin"
  }
  lindex $::clock_pin(FF,$pin) 1
}

proc classify {start end start_clock end_clock launch capture start_kind end_kind} {
  set ports {}
  if {$start_kind eq "port"} {
    lappend ports $start
  }
  if {$end_kind eq "port"} {
    lappend ports $end
  }
  foreach port $ports {
    if {[string match fdi_* $port] || [string match fdo_* $port]} {
      return a
    }
  }
  if {[llength $ports] > 0} {
    return b
  }
  if {$start_clock ne $end_clock} {
    return f
  }
  if {$start_kind eq "lane" || $end_kind eq "lane"} {
    return d
  }
  if {[branch_of $launch] ne [branch_of $capture]} {
    return c
  }
  return e
}

# Worst path of each buffer over the modes, the functional modes first at
# equal slack.
array set worst {}
array set functional {}
foreach session_name $path_sessions {
  foreach row $session_rows($session_name) {
    if {[lindex $row 0] ne "hold"} {
      continue
    }
    set buffer [lindex $row 1]
    set master($buffer) [lindex $row 2]
    if {[lindex $row 3] eq "none"} {
      continue
    }
    if {[lindex $row 3] ne "shift"} {
      set functional($buffer) 1
    }
    if {![info exists worst($buffer)] || [lindex $row 4] < [lindex $worst($buffer) 4]} {
      set worst($buffer) $row
    }
  }
}
if {[array size master] == 0} {
  give_up "no hold buffer in the session files"
}

array set members {}
foreach buffer [lsort -dictionary [array names master]] {
  if {![info exists worst($buffer)]} {
    lappend members(n) [list $buffer {}]
    continue
  }
  lassign $worst($buffer) - - - mode slack start end start_clock end_clock launch capture start_kind end_kind cells crpr
  set class [classify $start $end $start_clock $end_clock $launch $capture $start_kind $end_kind]
  set times {}
  foreach corner $corners {
    set launch_times($corner)  [clock_arrival $launch $start_clock $corner]
    set capture_times($corner) [clock_arrival $capture $end_clock $corner]
    lappend times [lindex $launch_times($corner) 0] [lindex $capture_times($corner) 0]
  }

  # The hold check at FF sets the late capture against the early launch,
  # less the pessimism that their common clock path removes.
  set derated [expr {[lindex $capture_times(FF) 2] + $crpr - [lindex $launch_times(FF) 1]}]
  lappend members($class) [list $buffer [list $mode $slack $end $cells {*}$times $derated]]
}

# One line a buffer, for looking up single paths.
set channel [open $folder/buffers.tsv w]
puts $channel [join {buffer class master mode slack_ff endpoint cells launch_ss capture_ss launch_ff capture_ff derated_skew_ff} \t]
foreach class [lsort [array names members]] {
  foreach member $members($class) {
    lassign $member buffer figures
    puts $channel [join [concat [list $buffer $class $master($buffer)] [lrange $figures 0 3] [lmap value [lrange $figures 4 end] { format %.3f $value }]] \t]
  }
}
close $channel

# =============================================================================
# Report: hold buffer tables
# =============================================================================
set lines {}
proc put {args} {
  foreach line $args {
    lappend ::lines $line
  }
}

proc title {text} {
  put "" $text [string repeat - [string length $text]]
}

put "$check $level" \
  "database      $::env(HOLD_CLASSES_DB)" \
  "parasitics    $::env(HOLD_CLASSES_SPEF)/{SS,FF}.spef" \
  "lane views    $::env(HOLD_CLASSES_LANE_VIEWS)" \
  "constraints   grade $::env(FDEQ_GRADE), arrivals in func, hold paths at FF in func, bist and shift" \
  "insertion     lane registers [format %.1f $insertion(SS)] ps at SS, [format %.1f $insertion(FF)] ps at FF"

title "1.1 Hold buffers by class of their worst hold path at FF"
put [format "%-2s %-24s %7s %9s %10s %10s %8s %8s %8s %6s" \
  "" class buffers endpoints func_path shift_only slack_mean slack_min slack_max series]
set total 0
foreach {class label} $class_names {
  if {![info exists members($class)]} {
    continue
  }
  set count [llength $members($class)]
  incr total $count
  if {$class eq "n"} {
    put [format "%-2s %-24s %7d" $class $label $count]
    continue
  }
  set endpoints {}
  set in_func 0
  foreach member $members($class) {
    lassign $member buffer figures
    dict set endpoints [lindex $figures 2] 1
    if {[info exists functional($buffer)]} {
      incr in_func
    }
  }
  lassign [stats [lmap member $members($class) { lindex $member 1 1 }]] - slack_mean slack_low slack_high
  lassign [stats [lmap member $members($class) { lindex $member 1 3 }]] - cells_mean
  put [format "%-2s %-24s %7d %9d %10d %10d %8.1f %8.1f %8.1f %6.1f" $class $label $count [dict size $endpoints] \
    $in_func [expr {$count - $in_func}] $slack_mean $slack_low $slack_high $cells_mean]
}
put [format "%-27s %7d" all $total] \
  "series: hold buffers on the worst path, one after another"

# Launch and capture arrivals are the clock pins' own; a port counts from
# its clock's reference register and a lane from its pin plus insertion.
foreach corner $corners column {4 6} {
  title "1.[expr {$corner eq "SS" ? 2 : 3}] Clock arrivals that cause them at $corner (ps)"
  set header [format "%-2s %7s %8s %8s %8s %8s %8s %8s %8s %8s %8s" \
    "" buffers launch_mean launch_min launch_max capture_mean capture_min capture_max skew_mean skew_min skew_max]
  if {$corner eq "FF"} {
    append header [format " %8s %8s %8s" derated_mean derated_min derated_max]
  }
  put $header
  foreach {class label} $class_names {
    if {$class eq "n" || ![info exists members($class)]} {
      continue
    }
    set launch  [lmap member $members($class) { lindex $member 1 $column }]
    set capture [lmap member $members($class) { lindex $member 1 [expr {$column + 1}] }]
    set skew    [lmap early $launch late $capture { expr {$late - $early} }]
    set row [format "%-2s %7d" $class [llength $launch]]
    set columns [list $launch $capture $skew]
    if {$corner eq "FF"} {
      lappend columns [lmap member $members($class) { lindex $member 1 8 }]
    }
    foreach values $columns {
      lassign [stats $values] - mean low high
      append row [format " %8.1f %8.1f %8.1f" $mean $low $high]
    }
    put $row
  }
}
put "skew: capture less launch, midway between early and late" \
  "derated: late capture less early launch, with the common path's pessimism removed, as the FF hold check sees it"

title "1.4 Hold buffer masters by class"
set master_names [lsort -dictionary [lsort -unique [lmap buffer [array names master] { set master($buffer) }]]]
set short [lmap name $master_names { regsub {_ASAP7_75t_} $name _ }]
put [format "%-2s [join [lmap name $short { format %9s $name }] { }]" ""]
foreach {class label} $class_names {
  if {![info exists members($class)]} {
    continue
  }
  set counts {}
  foreach member $members($class) {
    dict incr counts $master([lindex $member 0])
  }
  put [format "%-2s [join [lmap name $master_names { format %9d [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] }] { }]" $class]
}

# =============================================================================
# Report: branch tables
# =============================================================================
# Rows: each lane pin, the lanes' registers (pin and insertion), each
# branch's registers or macros, and all top registers of clk_core.
set sink_names {}
foreach key [array names clock_pin FF,*] {
  set name [string range $key 3 end]
  lassign $clock_pin($key) kind branch
  if {$branch ne "clk_ctl" && $kind in {register lane macro}} {
    dict lappend sink_names $branch $name
  }
  if {$branch ne "clk_ctl" && $kind eq "other"} {
    give_up "clk_core reaches $name, which is no register, lane or macro"
  }
}
set lane_rows   [lsort -dictionary [lmap branch [dict keys $sink_names] { expr {[string match u_lane* $branch] ? $branch : [continue]} }]]
set macro_rows  {}
set branch_rows {}
foreach branch [lsort -dictionary [dict keys $sink_names]] {
  if {$branch in $lane_rows} {
    continue
  }
  set kinds [lsort -unique [lmap name [dict get $sink_names $branch] { lindex $clock_pin(FF,$name) 0 }]]
  if {$kinds eq "macro"} {
    lappend macro_rows $branch
  } else {
    lappend branch_rows $branch
  }
}
set top_registers [lmap key [array names clock_pin FF,*] {
  lassign $clock_pin($key) kind branch
  expr {$kind eq "register" && $branch ne "clk_ctl" ? [string range $key 3 end] : [continue]}
}]
set all_parts [concat $parts lane]

# {count {part mean ...} total_mean total_min total_max} of a row at a corner.
proc row_figures {row corner} {
  if {$row eq "lane registers"} {
    set names  [concat {*}[lmap lane $::lane_rows { dict get $::sink_names $lane }]]
    set inside $::insertion($corner)
  } elseif {$row eq "top registers"} {
    set names  $::top_registers
    set inside 0.0
  } else {
    set names  [dict get $::sink_names $row]
    set inside 0.0
  }
  set sums  [lmap part $::all_parts { expr 0.0 }]
  set times {}
  foreach name $names {
    lassign $::clock_pin($corner,$name) kind branch time figures
    if {[llength $figures] != [llength $::parts]} {
      give_up "no delay parts at $name at $corner"
    }
    lappend figures $inside
    set sums [lmap sum $sums figure $figures { expr {$sum + $figure} }]
    lappend times [expr {$time + $inside}]
  }
  if {[llength $times] == 0} {
    give_up "no sinks in the row $row at $corner"
  }
  lassign [stats $times] count mean low high
  list $count [lmap sum $sums { expr {$sum / $count} }] $mean $low $high
}

set rows [concat $lane_rows [list "lane registers"] $branch_rows $macro_rows [list "top registers"]]
foreach corner $corners {
  foreach row $rows {
    set branch_figures($corner,$row) [row_figures $row $corner]
  }
}

set part_header [join [lmap part $all_parts { format %7s $part }] " "]
foreach corner $corners number {1 2} {
  title "2.$number Clock arrival by part at $corner, mean over each row's sinks (ps)"
  put [format "%-34s %5s %s %8s %8s %8s" branch sinks $part_header total min max]
  foreach row $rows {
    lassign $branch_figures($corner,$row) count means mean low high
    put [format "%-34s %5d %s %8.1f %8.1f %8.1f" $row $count [join [lmap value $means { format %7.1f $value }] " "] $mean $low $high]
  }
}
put "wire: nets and the clock driver; trunk: trunk_*, its feeders and clock_free; chain: *_delay_* and *_lead_*" \
  "gate: the branch's root gate; leaf: tree builder buffers; subgate: gates below the root; lane: lane insertion"

title "2.3 FF over SS by part"
put [format "%-34s %s %8s" branch $part_header total]
foreach row $rows {
  set ratios {}
  foreach slow [lindex $branch_figures(SS,$row) 1] fast [lindex $branch_figures(FF,$row) 1] {
    if {abs($slow) < 0.5} {
      lappend ratios [format %7s -]
    } else {
      lappend ratios [format %7.3f [expr {$fast / $slow}]]
    }
  }
  put [format "%-34s %s %8.3f" $row [join $ratios " "] [expr {[lindex $branch_figures(FF,$row) 2] / [lindex $branch_figures(SS,$row) 2]}]]
}

# A lane pin is taken with its lane's insertion here.
title "2.4 Against the lanes' registers: row arrival less the lanes' mean (ps)"
put [format "%-34s %8s %8s %8s %8s %8s %8s %8s" branch SS_mean SS_min SS_max FF_mean FF_min FF_max FF-SS]
foreach row $rows {
  set line [format "%-34s" $row]
  foreach corner $corners {
    set lanes [lindex $branch_figures($corner,lane registers) 2]
    lassign $branch_figures($corner,$row) count means mean low high
    if {$row in $lane_rows} {
      set mean [expr {$mean + $insertion($corner)}]
      set low  $mean
      set high $mean
    }
    append line [format " %8.1f %8.1f %8.1f" [expr {$mean - $lanes}] [expr {$low - $lanes}] [expr {$high - $lanes}]]
    set offset($corner) [expr {$mean - $lanes}]
  }
  put [format "%s %8.1f" $line [expr {$offset(FF) - $offset(SS)}]]
}

title "2.5 Spread of the top register clock pins of clk_core (ps)"
put [format "%-6s %6s %8s %8s %8s %8s" corner count mean min max spread]
foreach corner $corners {
  lassign $spread($corner) count mean low high
  put [format "%-6s %6d %8.1f %8.1f %8.1f %8.1f" $corner $count $mean $low $high [expr {$high - $low}]]
}

# =============================================================================
# Report: result
# =============================================================================
set result $folder/$level.txt
set channel [open $result w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set counts [join [lmap {class label} $class_names {
  expr {[info exists members($class)] ? "$class [llength $members($class)]" : [continue]}
}] ", "]
# A count above HOLD_CLASSES_LIMIT, when it is given, fails.
set verdict PASS
set limit   ""
if {[info exists ::env(HOLD_CLASSES_LIMIT)] && $::env(HOLD_CLASSES_LIMIT) ne ""} {
  set limit ", limit $::env(HOLD_CLASSES_LIMIT)"
  if {$total > $::env(HOLD_CLASSES_LIMIT)} {
    set verdict FAIL
  }
}
puts [format "%s %s: %s, %d hold buffers%s (%s), spread %.1f ps at SS and %.1f ps at FF" $check $level $verdict $total $limit $counts \
  [expr {[lindex $spread(SS) 3] - [lindex $spread(SS) 2]}] [expr {[lindex $spread(FF) 3] - [lindex $spread(FF) 2]}]]
exit [expr {$verdict ne "PASS"}]
