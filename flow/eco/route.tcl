# ==============================================================================
# route.tcl   Incremental global and detailed route of the changed nets
# ==============================================================================
# The wires of every net that an earlier stage touched are destroyed inside
# the incremental session, so global routing plans them again and the
# detailed router wires them from their new guides. The router may stop on
# a pin without an access point in a net that no stage touched: such nets
# are listed in ROUTE_EXTRA_NETS, and their wires go too.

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
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers 0.25
set_routing_layers -signal $layers -clock $::env(CLOCK_ROUTING_LAYERS)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
global_route -start_incremental
set destroyed 0
foreach name [concat [read_changes $::env(PREVIOUS_CHANGES) net] $::env(ROUTE_EXTRA_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route: wires of $destroyed nets destroyed"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route, then repair on the extracted routes
# ------------------------------------------------------------------------------
detailed_route -droute_end_iter 64 -verbose 1
if {[info exists ::env(POST_ROUTE_TCL)]} {
  source $::env(POST_ROUTE_TCL)
}

# ------------------------------------------------------------------------------
# Rules and antennas of the final wires
# ------------------------------------------------------------------------------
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
