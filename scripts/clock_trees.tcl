# =============================================================================
# clock_trees.tcl : one level's clock trees as built
# =============================================================================

set check  clock_trees
set level  $::env(CLOCK_TREES_LEVEL)
set result $::env(CLOCK_TREES_RESULT)

proc give_up {text} {
  puts "$::check $::level: FAIL, $text"
  exit 1
}

# =============================================================================
# Inputs
# =============================================================================
set database $::env(CLOCK_TREES_DB)
set corners  {SS FF}
set spef(SS) $::env(CLOCK_TREES_SPEF_SS)
set spef(FF) $::env(CLOCK_TREES_SPEF_FF)
set sdc      constraints/$level.sdc

set inputs [list $database $spef(SS) $spef(FF) $sdc]
if {$level eq "fdeq_slice"} {
  set lane_views $::env(CLOCK_TREES_LANE_VIEWS)
  foreach corner $corners {
    set lane_lib($corner) $lane_views/fdeq_lane_[string tolower $corner].lib
    lappend inputs $lane_lib($corner)
  }
} elseif {$level ne "fdeq_lane"} {
  give_up "no level $level"
}
foreach file $inputs {
  if {$file eq "" || ![file exists $file]} {
    give_up "no input $file"
  }
}
if {![info exists ::env(FDEQ_GRADE)]} {
  give_up "FDEQ_GRADE is not set"
}

# A SPEF of another level would leave most nets without parasitics and give
# only warnings, so its design name is checked first.
foreach corner $corners {
  set channel [open $spef($corner)]
  set design ""
  for {set count 0} {$count < 20 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
      break
    }
  }
  close $channel
  if {$design ne $level} {
    give_up "the $corner parasitics $spef($corner) describe design '$design', not $level"
  }
}

# =============================================================================
# Database, views and parasitics
# =============================================================================
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  give_up "the database $database holds [$block getName], not $level"
}

# Macro views are found from the masters that the database holds.
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_libs {}
foreach lib [[ord::get_db] getLibs] {
  if {[string match fake* [$lib getName]]} {
    lappend macro_libs $libs/[$lib getName].lib
  }
}

define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach file $macro_libs {
    read_liberty -corner $corner $file
  }
  if {$level eq "fdeq_slice"} {
    read_liberty -corner $corner $lane_lib($corner)
  }
  read_spef -corner $corner $spef($corner)

  # The count reflects the file just read, so each corner is checked at once.
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "no count of partially annotated drivers at $corner"
  }
  if {$partial > 0} {
    give_up "$partial drivers have parasitics only in part at $corner"
  }
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Cells and names
# =============================================================================
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    return [expr {$name eq "fdeq_lane" ? "lane" : "macro"}]
  }
  switch -regexp -- $name {
    {^(BUF|HB)}                  { return buffer }
    {^(INV|CKINV)}               { return inverter }
    {^ICG}                       { return gate }
    {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} { return register }
  }
  return other
}

proc plain {name} {
  string map {\\ ""} $name
}

# Register groups: hierarchical prefixes, with the port registers of the
# top as groups of their own.
if {$level eq "fdeq_slice"} {
  set groups {
    u_dist.port u_merge.fdo u_dist u_merge u_inv u_retrain_bus u_seq u_ctl_core
    u_ctl_front u_bist u_trn_store u_core_reset_sync u_ctl_reset_sync other
  }
} else {
  set groups {
    u_ingress u_multipliers u_accumulators u_estimate u_coefficients u_delay
    u_egress u_bist other
  }
}

proc group_of {name} {
  if {$::level eq "fdeq_slice"} {
    if {[string match u_dist.port_* $name]} {
      return u_dist.port
    }
    if {[string match u_merge.fdo_* $name]} {
      return u_merge.fdo
    }
  }
  set prefix [lindex [split $name .] 0]
  expr {$prefix in $::groups ? $prefix : "other"}
}

# Clock arrival at a pin, midway between early and late, for the rising
# edge of the clock at the port.
proc arrival {pin_name corner clock} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc stats {times} {
  set count [llength $times]
  list $count [expr {double([tcl::mathop::+ {*}$times]) / $count}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# =============================================================================
# Tree walk
# =============================================================================
# From the clock port down through buffers, inverters and the clock pins of
# gates. Every sink is kept with its depth in cells and the gates above it.
proc walk_tree {clock} {
  set ports [get_property [get_clocks $clock] sources]
  if {[llength $ports] != 1} {
    give_up "clock $clock has [llength $ports] sources"
  }
  set port [[ord::get_db_block] findBTerm [get_full_name [lindex $ports 0]]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "no port net for $clock"
  }

  set tree [dict create port [$port getName] nets {} cells {} sinks {}]
  set queue [list [list [$port getNet] 0 {}]]
  set seen  {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net depth gates
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict lappend tree nets $net

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set kind [cell_kind $inst]
      set out  ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set out [$other getNet]
        }
      }
      if {$kind in {buffer inverter} || ($kind eq "gate" && $pin eq "CLK")} {
        dict lappend tree cells [list $inst $kind $depth]
        set below [expr {$kind eq "gate" ? [concat $gates [list $inst]] : $gates}]
        if {$out ne ""} {
          lappend queue [list $out [expr {$depth + 1}] $below]
        }
      } elseif {$kind eq "register" && $pin eq "CLK"} {
        dict lappend tree sinks [list register $inst $pin $depth $gates]
      } elseif {$kind in {lane macro}} {
        dict lappend tree sinks [list $kind $inst $pin $depth $gates]
      } else {
        dict lappend tree sinks [list other $inst $pin $depth $gates]
      }
    }
  }
  return $tree
}

