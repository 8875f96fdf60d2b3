# =============================================================================
# slvt_share.tcl : SLVT share of a netlist's cells
# =============================================================================

set check slvt_share
source scripts/read_netlist.tcl

# =============================================================================
# Count
# =============================================================================
# Macros, the lanes at the top, fill, taps and decaps are not counted. Every
# other cell must carry the kit's threshold suffix.
set limit_pct 32.0
set cells     0
set slvt      0
set unknown   {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  incr cells
  if {$vt eq "SL"} {
    incr slvt
  }
}

# =============================================================================
# Verdict
# =============================================================================
if {[llength $unknown] > 0} {
  puts "$check $level: FAIL, [llength $unknown] cells of no known threshold, such as [lindex $unknown 0]"
  exit 1
}
if {$cells == 0} {
  puts "$check $level: FAIL, no cells in $netlist"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set text  [format "%.1f%% SLVT, %d of %d cells (limit %.0f%%), %s" $share $slvt $cells $limit_pct $netlist]
if {$share > $limit_pct} {
  puts "$check $level: FAIL $text"
  exit 1
}
puts "$check $level: PASS $text"
