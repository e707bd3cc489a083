# ==============================================================================
# place_repair.tcl   Setup repair of the placed spine
# ==============================================================================
# The stock flow repairs setup only after the clock tree. The top's port paths
# and the paths across the spine are read at placement, with ideal clocks, so
# they are repaired once here and legalized again.

set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# ------------------------------------------------------------------------------
# Input ports that reach logic
# ------------------------------------------------------------------------------
# The top's ports get no buffers of their own (DONT_BUFFER_PORTS), since
# nearly every input goes straight to a flip-flop. An input that still
# reaches logic other than flip-flops and buffers after the repair gets one buffer at its pin, kept by
# dont_touch through the later repairs. The clock port is left to the tree.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked] || [string match CLK [[$iterm getMTerm] getName]]} {
      set clock 1
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match BUF* [$master getName]]} {
      continue
    }
    if {![regexp {^(SDFH|DFF)} [$master getName]] || [[$iterm getMTerm] getName] ni {D SI}} {
      set logic 1
    }
  }
  if {!$logic || $clock} {
    continue
  }
  set port_name [$bterm getName]
  set bbox [$bterm getBBox]
  set location [list [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
    [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  set buffer [insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER_CELL) -net [get_nets -of_objects [get_ports $port_name]] \
    -location $location -buffer_name port_buffer -net_name port_buffer_net]
  set_dont_touch $buffer
  incr buffered
  utl::info FLW 997 "place repair: input $port_name reaches logic and gets a buffer"
}
utl::info FLW 998 "place repair: $buffered inputs buffered"

detailed_placement
estimate_parasitics -placement
