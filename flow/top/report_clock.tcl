# ==============================================================================
# report_clock.tcl   Clock arrivals of the spine, lanes and control domain
# ==============================================================================
# One corner a session. A lane's flip-flops are reached after its clock pin
# by the insertion delay that its view gives (min and max clock tree path),
# read at the slew that the pin sees.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(SET_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Lane insertion from its view
# ------------------------------------------------------------------------------
# The view's clock tree tables share one slew index (template_2).
set slew_index {0 5 10 20 40 80 160 318.018}

proc table_at {text kind slew} {
  set start [string first "timing_type : ${kind};" $text]
  regexp -start $start {values\("([^"]*)"\)} $text -> values
  set values [split $values ,]
  set index $::slew_index
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    if {$slew <= $x1 || $i == [llength $index] - 1} {
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

set handle [open $::env(LANE_LIB) r]
set lane_text [read $handle]
close $handle
set clock_start [string first {pin("clk")} $lane_text]
set lane_text [string range $lane_text $clock_start [expr {$clock_start + 4000}]]

# ------------------------------------------------------------------------------
# Sinks by kind
# ------------------------------------------------------------------------------
# The divider register is clocked from the trunk on purpose and is reported
# on its own.
# It is found back from the control clock's source cell, through the clock
# join, along single-input cells to a register.
set registers {}
foreach cell [all_registers -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}
set source_cell [get_cells -of_objects [get_property [get_clocks clk_ctrl] sources]]
set join [get_cells -of_objects [get_pins -of_objects \
  [get_nets -of_objects [get_pins -of_objects $source_cell -filter "direction==input"]] -filter "direction==output"]]
set divider ""
foreach input [get_pins -of_objects $join -filter "direction==input"] {
  set pin $input
  for {set step 0} {$step < 8 && $divider eq ""} {incr step} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects $drivers]
    if {[dict exists $registers [get_full_name $cell]]} {
      set divider $cell
      break
    }
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1} {
      break
    }
    set pin $inputs
  }
}
if {$divider eq ""} {
  error "report clock: no divider register behind [get_full_name $join]"
}
set spine {}
set control {}
set lanes {}
set dividers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] eq [get_full_name $divider]} {
    lappend dividers $pin
  } elseif {[get_property $cell ref_name] eq "ckb_lane"} {
    lappend lanes $pin
  } elseif {[lsearch -exact [get_property $pin clocks] clk_ctrl] >= 0 ||
            [get_full_name [get_property $pin clocks]] eq "clk_ctrl"} {
    lappend control $pin
  } else {
    lappend spine $pin
  }
}

proc stats {pins} {
  set values {}
  foreach pin $pins {
    lappend values [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  set total 0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$total / [llength $values]}]]
}

set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER_NAME) database [file tail $::env(CLOCK_DB)]"

lassign [stats $spine] low high mean
puts $out [format "spine flip-flops  %5d  arrival %6.1f to %6.1f ps  mean %6.1f  skew %5.1f" \
  [llength $spine] $low $high $mean [expr {$high - $low}]]
set core_low $low
set core_high $high

lassign [stats $dividers] low high mean
puts $out [format "divider %s  arrival %6.1f ps" [get_full_name $divider] $mean]

lassign [stats $control] low high mean
puts $out [format "control flip-flops %4d  arrival %6.1f to %6.1f ps  mean %6.1f  skew %5.1f" \
  [llength $control] $low $high $mean [expr {$high - $low}]]

foreach pin $lanes {
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  set slew [get_property $pin slew_max_rise]
  set lane_low [expr {$arrival + [table_at $lane_text min_clock_tree_path $slew]}]
  set lane_high [expr {$arrival + [table_at $lane_text max_clock_tree_path $slew]}]
  set core_low [expr {min($core_low, $lane_low)}]
  set core_high [expr {max($core_high, $lane_high)}]
  puts $out [format "lane pin %-26s arrival %6.1f ps  slew %5.1f  lane flip-flops %6.1f to %6.1f ps" \
    [get_full_name $pin] $arrival $slew $lane_low $lane_high]
}
puts $out [format "core flip-flops, spine and lanes: %6.1f to %6.1f ps, skew %5.1f ps" \
  $core_low $core_high [expr {$core_high - $core_low}]]
close $out
