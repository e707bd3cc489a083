# ==============================================================================
# eco_slew.tcl   Larger buffers on test-mode nets over their slew limit
# ==============================================================================
# test_mode and the clock gates' scan enable are constants in both modes, so
# the repair leaves their nets alone (RSZ-9702), and the closing ECO's
# threshold swaps keep each driver's size. On the routed top one buffer of
# test_mode drove lane 3's pin and four clock gates at 421 ps of slew against
# the lane pin's limit of 281 ps (run L6-25). Every buffer that drives a pin
# over its limit on the routed parasitics takes the next size up, a round
# at a time, up to SLEW_ROUNDS rounds. A hold buffer there counts as the
# smallest size.

source [file join [file dirname [info script]] .. eco changes.tcl]

define_corners slow fast
foreach lib $::env(SLOW_CORNER_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_CORNER_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# Sign-off checks slew on these constant nets too, and timing skips them
# under case analysis, so the constants are taken off for this check.
foreach port [all_inputs] {
  unset_case_analysis $port
}

set block [ord::get_db_block]
set before [instance_states]
set sizes $::env(SLEW_SIZES)

# Drivers of the nets that hold a pin over its slew limit
proc slow_drivers {} {
  set drivers [dict create]
  sta::with_output_to_variable report {report_check_types -max_slew -violators}
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

set lines {}
for {set round 1} {$round <= $::env(SLEW_ROUNDS)} {incr round} {
  set resized 0
  foreach name [slow_drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^((?:BUF|HB)[0-9a-z]+)_ASAP7_75t_(L|SL)$} $master -> size vt]} {
      continue
    }
    set at [lsearch -exact $sizes $size]
    if {$at < 0 || $at == [llength $sizes] - 1} {
      continue
    }
    set bigger [lindex $sizes [expr {$at + 1}]]_ASAP7_75t_$vt
    replace_cell $inst $bigger
    lappend lines "round $round: [$inst getName] $master to $bigger"
    incr resized
  }
  if {$resized == 0} {
    break
  }
}

set left [llength [slow_drivers]]
lappend lines "drivers still over after the rounds: $left"
detailed_placement
check_placement

set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out
puts "eco_slew: [join $lines "\neco_slew: "]"

write_changes $before $::env(CHANGES)
write_db $::env(OUT_DB)
