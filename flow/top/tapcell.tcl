# ==============================================================================
# tapcell.tcl   Rows in the spine only, with taps and end caps
# ==============================================================================
# The lanes fill both rows and the channels between them are routing space,
# so every row outside the spine band is removed before the taps go in.

source $::env(TOP_FLOORPLAN_DIR)/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan_spine_rows spine_low spine_high
set spine_low [expr {round($spine_low * $dbu)}]
set spine_high [expr {round($spine_high * $dbu)}]

set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
    odb::dbRow_destroy $row
  } else {
    incr kept
  }
}
utl::info FLW 951 "tapcell: $kept rows in the spine"

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
