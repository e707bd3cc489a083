# ==============================================================================
# report_slack.tcl   Slack of a routed block under one constraints file
# ==============================================================================
# One corner a session. With WORKING=working, the file is read as the flow
# reads the working constraints after the tree.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)
read_spef $::env(SPEF)

if {$::env(WORKING) eq "working"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Worst slack over all paths and over the port paths
# ------------------------------------------------------------------------------
proc port_slack {delay args} {
  set worst "none"
  foreach path [find_timing_paths -path_delay $delay {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return $worst
  }
  return [format "%.2f" $worst]
}

puts [format "slack %s setup %.2f hold %.2f in_setup %s in_hold %s out_setup %s out_hold %s" \
  $::env(LABEL) [sta::worst_slack -max] [sta::worst_slack -min] \
  [port_slack max -from [all_inputs]] [port_slack min -from [all_inputs]] \
  [port_slack max -to [all_outputs]] [port_slack min -to [all_outputs]]]