proc sinks_of {tree kind} {
  lsearch -all -inline -index 0 [dict get $tree sinks] $kind
}

# Routed length by layer over a list of nets, in um. A segment counts its
# long side less its width, and vias count nothing.
proc wire_by_layer {nets} {
  set lengths {}
  set shape   [odb::dbShape]
  set bare    0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr bare
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      dict incr lengths [[$shape getTechLayer] getName] [expr {abs($dx - $dy)}]
    }
  }
  set microns {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    dict set microns $layer [ord::dbu_to_microns [dict get $lengths $layer]]
  }
  list $microns $bare
}

set lines {}
proc put {args} {
  foreach line $args {
    lappend ::lines $line
  }
}

proc title {text} {
  put "" $text [string repeat - [string length $text]]
}

set faults {}
proc fault {text} {
  lappend ::faults $text
}

set core [walk_tree clk_core]
put "$check $level" \
  "database     $database" \
  "parasitics   SS $spef(SS)" \
  "             FF $spef(FF)" \
  "constraints  $sdc, mode func, grade $::env(FDEQ_GRADE), propagated clocks" \
  "clk_core     from port [dict get $core port], [llength [dict get $core nets]] nets"

# =============================================================================
# 1 Tree depth
# =============================================================================
# Depth counts the buffers, inverters and gates between the port and a pin.
title "1 Tree depth of clk_core (cells from the port)"
put [format "%-30s %6s %5s %5s %6s" sinks count min max mean]

set registers [sinks_of $core register]
set lanes     [lsort -index 1 [sinks_of $core lane]]
set macros    [sinks_of $core macro]
set others    [sinks_of $core other]
if {[llength $registers] == 0} {
  give_up "no register on clk_core"
}

foreach {label sinks} [list "register clock pins" $registers "macro clock pins" $macros] {
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [stats [lmap sink $sinks { lindex $sink 3 }]] count mean low high
  put [format "%-30s %6d %5d %5d %6.2f" $label $count $low $high $mean]
}
set histogram {}
foreach sink $registers {
  dict incr histogram [lindex $sink 3]
}

foreach sink $lanes {
  lassign $sink kind inst pin depth
  put [format "%-30s %6d %5d %5d %6.2f" [$inst getName]/$pin 1 $depth $depth $depth]
}
put "" [format "%-10s %6s" depth registers]
foreach depth [lsort -integer [dict keys $histogram]] {
  put [format "%-10d %6d" $depth [dict get $histogram $depth]]
}
if {$level eq "fdeq_slice" && [llength $lanes] != 4} {
  fault "[llength $lanes] lane clock pins on clk_core, 4 expected"
}
foreach sink $others {
  lassign $sink kind inst pin
  fault "clk_core reaches [plain [$inst getName]]/$pin ([[$inst getMaster] getName])"
}

# =============================================================================
# 2 Clock cells by master
# =============================================================================
title "2 Clock cells of clk_core by master"
put [format "%-24s %-9s %5s %3s %6s" master kind size vt count]

set masters {}
foreach cell [dict get $core cells] {
  lassign $cell inst kind
  dict incr masters [list [[$inst getMaster] getName] $kind]
}
if {[dict size $masters] == 0} {
  give_up "no clock cells on clk_core"
}
set totals {}
foreach key [lsort -index 1 [lsort -dictionary -index 0 [dict keys $masters]]] {
  lassign $key master kind
  set size "-"
  set vt   "-"
  regexp {x([0-9p]+f?)_} $master -> size
  regexp {_75t_(R|L|SL)$} $master -> vt
  put [format "%-24s %-9s %5s %3s %6d" $master $kind $size $vt [dict get $masters $key]]
  dict incr totals [expr {$kind eq "gate" ? "gates" : "buffers and inverters"}] [dict get $masters $key]
}
dict for {label count} $totals {
  put [format "%-44s %6d" "all $label" $count]
}

