# ==============================================================================
# place_lanes.tcl   Eight lanes in two rows around the spine
# ==============================================================================
# Column c holds lane 2c in the north row, mirrored about the x axis, and lane
# 2c+1 in the south row, so every lane's pin edge faces the spine. The places
# come from the floorplan generator; place_macro puts each copy on track.

source $::env(TOP_FLOORPLAN_DIR)/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_MASTER)} {
    continue
  }
  set name [$inst getName]
  if {![regexp {gen_lane\\?\[([0-9]+)\\?\]} $name -> lane] || ![dict exists $::floorplan_lanes $lane]} {
    utl::error FLW 941 "place lanes: no place for $name"
  }
  lassign [dict get $::floorplan_lanes $lane] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  utl::info FLW 942 [format "place lanes: %s %s at %.3f %.3f to %.3f %.3f" $name $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  lappend placed $lane
}

if {[lsort -integer $placed] ne [lsort -integer [dict keys $::floorplan_lanes]]} {
  utl::error FLW 943 "place lanes: placed lanes [lsort -integer $placed] of [dict keys $::floorplan_lanes]"
}
