# =============================================================================
# clock_gating.tcl : gated flip-flop share and lane root gate
# =============================================================================

set check clock_gating
source scripts/read_netlist.tcl

set limit_pct 90.0
set faults    {}

proc fault {text} {
  lappend ::faults $text
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]
}

# Output pin that drives a net, or "" where a port or nothing drives it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Walks from a pin's net up through buffers and clock gates, and returns the
# port reached (or "" for none) and the gates passed.
proc trace_up {iterm} {
  set net   [$iterm getNet]
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gates]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [input_net $inst]
    } else {
      break
    }
  }
  return [list "" $gates]
}

# Pins that a net reaches through buffers.
proc loads_down {net} {
  set loads {}
  set nets  [list $net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# =============================================================================
# Gated share
# =============================================================================
set flops      0
set gated      0
set deep       0
set ungated    {}
set unclocked  {}

foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  incr flops
  lassign [trace_up [$inst findITerm CLK]] port gates
  if {$port eq ""} {
    lappend unclocked [$inst getName]
  }
  if {[llength $gates] > 0} {
    incr gated
  } else {
    lappend ungated [$inst getName]
  }
  if {[llength $gates] > 1} {
    incr deep
  }
}

if {$flops == 0} {
  puts "$check $level: FAIL, no flip-flops in $netlist"
  exit 1
}
if {[llength $unclocked] > 0} {
  fault "[llength $unclocked] flip-flops reach no clock port, such as [lindex $unclocked 0]"
}
set share [expr {100.0 * $gated / $flops}]
if {$share < $limit_pct} {
  fault [format "%.1f%% of flip-flops gated, limit %.0f%%, ungated such as %s" $share $limit_pct [lindex $ungated 0]]
}

# =============================================================================
# Lane root gate
# =============================================================================
# The lane's clock port feeds, apart from buffers, exactly one clock gate and
# the register that drives its enable. The gate's test enable comes straight
# from test_mode.
if {$level eq "fdeq_lane"} {
  set clock_net [[$block findBTerm clk] getNet]
  set roots     {}
  set registers {}
  set others    {}
  foreach iterm [loads_down $clock_net] {
    set inst [$iterm getInst]
    if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend roots $inst
    } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $inst
    } else {
      lappend others "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }

  if {[llength $roots] != 1} {
    fault "clk feeds [llength $roots] clock gates, one expected"
  } else {
    set root [lindex $roots 0]
    set enable_driver [driver_of [[$root findITerm ENA] getNet]]
    while {$enable_driver ne "" && [is_buffer [$enable_driver getInst]]} {
      set enable_driver [driver_of [input_net [$enable_driver getInst]]]
    }
    set enable_register [expr {$enable_driver eq "" ? "" : [$enable_driver getInst]}]
    foreach register $registers {
      if {$register ne $enable_register} {
        lappend others "[$register getName]/CLK"
      }
    }
    if {$enable_register eq "" || $enable_register ni $registers} {
      fault "the root gate [$root getName] takes its enable from no register on clk"
    }
    lassign [trace_up [$root findITerm SE]] test_port
    if {$test_port ne "test_mode"} {
      fault "the root gate's test enable does not come from test_mode"
    }
  }
  if {[llength $others] > 0} {
    fault "clk also feeds [llength $others] pins beside the root gate, such as [lindex $others 0]"
  }
  set root_text ", root gate [expr {[llength $roots] == 1 ? [[lindex $roots 0] getName] : "missing"}]"
}

# =============================================================================
# Lane clock pins at the top
# =============================================================================
# Each lane's clock pin sits on the free clk_core, so the lane's own root gate
# is the first gate of its flip-flops.
if {$level eq "fdeq_slice"} {
  set lanes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fdeq_lane"} {
      continue
    }
    incr lanes
    lassign [trace_up [$inst findITerm clk]] port gates
    if {$port ne "clk_core" || [llength $gates] > 0} {
      fault "lane [$inst getName] is clocked from '$port' through [llength $gates] gates, not from the free clk_core"
    }
  }
  if {$lanes != 4} {
    fault "$lanes lanes, four expected"
  }
  set root_text ", $lanes lanes on the free clk_core"
}

# =============================================================================
# Verdict
# =============================================================================
set text [format "%.1f%% of %d flip-flops gated (limit %.0f%%), %d behind two gates or more%s, %s" \
  $share $flops $limit_pct $deep $root_text $netlist]
foreach line $faults {
  puts "$check $level: $line"
}
if {[llength $faults] > 0} {
  puts "$check $level: FAIL $text"
  exit 1
}
puts "$check $level: PASS $text"