# =============================================================================
# 3 Clock wire by layer
# =============================================================================
title "3 Clock wire of clk_core by routing layer"
lassign [wire_by_layer [dict get $core nets]] wires bare
put [format "%-8s %10s %7s" layer length_um share]
set wire_total [tcl::mathop::+ 0.0 {*}[dict values $wires]]
if {$wire_total <= 0.0} {
  give_up "no routed clock wire on clk_core"
}
dict for {layer length} $wires {
  put [format "%-8s %10.1f %6.1f%%" $layer $length [expr {100.0 * $length / $wire_total}]]
}
put [format "%-8s %10.1f %6.1f%%" total $wire_total 100.0] \
  "[llength [dict get $core nets]] nets, $bare of them without routed wire"

# =============================================================================
# 4 Arrivals
# =============================================================================
# Every register clock pin must have an arrival at both corners.
array set times {}
set missing {}
foreach sink $registers {
  lassign $sink kind inst pin
  set name [$inst getName]/$pin
  foreach corner $corners {
    set time [arrival $name $corner clk_core]
    if {$time eq ""} {
      lappend missing "[plain $name] at $corner"
      continue
    }
    lappend times($corner,[group_of [plain [$inst getName]]]) $time
    lappend times($corner,all) $time
  }
}
if {[llength $missing] > 0} {
  give_up "[llength $missing] register clock arrivals not found, such as [lindex $missing 0]"
}

title "4.1 Arrival at the lane clock pins (ps)"
if {[llength $lanes] == 0} {
  put "no lane clock pins at this level"
} else {
  put [format "%-16s %8s %8s" pin SS FF]
  foreach sink $lanes {
    lassign $sink kind inst pin
    set values {}
    foreach corner $corners {
      set time [arrival [$inst getName]/$pin $corner clk_core]
      if {$time eq ""} {
        give_up "no arrival at [$inst getName]/$pin at $corner"
      }
      lappend values $time
    }
    put [format "%-16s %8.1f %8.1f" [$inst getName]/$pin {*}$values]
  }
}

title "4.2 Arrival at the register clock pins by group (ps)"
put [format "%-18s %6s %8s %8s %8s %8s %8s %8s" group count SS_mean SS_min SS_max FF_mean FF_min FF_max]
foreach group [concat $groups all] {
  if {![info exists times(SS,$group)]} {
    continue
  }
  set row [format "%-18s %6d" $group [llength $times(SS,$group)]]
  foreach corner $corners {
    lassign [stats $times($corner,$group)] count mean low high
    append row [format " %8.1f %8.1f %8.1f" $mean $low $high]
  }
  put $row
}

title "4.3 Spread over all register clock pins (ps)"
put [format "%-6s %6s %8s %8s %8s %8s" corner count mean min max spread]
foreach corner $corners {
  lassign [stats $times($corner,all)] count mean low high
  set spread($corner) [expr {$high - $low}]
  put [format "%-6s %6d %8.1f %8.1f %8.1f %8.2f" $corner $count $mean $low $high $spread($corner)]
}

# =============================================================================
# 5 Clock gates
# =============================================================================
# Each gate's enable is traced up through buffers and inverters to the first
# other cell, or to a port.
proc enable_driver {gate} {
  set net [[$gate findITerm ENA] getNet]
  set inverters 0
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [$net getName] "port [[lindex [$net getBTerms] 0] getName]" port $inverters]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] none none $inverters]
    }
    set kind [cell_kind $driver]
    if {$kind ni {buffer inverter}} {
      return [list [$net getName] [$driver getName] [[$driver getMaster] getName] $inverters]
    }
    if {$kind eq "inverter"} {
      incr inverters
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return [list "" none none $inverters]
}

set behind {}
set ungated {}
foreach sink [concat $registers $macros] {
  lassign $sink kind inst pin depth gates
  set group [group_of [plain [$inst getName]]]
  foreach gate $gates {
    dict lappend behind [$gate getName] $kind $group
  }
  if {$kind eq "register" && [llength $gates] == 0} {
    dict incr ungated $group
  }
}

set gates [lsort -dictionary -index 0 [lmap cell [dict get $core cells] {
  lassign $cell inst kind
  if {$kind ne "gate"} {
    continue
  }
  list [$inst getName] $inst
}]]
if {[llength $gates] == 0} {
  give_up "no clock gate on clk_core"
}

title "5.1 Clock gates of clk_core"
put [format "%-34s %-18s %-14s %-40s %-20s %3s %7s %6s %6s %-16s" \
  instance cell enable driver driver_cell inv SS_ps flops macros unit]
