# ==============================================================================
# eco_divider.tcl   Clock repeater between the trunk and the divider
# ==============================================================================
# The tree hangs the divider register and the core clock gate on the trunk
# output that makes the control flip-flops meet the spine's mean, wherever
# that output lies. Where it lies more than DIVIDER_REACH um away, the wire
# to them is split: a clock buffer at DIVIDER_SPLIT of the way from the
# trunk output takes over every load of that net within DIVIDER_RADIUS um
# of the divider. The next stage routes the touched nets, and the timing of
# the routed top measures the moved control domain.

source [file join [file dirname [info script]] .. eco changes.tcl]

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

set block [ord::get_db_block]
set before [instance_states]
set micron [$block getDbUnitsPerMicron]

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ------------------------------------------------------------------------------
# Divider's clock net
# ------------------------------------------------------------------------------
set divider [$block findInst $::env(DIVIDER_INST)]
if {$divider eq "NULL"} {
  error "eco_divider: no instance $::env(DIVIDER_INST)"
}
set clock_net [[$divider findITerm CLK] getNet]
set driver ""
set loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  } else {
    lappend loads $iterm
  }
}
if {$driver eq ""} {
  error "eco_divider: net [$clock_net getName] has no driver"
}

set divider_at [center [$divider findITerm CLK]]
set driver_at [center $driver]
set moved {}
foreach iterm $loads {
  if {[distance [center $iterm] $divider_at] <= $::env(DIVIDER_RADIUS)} {
    lappend moved $iterm
  }
}
set reach [distance $driver_at $divider_at]
set lines [list [format "divider on %s from %s, %.1f um away, %d of %d loads near it" \
  [$clock_net getName] [[$driver getInst] getName] $reach [llength $moved] [llength $loads]]]

# ------------------------------------------------------------------------------
# Repeater
# ------------------------------------------------------------------------------
if {$reach > $::env(DIVIDER_REACH)} {
  set split $::env(DIVIDER_SPLIT)
  set x [expr {[lindex $driver_at 0] + $split * ([lindex $divider_at 0] - [lindex $driver_at 0])}]
  set y [expr {[lindex $driver_at 1] + $split * ([lindex $divider_at 1] - [lindex $driver_at 1])}]
  set pins {}
  set kept {}
  foreach iterm $moved {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend kept [$iterm getInst]
    }
  }

  # The core clock gate is kept from synthesis on, so it is released only
  # while its clock pin moves to the new net.
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  set buffer [insert_buffer -buffer_cell $::env(DIVIDER_BUFFER) -load_pins $pins -location [list $x $y] \
                -buffer_name divider_clkbuf -net_name divider_clknet]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set buffer_inst [$block findInst [get_full_name $buffer]]
  set new_net [[$buffer_inst findITerm Y] getNet]
  $new_net setSigType CLOCK
  detailed_placement
  check_placement
  set placed [center [$buffer_inst findITerm Y]]
  lappend lines [format "repeater %s (%s) at %.1f, %.1f um: %.1f um from the trunk output, %.1f um to the divider" \
    [$buffer_inst getName] $::env(DIVIDER_BUFFER) [lindex $placed 0] [lindex $placed 1] \
    [distance $driver_at $placed] [distance $placed $divider_at]]
} else {
  lappend lines "within $::env(DIVIDER_REACH) um, no repeater"
}

set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out
puts "eco_divider: [join $lines "\neco_divider: "]"

write_changes $before $::env(CHANGES)
write_db $::env(OUT_DB)
