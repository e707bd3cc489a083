# ==============================================================================
# repair.tcl   Setup and hold repair on the updated wire estimates
# ==============================================================================
# Estimates use the platform's wire values with the update's M1 to M5
# capacitance on top, and the banned cells are dont-use. Only the cells that
# repair adds or resizes are legalized.

source [file join [file dirname [info script]] changes.tcl]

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

set block [ord::get_db_block]
set before [instance_states]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Setup repair before routing would otherwise resize cells all over the die
# for area, so it runs only where the margin is missed, on the failing paths.
repair_design
if {[sta::worst_slack -max] < $::env(SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_ARGS)
}
if {[sta::worst_slack -min] < $::env(HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# Legalize what repair changed
# ------------------------------------------------------------------------------
set after [instance_states]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [dict get $after $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

write_changes $before $::env(CHANGES)
write_db $::env(OUT_DB)
