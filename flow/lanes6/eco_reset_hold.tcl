# ==============================================================================
# eco_reset_hold.tcl   Reset inputs' shift-mode hold, last stage of the ECO
# ==============================================================================
# In shift mode the reset synchronizers are bypassed, so both resets reach
# their first stages as data, timed against clk from the port reference. In
# function mode those paths are asynchronous (hold false, a bounded delay
# alone), so the port stage, which calibrates ports in a function-mode
# session, has no path to move on them. Flat timing takes the port reference
# at the mean clock arrival of the whole hierarchy, which at FF comes about
# 17 ps before the top's own (port stage of run L6-25: spill data inputs at
# -13.7 ps flat against +3.1 ps in the top), and on L6-25 it read hold from
# axi_aresetn to the control reset synchronizer's first stage at -10.0 ps
# where the top's shift-mode repair had aimed at +3 ps.
#
# Here, in a session of the top with shift mode's constraints at both
# corners, each reset input's minimum delay is set RESET_HOLD_MARGIN ps
# before the reference, hold and setup are repaired on the extracted routes
# with no margin (PORT_REPAIR_TCL), and the constraint's own value is set
# back. Each reset input's worst hold slack, at the fast corner with the
# constraint's value against the reference of the extracted routes, is
# written to REPORT before and after. The repair
# routes its own changes; the router's violations and antennas are counted
# after it.

define_corners slow fast
foreach lib $::env(SLOW_CORNER_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_CORNER_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(SET_RC)
set_dont_use $::env(DONT_USE)

set margin $::env(RESET_HOLD_MARGIN)
set reset_inputs [get_ports $::env(RESET_PORTS)]
if {[llength $reset_inputs] != [llength $::env(RESET_PORTS)]} {
  error "reset hold: not every port of '$::env(RESET_PORTS)' is in the design"
}

# The updated kit has one set of extraction rules for every corner, so one
# extraction serves both.
proc extract_both {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SESSION_SPEF)
  read_spef -corner slow $::env(SESSION_SPEF)
  read_spef -corner fast $::env(SESSION_SPEF)
  file delete $::env(SESSION_SPEF)
}

# Worst hold slack from one port at the fast corner, with its endpoint
proc reset_hold {port} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay min -corner fast \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "reset hold: no hold path from $port in shift mode"
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

# The reference is taken on the extracted routes, as sign-off takes it, and
# the reset inputs' minimum delay is set on it at the constraint's value
# before the first reading
extract_both
set reference [at_mean_arrival clk]
set_input_delay {*}$reference -min 0 $reset_inputs
set before [dict create]
foreach port $::env(RESET_PORTS) {
  dict set before $port [reset_hold $port]
}

set_input_delay {*}$reference -min [expr {-$margin}] $reset_inputs
puts "reset hold: [llength $reset_inputs] reset inputs repaired with $margin ps more"
source $::env(PORT_REPAIR_TCL)
set_input_delay {*}$reference -min 0 $reset_inputs
extract_both

set handle [open $::env(REPORT) w]
puts $handle [format "%-12s %9s %9s   %s" port before after endpoint]
set missed 0
foreach port $::env(RESET_PORTS) {
  lassign [dict get $before $port] slack_before end_before
  lassign [reset_hold $port] slack_after end_after
  if {$slack_after < $margin} {
    incr missed
  }
  puts $handle [format "%-12s %9.1f %9.1f   %s" $port $slack_before $slack_after $end_after]
}
puts $handle "[llength $::env(RESET_PORTS)] reset inputs, $missed under $margin ps of hold at FF in this session"
close $handle
puts "reset hold: $missed of [llength $::env(RESET_PORTS)] reset inputs under $margin ps at FF"

drt::check_drc -output_file $::env(DRC_REPORT)
set handle [open $::env(DRC_REPORT)]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "route: $violations router violations"
if {$violations > 0} {
  error "route: $violations router violations left, see $::env(DRC_REPORT)"
}
set antennas [check_antennas]
if {$antennas > 0} {
  error "route: $antennas antenna violations left"
}
if {$missed > 0} {
  error "reset hold: $missed reset inputs under $margin ps of hold at FF, see $::env(REPORT)"
}

write_db $::env(OUT_DB)
