# ==============================================================================
# eco_ports.tcl   Port stage of the six-lane top's closing ECO
# ==============================================================================
# On the repaired, routed top: the port paths that flat timing lists under
# their targets get external delays calibrated to that timing
# (eco_port_budgets.tcl), and setup and hold are then repaired on the
# extracted routes (PORT_REPAIR_TCL), with no margin, so that only those
# ports and any end that misses outright are worked on. The repair routes its
# own changes. The router's violations and antennas are counted after it,
# and the calibrated ports' slacks are written to PORT_REPORT.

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
source $::env(SET_RC)
set_dont_use $::env(DONT_USE)

# The updated kit has one set of extraction rules for every corner, so one
# extraction serves both.
proc extract_both {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SESSION_SPEF)
  read_spef -corner slow $::env(SESSION_SPEF)
  read_spef -corner fast $::env(SESSION_SPEF)
  file delete $::env(SESSION_SPEF)
}

extract_both
source [file join [file dirname [info script]] eco_port_budgets.tcl]
if {[llength $::port_budgets] == 0} {
  puts "port stage: no port under its flat target, no repair"
} else {
  source $::env(PORT_REPAIR_TCL)
  extract_both
}
port_budget_report $::env(PORT_REPORT)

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

write_db $::env(OUT_DB)
