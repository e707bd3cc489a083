# ==============================================================================
# macro_place.tcl   Banks and table in one row along the south edge
# ==============================================================================
# West to east: bank pair, table, bank pair. The two banks of a pair face
# each other across a pin channel (pins on one long edge, M4), the west bank
# mirrored. The table sits between the pairs, so the 4 mW banks do not form
# one hot band, and its pins face west.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set channel $::env(LANE_PIN_CHANNEL)

# Macro corners on a 0.432 um grid keep their pins on the M4 and M5 tracks
# and their edges on the site grid.
set grid 0.432
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# ------------------------------------------------------------------------------
# Macros by master
# ------------------------------------------------------------------------------
set banks {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64  { lappend banks $inst }
    fakeram7_256x32 { lappend tables $inst }
  }
}
if {[llength $banks] != 4 || [llength $tables] != 1} {
  utl::error FLW 921 "macro place: found [llength $banks] banks and [llength $tables] tables, not 4 and 1"
}
set banks [lmap entry [lsort -dictionary -index 0 [lmap bank $banks { list [$bank getName] $bank }]] {
  lindex $entry 1
}]
set table [lindex $tables 0]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set table_width [expr {[[$table getMaster] getWidth] / double($dbu)}]

# ------------------------------------------------------------------------------
# Positions
# ------------------------------------------------------------------------------
set halo $::env(MACRO_ROWS_HALO_X)
set row_min $::env(LANE_ROW_MIN_WIDTH)
set west_pair_end [expr {$core_west + 2 * $bank_width + $channel}]
set east_pair_start [snap_down [expr {$core_east - 2 * $bank_width - $channel}] $grid]

# The table sits in the middle when the logic on both sides of it gets rows
# wide enough for taps. Else it keeps to the east pair, and all the width
# left between the pairs lies on its west, where its pins face.
set side_gap [expr {($east_pair_start - $west_pair_end - $table_width) / 2.0}]
if {$side_gap >= $row_min + 2 * $halo} {
  set table_x [snap_down [expr {$west_pair_end + $side_gap}] $grid]
} else {
  set table_x [snap_down [expr {$east_pair_start - 2 * $halo - $table_width}] $grid]
}
if {$table_x < $west_pair_end} {
  utl::error FLW 922 "macro place: the core is too narrow for the macro row"
}

set plan [list \
  [lindex $banks 0] $core_west MY \
  [lindex $banks 1] [snap_down [expr {$core_west + $bank_width + $channel}] $grid] R0 \
  $table $table_x R0 \
  [lindex $banks 2] $east_pair_start MY \
  [lindex $banks 3] [snap_down [expr {$core_east - $bank_width}] $grid] R0]

foreach {inst x orient} $plan {
  place_macro -macro_name [$inst getName] -location [list $x $core_south] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 923 [format "macro place: %-40s %-16s %s at %.3f %.3f" [$inst getName] \
    [[$inst getMaster] getName] $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
