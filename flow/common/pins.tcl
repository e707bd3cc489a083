# ==============================================================================
# pins.tcl   Pin procedures: port bits by query, rows of pins
# ==============================================================================

# The bit names of a port, lowest index first: one name for a scalar port.
proc port_bits {name} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $bterm_name -> base index] && $base eq $name} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 911 "pins: the design has no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Pins of the names, evenly spread from x_start to x_end (um) on the north
# or south edge of the die, on one vertical layer.
proc place_pin_row {edge layer x_start x_end names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu)}]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set pitch [expr {$count > 1 ? ($x_end - $x_start) / ($count - 1) : 0.0}]
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Inserts each name of extra into names where its wanted x (um) falls, for a
# row spread evenly from x_start to x_end.
proc insert_by_position {names extra x_start x_end} {
  foreach {name x} $extra {
    set share [expr {($x - $x_start) / ($x_end - $x_start)}]
    set index [expr {int(round($share * [llength $names]))}]
    set names [linsert $names $index $name]
  }
  return $names
}
