# ==============================================================================
# pre_cts.tcl   Macro clock pins off the net, clock wires on M5
# ==============================================================================
# The tree builder would give the five macros a tree of their own, timed
# apart from the registers. Their clock pins are taken off the net here and
# hung on the register tree once it is built (post_cts.tcl).

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------
# The platform's clock wire values are those of a thin layer. The tree is
# routed on M4 and M5, so it is estimated with M5's.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 951 "pre cts: [get_full_name $pin] has no net"
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
    utl::info FLW 952 "pre cts: [get_full_name $pin] off [$net getName] until the tree is built"
  }
}
if {![llength $::macro_clock_pins]} {
  utl::error FLW 953 "pre cts: no macro clock pin found"
}