set drivers {}
set gated_flops 0
foreach pair $gates {
  lassign $pair name gate
  lassign [enable_driver $gate] net driver driver_cell inverters
  set time [arrival $name/CLK SS clk_core]
  if {$time eq ""} {
    give_up "no arrival at [plain $name]/CLK at SS"
  }
  set flops  0
  set blocks 0
  set units  {}
  set below  [expr {[dict exists $behind $name] ? [dict get $behind $name] : {}}]
  foreach {kind group} $below {
    if {$kind eq "register"} {
      incr flops
      dict incr units $group
    } else {
      incr blocks
    }
  }
  if {[dict size $units] == 0} {
    foreach {kind group} $below {
      dict incr units $group
    }
  }
  set unit "-"
  if {[dict size $units] > 0} {
    lassign [lsort -stride 2 -index 1 -integer -decreasing $units] top_unit top_count
    set unit [format "%s %.0f%%" $top_unit [expr {100.0 * $top_count / [tcl::mathop::+ {*}[dict values $units]]}]]
  }
  put [format "%-34s %-18s %-14s %-40s %-20s %3d %7.1f %6d %6d %-16s" [plain $name] \
    [[$gate getMaster] getName] [plain $net] [plain $driver] $driver_cell $inverters $time $flops $blocks $unit]
  set family [expr {$driver_cell in {port none} ? $driver_cell : [regsub {x[0-9p]+f?_ASAP7.*$} $driver_cell ""]}]
  dict incr drivers $family
}
foreach sink $registers {
  if {[llength [lindex $sink 4]] > 0} {
    incr gated_flops
  }
}

title "5.2 Gate enables by driving cell"
put [format "%-14s %6s" driver gates]
foreach family [lsort -dictionary [dict keys $drivers]] {
  put [format "%-14s %6d" $family [dict get $drivers $family]]
}
set gated_pct [expr {100.0 * $gated_flops / [llength $registers]}]
put [format "%d gates, %d of %d flip-flops behind a gate (%.1f%%)" \
  [llength $gates] $gated_flops [llength $registers] $gated_pct]

title "5.3 Flip-flops of clk_core behind no gate"
put [format "%-18s %6s" group flops]
set ungated_total 0
foreach group $groups {
  if {[dict exists $ungated $group]} {
    put [format "%-18s %6d" $group [dict get $ungated $group]]
    incr ungated_total [dict get $ungated $group]
  }
}
put [format "%-18s %6d" all $ungated_total]

# =============================================================================
# clk_ctl
# =============================================================================
title "6 clk_ctl"
if {[llength [get_clocks -quiet clk_ctl]] == 0} {
  put "clk_ctl: no such clock at this level"
} else {
  set control [walk_tree clk_ctl]
  set control_registers [sinks_of $control register]
  if {[llength $control_registers] == 0} {
    give_up "no register on clk_ctl"
  }
  lassign [stats [lmap sink $control_registers { lindex $sink 3 }]] count depth_mean depth_low depth_high
  set control_cells [llength [dict get $control cells]]
  set control_wire  [tcl::mathop::+ 0.0 {*}[dict values [lindex [wire_by_layer [dict get $control nets]] 0]]]
  set row [format "clk_ctl: %d registers, depth %d to %d (mean %.2f), %d clock cells, %.1f um of wire" \
    $count $depth_low $depth_high $depth_mean $control_cells $control_wire]
  foreach corner $corners {
    set control_times {}
    foreach sink $control_registers {
      lassign $sink kind inst pin
      set time [arrival [$inst getName]/$pin $corner clk_ctl]
      if {$time eq ""} {
        give_up "no arrival at [plain [$inst getName]]/$pin at $corner"
      }
      lappend control_times $time
    }
    lassign [stats $control_times] count mean low high
    append row [format ", %s mean %.1f min %.1f max %.1f ps" $corner $mean $low $high]
  }
  put $row
}

# =============================================================================
# Verdict
# =============================================================================
# Every register, macro and lane that the timer clocks from clk_core must be
# a sink of the walk.
set walked {}
foreach sink [concat $registers $lanes $macros] {
  dict set walked [plain [[lindex $sink 1] getName]]/[lindex $sink 2] 1
}
set unwalked {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $walked $name]} {
    lappend unwalked "$name ([get_property [get_cells -of_objects $pin] ref_name])"
  }
}
if {[llength $unwalked] > 0} {
  fault "the timer clocks [llength $unwalked] pins on clk_core that the tree walk misses, such as [join [lrange $unwalked 0 4] {, }]"
}

set channel [open $result w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $faults] > 0} {
  puts "$check $level: FAIL, [join $faults {; }]"
  exit 1
}
set depth_high [tcl::mathfunc::max {*}[lmap sink $registers { lindex $sink 3 }]]
puts [format "%s %s: PASS, %d registers, depth up to %d, %.0f um of clock wire, spread %.2f ps at SS and %.2f ps at FF, %d gates" \
  $check $level [llength $registers] $depth_high $wire_total $spread(SS) $spread(FF) [llength $gates]]
