# ==============================================================================
# flat_timing.tcl   Flat setup and hold of one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
set faults [count_unannotated [file join $report_dir unannotated.txt]]
set label "$::env(FLAT_MODE) $::env(FLAT_CORNER)"

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set endpoints [sta::endpoint_count]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {![string is double -strict $worst]} {
    puts "FAIL $label $check: no timed path"
    incr faults
    continue
  }
  set failing [sta::endpoint_violation_count $side]
  puts [format "%-12s %-5s wns %8.1f ps  tns %10.1f ps  %d failing endpoints" \
    $label $check $worst $total $failing]
  if {$worst < 0} {
    puts [format "FAIL %s %s slack %.1f ps" $label $check $worst]
    incr faults
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end \
    > [file join $report_dir ${check}_endpoints.txt]
  report_checks -path_delay $side -fields {fanout cap slew} -digits 1 \
    > [file join $report_dir ${check}_path.txt]
}

if {$faults} {
  puts "FAIL flat timing $label: $faults faults"
  exit 1
}
puts "PASS flat timing $label: $endpoints endpoints"
