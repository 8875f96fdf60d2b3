# =============================================================================
# clock.tcl : clock root placement, macro clock pins, tree reports
# =============================================================================

# Clock pins of the level's SRAMs and register files (macro_masters) on a
# net, as {instance pin} pairs. Hardened lanes are sinks of the tree and
# are not counted.
proc macro_clock_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::macro_masters && [$iterm isInputSignal] &&
        [string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# The integrated clock gate that a clock port's net drives directly.
proc clock_root_gate {net} {
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "clock: no clock gate on [$net getName]"
}

# The register behind a clock gate's enable, through inverters and buffers,
# with those cells, as a list that ends with the register.
proc enable_cells {gate} {
  set cells {}
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [[driver_of $net] getInst]
    lappend cells $inst
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      return $cells
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  error "clock: no register behind the enable of [$gate getName]"
}

# The macros' clock pins leave their net before the tree is built, because
# the tree builder would give them a tree of their own, clocked well ahead
# of the registers. Returns {net {{instance pin} ...}} for hang_clock_pins.
proc unhook_macro_clocks {nets} {
  set block [ord::get_db_block]
  set unhooked {}
  foreach net_name $nets {
    set net  [$block findNet $net_name]
    set pins [macro_clock_pins $net]
    foreach pair $pins {
      lassign $pair inst pin
      [[$block findInst $inst] findITerm $pin] disconnect
    }
    dict set unhooked $net_name $pins
    puts "clock: [llength $pins] macro clock pins taken off $net_name"
  }
  return $unhooked
}

# Nets that reach the clock pin of a macro.
proc macro_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match -nocase *clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  dict keys $nets
}

# Clock gates that drove nothing but macros, whose own clock pins now leave
# the tree as well, so that they too can be hung ahead of the registers.
proc unhook_macro_gates {unhooked} {
  set block [ord::get_db_block]
  set gates {}
  dict for {net_name pins} $unhooked {
    set net    [$block findNet $net_name]
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] > 1 || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gate  [$driver getInst]
    set clock [$gate findITerm CLK]
    dict lappend gates [[$clock getNet] getName] [list [$gate getName] CLK]
    $clock disconnect
    puts "clock: gate [$gate getName] taken off the tree with its macros"
  }
  return $gates
}

