# ==============================================================================
# place_pins.tcl   Top pins from the pin order
# ==============================================================================
# The generator turns the pin order into places on M7 tracks clear of the
# supply straps. Every port must get one.

source $::env(TOP_FLOORPLAN_DIR)/pins.tcl

set block [ord::get_db_block]
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 961 "place pins: [llength $missing] ports have no place, such as [lrange $missing 0 4]"
}
utl::info FLW 962 "place pins: [llength [$block getBTerms]] ports placed"
