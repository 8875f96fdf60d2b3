# =============================================================================
# pins.tcl : ordered pin rows along a die edge
# =============================================================================

# Bits of a port, least significant first, found in the design by name.
proc port_bits {port} {
  set block [ord::get_db_block]
  set single [$block findBTerm $port]
  if {$single ne "NULL"} {
    return [list $port]
  }
  set bits {}
  for {set index 0} {[$block findBTerm "$port\[$index\]"] ne "NULL"} {incr index} {
    lappend bits "$port\[$index\]"
  }
  if {[llength $bits] == 0} {
    error "pins: no port $port"
  }
  return $bits
}

# All bits of a list of ports, in the order given.
proc port_list {ports} {
  set names {}
  foreach port $ports {
    lappend names {*}[port_bits $port]
  }
  return $names
}

# Pins spread evenly from one point of an edge to another, in the order
# given, taking the layers in turn so that neighbours on one layer stand two
# places apart. An edge is south (x runs east) or west (y runs south).
proc place_pin_row {edge names from to layers} {
  set count [llength $names]
  set step  [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch -- $edge {
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
      default { error "pins: no edge $edge" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
