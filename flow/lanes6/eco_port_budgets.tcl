# ==============================================================================
# eco_port_budgets.tcl   Port budgets of the six-lane top against flat timing
# ==============================================================================
# Sourced in a session of the routed top (lanes as their views) with the
# function mode's constraints and the slow and fast corners loaded. Flat
# timing (eco_flat_ports.tcl, one mode and corner a session) takes the port
# reference at the mean clock arrival of the whole hierarchy, about 50 ps
# before the top's own mean at SS, and listed the port paths that have less
# slack there than the targets. Here each listed port's external delay is set
# so that this session's worst slack on it equals the flat slack less the
# target, and the repair that follows then works on those ports alone:
#
#   hold from an input port    min input delay   slack(v) = slack(0) + v
#   setup to an output port    max output delay  slack(v) = slack(450) + 450 - v
#
# Each value is solved from a measured slack and measured again after it is
# set, and a port whose slack does not follow stops the session. A listed
# path of another kind that misses (setup from an input port, hold to an
# output port, or a path between registers) is no port budget's to move: it
# is written to the report as missed and left to sign-off, because the top
# goes on from this database with its setup miss listed. port_budget_report
# writes every calibrated port's slack after the repair, and those paths.

set port_hold_target  $::env(PORT_HOLD_TARGET)
set port_setup_target $::env(PORT_SETUP_TARGET)

# Worst flat slack of each listed port, by kind
set flat_slack [dict create]
set flat_path [dict create]
set ::port_unmoved {}
foreach path $::env(PORT_LISTS) {
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 6} {
      error "port budgets: unparsed line '$line' in $path"
    }
    lassign $line mode corner check start stop slack
    set start_port [expr {[string first / $start] < 0}]
    set stop_port [expr {[string first / $stop] < 0}]
    if {$check eq "hold" && $start_port && !$stop_port} {
      set key [list hold $start]
      set target $port_hold_target
    } elseif {$check eq "setup" && $stop_port && !$start_port} {
      set key [list setup $stop]
      set target $port_setup_target
    } elseif {$slack >= 0} {
      # Listed under the stage's targets, but of a kind that this stage does
      # not move and meeting timing: only reported.
      puts "port budgets: $check from $start to $stop ($mode $corner) at $slack ps, left as it is"
      continue
    } else {
      puts "port budgets: $check from $start to $stop ($mode $corner) misses by $slack ps, a kind this stage cannot move, left to sign-off"
      lappend ::port_unmoved [list $mode $corner $check $start $stop $slack]
      continue
    }
    if {$slack >= $target} {
      continue
    }
    if {![dict exists $flat_slack $key] || $slack < [dict get $flat_slack $key]} {
      dict set flat_slack $key $slack
      dict set flat_path $key [list $mode $corner $check $start $stop $slack]
    }
  }
  close $handle
}

# A reset input has hold paths in shift mode alone, to its synchronizer's
# first stage, so this session of function mode has no path to calibrate on
# it: its flat miss is reported and left to sign-off.
dict for {key flat} $flat_slack {
  lassign $key kind port
  if {$kind eq "hold"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $ends] == 0} {
    puts "port budgets: $kind on $port has no path in function mode, left to sign-off"
    lappend ::port_unmoved [dict get $flat_path $key]
    set flat_slack [dict remove $flat_slack $key]
  }
}
puts "port budgets: [dict size $flat_slack] ports under their targets in flat timing"

# Worst slack of one kind on one port in this session, with its clock
proc port_slack {kind port} {
  if {$kind eq "hold"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay min \
                -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay max \
                -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $ends] == 0} {
    error "port budgets: no $kind path on $port"
  }
  set end [lindex $ends 0]
  set clock [expr {$kind eq "hold" ? [get_property $end startpoint_clock] : [get_property $end endpoint_clock]}]
  return [list [get_property $end slack] [get_name $clock]]
}

# The reference of each clock, taken once, before any delay changes
set port_reference [dict create]
proc set_port_delay {kind port clock value} {
  if {![dict exists $::port_reference $clock]} {
    dict set ::port_reference $clock [at_mean_arrival $clock]
  }
  if {$kind eq "hold"} {
    set_input_delay {*}[dict get $::port_reference $clock] -min $value [get_ports $port]
  } else {
    set_output_delay {*}[dict get $::port_reference $clock] -max $value [get_ports $port]
  }
}

# Three passes over all listed ports, so that timing is brought up to date
# three times and not once a port: the slack as read, the slack at the
# probe delay (0 for an input's minimum, 450 ps for an output's maximum),
# and the slack at the solved delay.
set before [dict create]
set clocks [dict create]
dict for {key flat} $flat_slack {
  lassign [port_slack {*}$key] slack clock
  dict set before $key $slack
  dict set clocks $key $clock
}
dict for {key flat} $flat_slack {
  lassign $key kind port
  set_port_delay $kind $port [dict get $clocks $key] [expr {$kind eq "hold" ? 0 : 450}]
}
set values [dict create]
dict for {key flat} $flat_slack {
  lassign $key kind port
  set target [expr {$kind eq "hold" ? $port_hold_target : $port_setup_target}]
  set aim [expr {$flat - $target}]
  set base [lindex [port_slack $kind $port] 0]
  dict set values $key [expr {$kind eq "hold" ? $aim - $base : 450 + $base - $aim}]
}
dict for {key flat} $flat_slack {
  lassign $key kind port
  set_port_delay $kind $port [dict get $clocks $key] [dict get $values $key]
}
set ::port_budgets {}
dict for {key flat} $flat_slack {
  lassign $key kind port
  set target [expr {$kind eq "hold" ? $port_hold_target : $port_setup_target}]
  set aim [expr {$flat - $target}]
  set value [dict get $values $key]
  set now [lindex [port_slack $kind $port] 0]
  if {abs($now - $aim) > 0.5} {
    error [format "port budgets: %s on %s reads %.1f ps with a delay of %.1f ps, not the %.1f ps aimed at" \
             $kind $port $now $value $aim]
  }
  lappend ::port_budgets [list $kind $port [dict get $clocks $key] $flat [dict get $before $key] $value $now]
}

proc port_budget_report {path} {
  set handle [open $path w]
  puts $handle [format "%-6s %-22s %-8s %9s %9s %9s %9s %9s" kind port clock flat top delay aim after]
  set missed 0
  foreach entry $::port_budgets {
    lassign $entry kind port clock flat before value aim
    set after [lindex [port_slack $kind $port] 0]
    if {$after < 0} {
      incr missed
    }
    puts $handle [format "%-6s %-22s %-8s %9.1f %9.1f %9.1f %9.1f %9.1f" \
                    $kind $port $clock $flat $before $value $aim $after]
  }
  puts $handle "[llength $::port_budgets] ports, $missed still under their flat targets"
  foreach entry $::port_unmoved {
    lassign $entry mode corner check start stop slack
    puts $handle [format "missed %s %s %s from %s to %s at %.1f ps in flat timing, not moved" \
                    $mode $corner $check $start $stop $slack]
  }
  puts $handle "[llength $::port_unmoved] listed paths of other kinds missed, left to sign-off"
  close $handle
  puts "port budgets: [llength $::port_budgets] ports, $missed still under their flat targets,\
    [llength $::port_unmoved] paths of other kinds missed"
  return $missed
}
