# ==============================================================================
# eco_vt.tcl   Threshold swap on the routed six-lane top
# ==============================================================================
# A step of the closing ECO that changes no wire (the first and the last): the kit's LVT and SLVT cells of one
# size have the same outline, pins and blockages and differ only in their
# threshold layers, so a cell swapped for its SLVT twin keeps its place and
# every route. Timing is read on the routed top's extracted parasitics of
# the slow and fast corners.
#
#   1 Setup: in rounds, every LVT logic cell on the worst path to each end
#     that misses the setup margin takes its SLVT twin.
#   2 Hold: a swapped cell on a path that then misses the hold margin at
#     either corner goes back to LVT.
#   3 Slew: the driver of each pin whose slew comes within the slew target
#     of the Liberty limit takes its SLVT twin.
#
# Flip-flops, clock gates, latches and the clock tree keep their cells, so
# clock latencies stay as built. Twins that SWAP_DONT_USE names (the kit
# update's banned cells among them) are never taken.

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

set block [ord::get_db_block]
set db [ord::get_db]
if {[info exists ::env(IN_DEF)]} {
  write_def $::env(IN_DEF)
}
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
set before [instance_states]

# ------------------------------------------------------------------------------
# Cells that may change
# ------------------------------------------------------------------------------
proc banned {name} {
  foreach pattern $::env(SWAP_DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The SLVT twin of an LVT logic cell, or "" where the cell must stay
proc twin_of {inst suffix_from suffix_to} {
  set name [[$inst getMaster] getName]
  if {![string match "*_ASAP7_75t_$suffix_from" $name] || [$inst isDoNotTouch]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $name]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [string range $name 0 end-[string length $suffix_from]]$suffix_to
  if {$suffix_to eq "SL" && [banned $twin]} {
    return ""
  }
  set master [$::db findMaster $twin]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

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

# Logic instances of a path, from its end back to its launching register or
# input port; the register and the clock tree behind it are left out.
proc path_instances {path_end} {
  set insts {}
  set first 1
  foreach pin [[$path_end path] pins] {
    set inst [find_instance $pin]
    if {$inst eq "NULL"} {
      if {!$first} {
        break
      }
      continue
    }
    set master [[$inst getMaster] getName]
    if {!$first && [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
      break
    }
    set first 0
    lappend insts $inst
  }
  return [lsort -unique $insts]
}

proc summary {label} {
  set slvt 0
  set logic 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr logic
    if {[string match "*_ASAP7_75t_SL" $name]} {
      incr slvt
    }
  }
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d of %d standard cells SLVT" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $slvt $logic]
  puts "eco_vt: $line"
  return $line
}

set lines [list [summary "before"]]

# ------------------------------------------------------------------------------
# 1 Setup
# ------------------------------------------------------------------------------
set swapped [dict create]
for {set round 1} {$round <= $::env(MAX_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max $setup_margin]
  set count 0
  foreach path_end $ends {
    foreach inst [path_instances $path_end] {
      set master [twin_of $inst L SL]
      if {$master ne ""} {
        dict set swapped [$inst getName] 1
        $inst swapMaster $master
        incr count
      }
    }
  }
  lappend lines [summary "setup round $round, [llength $ends] ends under the margin, $count cells swapped"]
  if {$count == 0} {
    break
  }
}

# ------------------------------------------------------------------------------
# 2 Hold
# ------------------------------------------------------------------------------
for {set round 1} {$round <= $::env(MAX_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max $hold_margin]
  set count 0
  foreach path_end $ends {
    foreach inst [path_instances $path_end] {
      if {[dict exists $swapped [$inst getName]]} {
        $inst swapMaster [twin_of $inst SL L]
        dict unset swapped [$inst getName]
        incr count
      }
    }
  }
  lappend lines [summary "hold round $round, [llength $ends] ends under the margin, $count cells back to LVT"]
  if {$count == 0} {
    break
  }
}

# ------------------------------------------------------------------------------
# 3 Slew
# ------------------------------------------------------------------------------
# The Liberty limit is taken down to the target for this step alone, and the
# drivers of the pins over it take their twins. The test and scan enables'
# trees are held constant in each mode, which would hide their slews, so
# their case analysis is lifted for this step.
unset_case_analysis [get_ports {test_mode scan_en}]
set_max_transition $::env(SLEW_TARGET) [current_design]
set slew_report [file rootname $::env(REPORT)]_slew.rpt
report_check_types -max_slew -violators > $slew_report
set handle [open $slew_report]
set count 0
set pins 0
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  incr pins
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    error "eco_vt: slew report names $pin_name, which is neither a pin nor a port"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [find_instance $driver]
    if {$inst eq "NULL"} {
      continue
    }
    set master [twin_of $inst L SL]
    if {$master ne ""} {
      dict set swapped [$inst getName] 1
      $inst swapMaster $master
      incr count
    }
  }
}
close $handle
set slew_after [file rootname $::env(REPORT)]_slew_after.rpt
report_check_types -max_slew -violators > $slew_after
set handle [open $slew_after]
set left [regexp -all -line {\(VIOLATED\)$} [read $handle]]
close $handle
set_case_analysis 0 [get_ports {test_mode scan_en}]
lappend lines [summary "slew, $pins pins over $::env(SLEW_TARGET) ps, $count drivers swapped, $left pins over it after"]

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------
set changed 0
set out [open $::env(CHANGES) w]
set after [instance_states]
dict for {name state} $after {
  set old [dict get $before $name]
  if {$old eq $state} {
    continue
  }
  if {[lrange $old 1 end] ne [lrange $state 1 end]} {
    error "eco_vt: $name changed more than its cell"
  }
  puts $out "$name [lindex $old 0] [lindex $state 0]"
  incr changed
}
close $out
if {[dict size $before] != [dict size $after]} {
  error "eco_vt: the instance count changed"
}
lappend lines "cells swapped in all: $changed"

set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out
puts "eco_vt: [join $lines "\neco_vt: "]"

write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
