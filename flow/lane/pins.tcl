# ==============================================================================
# pins.tcl   Lane pins on the spine-facing north edge
# ==============================================================================
# Every pin is on M5 along the north edge, which faces the spine. Write stream
# and its credits lie to the west, the clock at the middle, fetch and return
# to the east. Each scan chain's ends sit over the quarter of the lane that
# the chain covers.

source $::env(COMMON_DIR)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set middle [expr {($core_west + $core_east) / 2.0}]
set clock_gap 2.0

# ------------------------------------------------------------------------------
# Order, west to east
# ------------------------------------------------------------------------------
set west_ports {wr_valid wr_op wr_first wr_last wr_slot wr_tag wr_data
                wr_credit done_valid done_nospace free_words rst_n}
set east_ports {test_mode scan_en rd_valid rd_slot rd_credit ret_credit
                ret_valid ret_last ret_data}

set west_pins [concat {*}[lmap port $west_ports { port_bits $port }]]
set east_pins [concat {*}[lmap port $east_ports { port_bits $port }]]

# Scan ends: chain c takes the c-th quarter of the lane, entered at its west
# half and left at its east half.
set chain_count $::env(SCAN_CHAIN_COUNT)
set quarter [expr {($core_east - $core_west) / $chain_count}]
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set entry_x [expr {$core_west + ($chain + 0.25) * $quarter}]
  set exit_x  [expr {$core_west + ($chain + 0.75) * $quarter}]
  foreach {name x} [list "scan_in\[$chain\]" $entry_x "scan_out\[$chain\]" $exit_x] {
    if {$x < $middle} {
      lappend west_scan $name $x
    } else {
      lappend east_scan $name $x
    }
  }
}
set west_end [expr {$middle - $clock_gap}]
set east_start [expr {$middle + $clock_gap}]
set west_pins [insert_by_position $west_pins $west_scan $core_west $west_end]
set east_pins [insert_by_position $east_pins $east_scan $east_start $core_east]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
place_pin_row north M5 $core_west $west_end $west_pins
place_pin -pin_name clk -layer M5 -location [list $middle [expr {[[$block getDieArea] yMax] / double($dbu)}]] -force_to_die_boundary
place_pin_row north M5 $east_start $core_east $east_pins

set placed [expr {[llength $west_pins] + [llength $east_pins] + 1}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 912 "pins: $placed pins placed for $ports ports"
}
utl::info FLW 913 "pins: $placed pins on the north edge, M5"
