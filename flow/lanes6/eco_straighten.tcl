# ==============================================================================
# eco_straighten.tcl   Repeaters of late paths put back on their line
# ==============================================================================
# The constraints take each port's reference at the register nearest the
# mean clock arrival when they are read. The repair sessions before this one
# hold both corners and read them before the wires are extracted, so they
# took another reference: the router read +8.0 ps where sign-off read
# -10.0 ps at three return clock gates' enables from sp_ret_ready (run
# L6-25), and a repair in sign-off's view found nothing to size there. The
# enable runs through repeaters that legalization set up to 31 um off the
# line between their neighbours. This session holds the slow corner alone
# and reads the extracted wires before the constraints, as sign-off does.
# On every path with less slack than STRAIGHT_SLACK, each repeater that
# drives one load and lies more than STRAIGHT_MIN um from the midpoint
# between its driver's pin and its load's pin moves to that midpoint. Paths
# that miss by less keep their repeaters, since the moves of a chain of
# hold buffers on a scan input made that path slower. The touched nets are
# routed again after this session.

source [file join [file dirname [info script]] .. eco changes.tcl]

foreach lib $::env(SLOW_CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
source $::env(SET_RC)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SESSION_SPEF)
read_spef $::env(SESSION_SPEF)
file delete $::env(SESSION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set before [instance_states]
set micron [$block getDbUnitsPerMicron]

proc find_instance {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return "NULL"
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ ""} $inst_name]]
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc pin_at {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [center [$iterm getInst]]
  }
  return [list [expr {$x / double($::micron)}] [expr {$y / double($::micron)}]]
}

# The pins on either side of a repeater: its input net's driver and its
# output net's load
proc neighbours {inst} {
  set sides {}
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend sides [pin_at $iterm]
    }
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sides [pin_at $iterm]
    }
  }
  return $sides
}

proc single_load_repeater {inst} {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1 && [llength [$net getBTerms]] == 0}]
}

set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $::env(STRAIGHT_SLACK)]
set lines [list [format "before: setup WNS %.1f ps, TNS %.1f ps, %d ends under %s ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [llength $ends] $::env(STRAIGHT_SLACK)]]

set moves [dict create]
foreach path_end $ends {
  set insts {}
  foreach pin [lreverse [[$path_end path] pins]] {
    set inst [find_instance $pin]
    if {$inst ne "NULL" && ([llength $insts] == 0 || [lindex $insts end] ne $inst)} {
      lappend insts $inst
    }
  }
  for {set k 1} {$k < [llength $insts] - 1} {incr k} {
    set inst [lindex $insts $k]
    if {[dict exists $moves [$inst getName]] || ![single_load_repeater $inst]} {
      continue
    }
    set sides [neighbours $inst]
    if {[llength $sides] != 2} {
      continue
    }
    lassign $sides from to
    lassign $from x0 y0
    lassign $to x1 y1
    lassign [center $inst] x y
    set x_to [expr {($x0 + $x1) / 2.0}]
    set y_to [expr {($y0 + $y1) / 2.0}]
    if {abs($x - $x_to) + abs($y - $y_to) > $::env(STRAIGHT_MIN)} {
      dict set moves [$inst getName] [list $inst $x $y $x_to $y_to]
    }
  }
}

dict for {name move} $moves {
  lassign $move inst x y x_to y_to
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  $inst setLocation [expr {round($x_to * $micron - $width / 2.0)}] [expr {round($y_to * $micron - $height / 2.0)}]
  $inst setPlacementStatus PLACED
  lappend lines [format "%s from %.1f, %.1f to %.1f, %.1f um" $name $x $y $x_to $y_to]
}
detailed_placement
check_placement
lappend lines "repeaters moved: [dict size $moves]"

set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out
puts "eco_straighten: [join $lines "\neco_straighten: "]"

write_changes $before $::env(CHANGES)
write_db $::env(OUT_DB)
