# =============================================================================
# ir_estimate.tcl : static IR of the top's grid before sign-off
# =============================================================================

# The router's power-grid analysis on a saved stage of the top, so that an
# outline and its grid are judged before routing. Each lane draws its whole
# power through its supply pins, the training macros and the top's cells
# draw what the activity gives them at TT, and the bumps feed the M9 straps
# at the points that the floorplan writes for sign-off.
#
# FDEQ_BUILD   the top's build folder
# IR_STAGE     the saved stage (place, global_route, final)
# IR_ACTIVITY  activity of the full-load workload; IR_SCOPE its instance path
# IR_LANE_MW   each lane's power in mW
# IR_RESULT    the result file
set stage    $::env(IR_STAGE)
set lane_mw  $::env(IR_LANE_MW)
set result   $::env(IR_RESULT)
set volts    0.7

source flow/fdeq_slice/setup.tcl

# Views at TT, where the activity gives the cells' power.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach {block_name folder} $block_views {
  read_lef $folder/$block_name.lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach kind {INVBUF_${vt}_TT_nldm_220122 SIMPLE_${vt}_TT_nldm_211120 AO_${vt}_TT_nldm_211120 OA_${vt}_TT_nldm_211120} {
    read_liberty $libs/asap7sc7p5t_[subst $kind].lib.gz
  }
}
foreach master $macro_masters {
  read_liberty $libs/$master.lib
}
foreach {block_name folder} $block_views {
  read_liberty $folder/${block_name}_tt.lib
}

proc give_up {text} {
  puts "ir_estimate: FAIL, $text"
  exit 1
}

foreach file [list $build/power_sources.toml $::env(IR_ACTIVITY)] {
  if {![file exists $file]} {
    give_up "no $file"
  }
}

# The layout comes as DEF where the analysis runs in another tool than the
# one that saved the database.
if {[info exists ::env(IR_FORMAT)] && $::env(IR_FORMAT) eq "def"} {
  read_def $build/$stage.def
} else {
  read_db $build/$stage.odb
}
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
read_saif -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# =============================================================================
# Sheet and via resistance
# =============================================================================
# The wire values give ohms per micron at each layer's least width, so the
# sheet value is their product. M8 and M9 have no value in the kit and take
# M7's sheet value; vias take the wire values' ohms a cut.
set sheet {}
foreach {layer ohms_per_um width} {
  M1 70.4175 0.018  M2 46.2311 0.018  M3 36.3251 0.018  M4 20.3083 0.024
  M5 19.3005 0.024  M6 11.8619 0.032  M7 12.5311 0.032
} {
  dict set sheet $layer [expr {$ohms_per_um * $width}]
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $via] setResistance $ohms
}

# =============================================================================
# Loads
# =============================================================================
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set_pdnsim_inst_power -inst $lane -power [expr {$lane_mw / 1000.0}]
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# =============================================================================
# Sources
# =============================================================================
# Every bump feed point of a net becomes a source 1.6 um square, the M9
# strap width at which the estimate was compared with sign-off.
set channel [open $build/power_sources.toml]
set text [read $channel]
close $channel
set strap_width 1.6
foreach net_name {VDD VSS} {
  if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $text -> points]} {
    give_up "no $net_name sources in power_sources.toml"
  }
  set source_file $build/ir_estimate_${stage}_$net_name.vsrc
  set channel [open $source_file w]
  set count 0
  foreach {x y} [regsub -all {[^0-9.]+} [regsub -all {"M9",} $points {}] { }] {
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $strap_width [expr {$net_name eq "VDD" ? $volts : 0.0}]]
    incr count
  }
  close $channel
  if {$count == 0} {
    give_up "no $net_name source points"
  }
  dict set sources $net_name $source_file
}

# =============================================================================
# Analysis
# =============================================================================
# The worst node of each net, and the worst node over each lane's box and
# over the band, from the voltage of every instance pin on the net.
set regions {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set box [[$block findInst $lane] getBBox]
  dict set regions $lane [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# The grid's M9 straps are the net's pins, and the analysis would feed the
# net over the whole of each pin. So the pins become plain straps, and only
# the feed points are sources.
foreach net_name {VDD VSS} {
  set net  [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
}

set lines {}
foreach net_name {VDD VSS} {
  set voltage_file $build/ir_estimate_${stage}_$net_name.csv
  analyze_power_grid -net $net_name -vsrc [dict get $sources $net_name] -voltage_file $voltage_file
  if {![file exists $voltage_file]} {
    give_up "no voltages of $net_name"
  }
  set worst_region {}
  set channel [open $voltage_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4} {
      continue
    }
    lassign [lrange $fields end-2 end] x y voltage
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    set where band
    dict for {lane box} $regions {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set where $lane
      }
    }
    if {![dict exists $worst_region $where] || $drop > [dict get $worst_region $where]} {
      dict set worst_region $where $drop
    }
  }
  close $channel
  set worst [tcl::mathfunc::max {*}[dict values $worst_region]]
  lappend lines [format "%-4s worst    %.3f%%" $net_name [expr {100.0 * $worst / $volts}]]
  foreach where {u_lane0 u_lane1 u_lane2 u_lane3 band} {
    if {![dict exists $worst_region $where]} {
      give_up "no node of $net_name over $where"
    }
    lappend lines [format "%-4s %-8s %.3f%%" $net_name $where [expr {100.0 * [dict get $worst_region $where] / $volts}]]
  }
}

set channel [open $result w]
puts $channel "# static IR estimate of $stage: lanes at $lane_mw mW each, other cells by activity at TT, $volts V"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
