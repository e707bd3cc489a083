# ==============================================================================
# report_routed.tcl   Timing and clock tree of a routed stage, one corner
# ==============================================================================
# One corner and one mode a session, with the stage's extracted parasitics.
# The committed constraints are read with the tree built, so port delays
# count from the mean register arrival as at sign-off.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set report $::env(REPORT)
set out [open $report w]
puts $out "corner $::env(CORNER_NAME) constraints [file tail $::env(SDC)]"

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
puts $out [format "setup wns %8.1f ps  tns %10.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $out [format "hold  wns %8.1f ps  tns %10.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# ------------------------------------------------------------------------------
# Clock arrival at the registers and at the macros
# ------------------------------------------------------------------------------
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

proc arrival_range {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
               [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

set registers {}
set macros {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}
lassign [arrival_range $registers] early_min early_max late_min late_max
puts $out [format "registers %d: clock arrival early %.1f to %.1f ps, late %.1f to %.1f ps" \
  [llength $registers] $early_min $early_max $late_min $late_max]
puts $out [format "register insertion %.1f to %.1f ps (mean of early and late), spread %.1f ps" \
  [expr {($early_min + $late_min) / 2}] [expr {($early_max + $late_max) / 2}] \
  [expr {($early_max + $late_max) / 2 - ($early_min + $late_min) / 2}]]
foreach pin $macros {
  puts $out [format "macro %s: clock arrival early %.1f, late %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $out

# ------------------------------------------------------------------------------
# Paths and limits
# ------------------------------------------------------------------------------
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
