# ==============================================================================
# eco_chains.tcl   Piled-up repeater chains taken out of late paths
# ==============================================================================
# Where a net ran over a lane, the repeaters that placement's repair spaced
# along it were legalized off the lane, into the spine's rows at its edge,
# and piled up there: one return output path ran through 26 buffers within
# 19 um, and 545 ps went in them. On each path that misses the setup
# margin, a run of at least CHAIN_LENGTH repeaters in a row, each driving
# only the next but the last, that lies within a box of CHAIN_SPAN um
# (half perimeter) loses all its repeaters but the last, which keeps driving
# the run's far load. The nets that lose a repeater are routed again in the
# next stage, and the repair on the extracted routes there sizes what needs
# it. Fillers are taken out for that repair and put back at the end.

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
set before [instance_states]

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

# A repeater: a buffer or delay cell of the data path, outside the clock tree
proc repeater {inst} {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && ($net eq "NULL" || [$net getSigType] ne "SIGNAL")} {
      return 0
    }
  }
  return 1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc span {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dbu [[$::block getTech] getDbUnitsPerMicron]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# Runs of repeaters along a path, from its start to its end
proc chains {path_end} {
  set insts {}
  foreach pin [lreverse [[$path_end path] pins]] {
    set inst [find_instance $pin]
    if {$inst ne "NULL" && [string match */Y [get_full_name $pin]]} {
      lappend insts $inst
    }
  }
  set runs {}
  set run {}
  foreach inst $insts {
    if {[repeater $inst]} {
      lappend run $inst
    } else {
      if {[llength $run] > 0} {
        lappend runs $run
      }
      set run {}
    }
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $::env(SETUP_MARGIN)]
set remove [dict create]
set chain_count 0
foreach path_end $ends {
  foreach run [chains $path_end] {
    if {[llength $run] < $::env(CHAIN_LENGTH) || [span $run] > $::env(CHAIN_SPAN)} {
      continue
    }
    set single 1
    foreach inst [lrange $run 0 end-1] {
      if {[load_count [output_net $inst]] != 1} {
        set single 0
      }
    }
    if {!$single} {
      continue
    }
    set new 0
    foreach inst [lrange $run 0 end-1] {
      if {![dict exists $remove [$inst getName]]} {
        dict set remove [$inst getName] 1
        set new 1
      }
    }
    if {$new} {
      incr chain_count
      puts [format "eco_chains: %d repeaters within %.1f um, %s to %s" [llength $run] [span $run] \
              [[lindex $run 0] getName] [[lindex $run end] getName]]
    }
  }
}

set lines [list [format "before: setup WNS %.1f ps, TNS %.1f ps, %d ends under the margin" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [llength $ends]]]
set names [dict keys $remove]
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
lappend lines "chains: $chain_count, repeaters removed: [llength $names]"
set removed_now [expr {[dict size $before] - [dict size [instance_states]]}]
if {$removed_now != [llength $names]} {
  error "eco_chains: [llength $names] repeaters named, $removed_now instances removed"
}

# Fillers leave room for the repair of the next stage.
remove_fillers

set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out
puts "eco_chains: [join $lines "\neco_chains: "]"

write_changes $before $::env(CHANGES)
write_db $::env(OUT_DB)