# Each instance whose clock pins were taken off is hung again on the net of
# the tree, grown from the net they left, whose driver is nearest among
# those that switch about ahead ps before the mean register arrival. With a
# buffer cell, the instance gets a buffer of its own beside its pins, which
# keeps their load off the tree, and ahead then includes the buffer's delay.
proc hang_clock_pins {unhooked clock ahead {buffer ""} {window 15.0}} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrivals [dict get [register_arrivals $clock] [lindex $::corners 0]]
  set mean     [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set target   [expr {$mean - $ahead}]

  dict for {net_name pins} $unhooked {
    set taps {}
    foreach net [tree_nets [$block findNet $net_name]] {
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set time [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      lappend taps [list $net $time {*}[iterm_center $driver]]
    }

    set by_instance {}
    foreach pair $pins {
      dict lappend by_instance [lindex $pair 0] [lindex $pair 1]
    }
    dict for {inst_name pin_names} $by_instance {
      set inst   [$block findInst $inst_name]
      set iterms [lmap pin $pin_names { $inst findITerm $pin }]
      set xs {}
      set ys {}
      foreach iterm $iterms {
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

      set best ""
      set best_cost 1e30
      foreach tap $taps {
        lassign $tap net time tx ty
        set late     [expr {abs($time - $target)}]
        set distance [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]
        set cost     [expr {($late > $window ? 1000.0 * $late : 0.0) + $distance}]
        if {$cost < $best_cost} {
          set best      $tap
          set best_cost $cost
        }
      }
      lassign $best tap_net time tx ty

      if {$buffer eq ""} {
        foreach iterm $iterms {
          $iterm connect $tap_net
        }
      } else {
        set name [regsub -all {[^A-Za-z0-9]+} "clock_buffer_${inst_name}_[join $pin_names _]" _]
        set net  [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
        [$cell findITerm A] connect $tap_net
        [$cell findITerm Y] connect $net
        foreach iterm $iterms {
          $iterm connect $net
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      puts [format "clock: %s (%s) on %s at %.1f ps, mean %.1f ps, driver %.1f um away" $inst_name \
        [join $pin_names {, }] [$tap_net getName] $time $mean [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]]
    }
  }
  detailed_placement
}

# Every net of the tree under a root net, the root net included, down to
# the nets of registers and clock gates.
proc tree_nets {root} {
  set nets  {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# =============================================================================
# Reports
# =============================================================================
# Clock arrival at every register clock pin of a clock, {corner {pin ps}},
# midway between early and late, as sign-off measures it. The tree must
# stand. With macros set, the macros' clock pins are given instead.
proc register_arrivals {clock {macros 0}} {
  set ::clock_tree_built 1
  set found {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[[$inst getMaster] isBlock] == $macros} {
        dict set found $corner [get_full_name $pin] $time
      }
    }
  }
  return $found
}

# Clock pins of the registers that an input port reaches or that reach an
# output port through logic alone, found by walking the netlist. Static
# test ports are left out.
proc port_register_pins {{static {scan_en test_mode}}} {
  set block   [ord::get_db_block]
  set found   {}
  set seen    {}
  set forward {}
  set back    {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$port getName] in $static} {
      continue
    }
    if {[$port getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend back $net
    }
  }

  for {set level 0} {$level < 32 && [llength $forward] > 0} {incr level} {
    set next {}
    foreach net $forward {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
          dict set found [string map {\\ ""} [$inst getName]]/CLK 1
        } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set forward $next
  }

  set seen {}
  for {set level 0} {$level < 32 && [llength $back] > 0} {incr level} {
    set next {}
    foreach net $back {
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        dict set found [string map {\\ ""} [$inst getName]]/CLK 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
            lappend next [$in getNet]
          }
        }
      }
    }
    set back $next
  }
  return [dict keys $found]
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Insertion delay, spread and the port registers' worst distance from the
# mean, one line a corner, then each macro clock pin against the mean.
proc report_clock_arrivals {clock file} {
  set port_pins [port_register_pins]
  set macros    [register_arrivals $clock 1]
  set lines     [list [format "%-8s %8s %8s %8s %8s %8s %6s" corner mean_ps min_ps max_ps port_min port_max ports]]
  set offsets   {}
  dict for {corner pins} [register_arrivals $clock] {
    if {$corner ni $::corners} {
      continue
    }
    set times [dict values $pins]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set port_times {}
    foreach pin $port_pins {
      if {[dict exists $pins $pin]} {
        lappend port_times [expr {[dict get $pins $pin] - $mean}]
      }
    }
    if {[llength $port_times] == 0} {
      set port_times {0.0}
    }
    lappend lines [format "%-8s %8.1f %8.1f %8.1f %8.1f %8.1f %6d" $corner $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] [llength $port_times]]
    if {[dict exists $macros $corner]} {
      dict for {pin time} [dict get $macros $corner] {
        dict lappend offsets $pin [format "%s %+.1f" $corner [expr {$time - $mean}]]
      }
    }
  }
  lappend lines "" "macro clock pins against the mean (ps)"
  dict for {pin values} $offsets {
    lappend lines [format "%-50s %s" $pin [join $values "  "]]
  }

  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# =============================================================================
# Gated macros
# =============================================================================
# Macros behind gates of their own (the top's training store) are hung in
# three steps. Each gate stands in the middle of its macros' clock pins, is
# hung ahead of the registers by the lead and the delays that follow it, and
# drives a buffer at each macro. The long gate nets are then repaired, the
# macros' arrival is measured, and the gates are hung again, earlier or
# later by what the lead was missed by.
proc hang_gated_macros {gate_clocks macro_clocks clock lead buffer delay} {
  set block [ord::get_db_block]
  dict for {net_name pins} $macro_clocks {
    set gate [[driver_of [$block findNet $net_name]] getInst]
    set xs {}
    set ys {}
    foreach pair $pins {
      lassign [iterm_center [[$block findInst [lindex $pair 0]] findITerm [lindex $pair 1]]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathfunc::max {*}$ys] + [ord::microns_to_dbu 4.0]}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  detailed_placement

  hang_clock_pins $gate_clocks  $clock [expr {$lead + $delay}]
  hang_clock_pins $macro_clocks $clock $lead $buffer
  repair_design

  set miss [macro_lead_miss $clock $lead]
  puts [format "clock: gated macros miss the lead by %+.1f ps, gates hung again" $miss]
  dict for {net_name pins} $gate_clocks {
    foreach pair $pins {
      [[$block findInst [lindex $pair 0]] findITerm [lindex $pair 1]] disconnect
    }
  }
  hang_clock_pins $gate_clocks $clock [expr {$lead + $delay + $miss}]
  puts [format "clock: gated macros miss the lead by %+.1f ps" [macro_lead_miss $clock $lead]]
}

# Mean arrival of the level's macro clock pins, less the mean register
# arrival less the lead, at the first corner; above 0 is late.
proc macro_lead_miss {clock lead} {
  estimate_parasitics -placement
  set corner    [lindex $::corners 0]
  set registers [dict values [dict get [register_arrivals $clock] $corner]]
  set mean      [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set times {}
  dict for {pin time} [dict get [register_arrivals $clock 1] $corner] {
    if {[[[[ord::get_db_block] findInst [file dirname $pin]] getMaster] getName] in $::macro_masters} {
      lappend times $time
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times] - ($mean - $lead)}
}
