# ==============================================================================
# report_placed.tcl   Timing of a placed stage at the slow corner
# ==============================================================================

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(SDC)
source $::env(SET_RC)
estimate_parasitics -placement

set report $::env(REPORT)
set out [open $report w]
puts $out "wns [format %.1f [sta::worst_slack -max]] ps"
puts $out "tns [format %.1f [sta::total_negative_slack -max]] ps"
puts $out "hold [format %.1f [sta::worst_slack -min]] ps (ideal clocks, before hold repair)"
close $out

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
