# ==============================================================================
# pre_cts.tcl   Clock wires on M5, middle region lifted, control clock held back
# ==============================================================================

# The platform's clock wire values are those of a thin layer. The trunks run
# on M5 and above (PRE_GLOBAL_ROUTE_TCL), so the tree is estimated with M5's.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Middle region
# ------------------------------------------------------------------------------
# The region holds the control units together during placement. The tree
# builder keeps its buffers out of it, so with the region standing the trunk
# zig-zagged between its two edges (x 178 and 280 um) and the middle's
# flip-flops arrived 40 to 100 ps after the rest. Placement is done, so the
# region is lifted before the tree; the cells stay where they are.
foreach group [$block getGroups] {
  utl::info FLW 984 "pre cts: group [$group getName] lifted"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------------------
# Control clock entries
# ------------------------------------------------------------------------------
# The control clock leaves the core clock at three pins: the divider
# register's clock, the clock gate that passes the core clock while the
# divider is held, and the test clock input of the control clock mux. Left on
# the port's net, the tree builder hangs them as leaves and the control
# flip-flops arrive a divider and a tree later than the core's (about 630
# against 445 ps). They are taken off the net here and hung on the trunk
# after the tree (post_cts.tcl), at the arrival that the control domain
# needs. Found by query: back from the control clock's source cell and from a
# control register's clock pin to the cells that sit on the port's net.
set ::ckb_root_net [$block findNet [get_full_name [get_nets -of_objects [get_ports clk]]]]

proc ckb_driver_cell {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_cells -of_objects $drivers]
}

# The pin of a cell on the port's net, or an empty string
proc ckb_root_iterm {cell} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $::ckb_root_net && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks back from a pin through single-input cells to the first cell with a
# pin on the port's net
proc ckb_entry_behind {pin} {
  for {set step 0} {$step < 8} {incr step} {
    set cell [ckb_driver_cell $pin]
    if {$cell eq ""} {
      return ""
    }
    set iterm [ckb_root_iterm $cell]
    if {$iterm ne ""} {
      return $iterm
    }
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin $inputs
  }
  return ""
}

set ::ckb_control_entries {}
set source_cell [get_cells -of_objects [get_property [get_clocks clk_ctrl] sources]]
set join [ckb_driver_cell [get_pins -of_objects $source_cell -filter "direction==input"]]
foreach input [get_pins -of_objects $join -filter "direction==input"] {
  set iterm [ckb_entry_behind $input]
  if {$iterm ne ""} {
    lappend ::ckb_control_entries [list join $iterm]
  }
}
set control_clock_pin [lindex [all_registers -clock clk_ctrl -edge_triggered -clock_pins] 0]
set iterm [ckb_entry_behind $control_clock_pin]
if {$iterm ne ""} {
  lappend ::ckb_control_entries [list mux $iterm]
}

set kinds [lmap entry $::ckb_control_entries {lindex $entry 0}]
if {[llength [lsearch -all $kinds join]] != 2 || [llength [lsearch -all $kinds mux]] != 1} {
  utl::error FLW 985 "pre cts: control clock entries not found (found: $kinds)"
}
foreach entry $::ckb_control_entries {
  lassign $entry kind iterm
  set ::ckb_entry_names([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) $kind
  utl::info FLW 986 "pre cts: $kind entry [[$iterm getInst] getName]/[[$iterm getMTerm] getName] held back"
  $iterm disconnect
}

# ------------------------------------------------------------------------------
# Clock gates as synthesized
# ------------------------------------------------------------------------------
# Left free, the tree builder sized the spine's clock gates up to SLVT
# ICGx8DC, against the rule that flip-flops and clock gates stay LVT; their
# arrivals at the two corners then follow another curve than the tree's
# buffers. They are kept as they are; the tree builds leaves under them.
set kept 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 994 "pre cts: $kept clock gates kept as synthesized"
