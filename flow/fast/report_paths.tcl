# ==============================================================================
# report_paths.tcl   Headroom paths of the speed grade, one corner
# ==============================================================================

# Timed flat across the hierarchy with the flat check's loader, or a level's
# database on the given parasitics
if {[info exists ::env(FLAT_LOAD)]} {
  source $::env(FLAT_LOAD)
  set ::env(PATHS_DB) "$::env(FLAT_TOP) and its lanes, flat"
  set wires "extracted"
} else {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_db $::env(PATHS_DB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "extracted, [file tail $::env(SPEF)]"
  } elseif {$::env(GUIDES) ne ""} {
    source $::env(SET_RC)
    read_guides $::env(GUIDES)
    estimate_parasitics -global_routing
    set wires "global route estimate"
  } else {
    source $::env(SET_RC)
    estimate_parasitics -placement
    set wires "placement estimate"
  }
}

set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER_NAME) design $::env(PATHS_DB) wires $wires"

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------
proc register_pins {pattern pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set found [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
      if {[llength $found]} {
        lappend pins $found
      }
    }
  }
  return $pins
}

proc register_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  return $cells
}

if {$::env(PATHS_LEVEL) eq "lane"} {
  set groups [list \
    head_to_count   [register_cells {u_unpacker.head*}] [register_pins {u_unpacker.count*} D]]
} else {
  set payload_d [concat [register_pins {u_return_aligner.gen_output*.output_data*} D] \
    [register_pins {u_return_aligner.sp_ret_tag*} D] \
    [register_pins {u_return_aligner.sp_ret_last*} D] \
    [register_pins {u_return_aligner.sp_ret_error*} D]]
  set groups [list \
    fetch_count_to_slot_state [register_cells {u_tile_allocator.fetch_count*}] \
                              [register_pins {u_tile_allocator.slot_state*} D] \
    ret_ready_to_gate_enable  [get_ports sp_ret_ready] \
                              [register_pins {u_return_aligner.gen_output*.u_gate.u_icg} ENA] \
    done_ready_to_status      [get_ports sp_done_ready] \
                              [register_pins {u_tile_allocator.status_count*} D] \
    payload_d                 {} $payload_d \
    return_outputs            {} [get_ports {sp_ret_data* sp_ret_tag* sp_ret_last sp_ret_error sp_ret_valid}]]
}

# ------------------------------------------------------------------------------
# Worst setup slack of each group, then its worst path
# ------------------------------------------------------------------------------
proc group_paths {from to} {
  if {[llength $from]} {
    return [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  }
  return [find_timing_paths -to $to -path_delay max -group_path_count 1]
}

puts $out [format "%-26s %6s %10s  %s" group ends "setup ps" "worst endpoint"]
foreach {name from to} $groups {
  if {![llength $to]} {
    puts $out [format "%-26s %6d %10s  %s" $name 0 - "FAIL no endpoint found"]
    continue
  }
  set worst 1e30
  set worst_pin -
  foreach path [group_paths $from $to] {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name [get_property $path endpoint]]
    }
  }
  puts $out [format "%-26s %6d %10.1f  %s" $name [llength $to] $worst $worst_pin]
}

puts $out ""
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  puts $out [format "worst %s slack %.1f ps at %s" $kind [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $out

foreach {name from to} $groups {
  if {![llength $to]} {
    continue
  }
  set out [open $::env(REPORT) a]
  puts $out "\n== $name, setup"
  close $out
  if {[llength $from]} {
    report_checks -from $from -to $to -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
  } else {
    report_checks -to $to -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
  }
}
set out [open $::env(REPORT) a]
puts $out "\n== worst paths, setup"
close $out
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
