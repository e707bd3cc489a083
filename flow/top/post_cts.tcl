# ==============================================================================
# post_cts.tcl   Tree evened, divider onto the trunk, repair
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Tree evened out
# ------------------------------------------------------------------------------
# The first build spreads the spine's flip-flops by about 140 ps. It is
# evened out before the divider moves, since a divider clocked early on
# purpose reads as skew between the two clocks and stops the rounds.
estimate_parasitics -placement
repair_clock_tree -max_skew $::env(TOP_CLOCK_SKEW) -no_timing

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

proc is_repeater {inst} {
  set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  if {$cell eq ""} {
    return ""
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return ""
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

# ------------------------------------------------------------------------------
# Divider register and the arrivals it must meet
# ------------------------------------------------------------------------------
# The control flip-flops sit a whole divider, clock mux and tree behind the
# divider's clock pin, which the tree builder clocks at leaf level. The
# divider is moved up the trunk by that delay, so that the control domain
# arrives with the spine's flip-flops.
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $pin
}
set cell [get_cells -of_objects [get_property [get_clocks clk_ctrl] sources]]
while {![dict exists $register_clocks [get_full_name $cell]]} {
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  if {[llength $inputs] != 1} {
    utl::error FLW 980 "post cts: no divider register behind [get_full_name $cell]"
  }
  set driver [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction==output"]
  set cell [get_cells -of_objects $driver]
}
set divider $cell
set divider_clock [dict get $register_clocks [get_full_name $divider]]
set divider_inst [$block findInst [get_full_name $divider]]

set spine_pins {}
set control_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(LANE_MASTER)} {
    continue
  }
  if {[get_full_name [get_property $pin clocks]] eq "clk_ctrl"} {
    lappend control_pins $pin
  } else {
    lappend spine_pins $pin
  }
}
set spine_mean [mean_arrival $spine_pins]
set control_mean [mean_arrival $control_pins]
set divider_arrival [mean_arrival [list $divider_clock]]
set target [expr {$divider_arrival - ($control_mean - $spine_mean)}]
utl::info FLW 981 [format "post cts: spine %.1f ps, control %.1f ps, divider clock %.1f ps, aim %.1f ps" \
  $spine_mean $control_mean $divider_arrival $target]

# ------------------------------------------------------------------------------
# Trunk nets: driven by repeaters from the clock port with an even count of
# inversions and no clock gate on the way
# ------------------------------------------------------------------------------
set root [$block findNet [get_full_name [get_nets -of_objects [get_ports clk]]]]
set queue [list [list $root 0]]
set trunk {}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net parity
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [is_repeater $inst]
    if {$kind eq ""} {
      continue
    }
    set below_parity [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $below_parity]
        if {!$below_parity} {
          lappend trunk [list $inst $output]
        }
      }
    }
  }
}

# Each micron of wire to the divider is priced at half a picosecond.
lassign [$divider_inst getLocation] divider_x divider_y
set best {}
set best_cost 0
foreach entry $trunk {
  lassign $entry inst output
  set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$output getMTerm] getName]"]
  set arrival [mean_arrival [list $pin]]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $divider_x) + abs($y - $divider_y)) / double($dbu)}]
  set cost [expr {abs($arrival + 0.5 * $distance - $target)}]
  if {$best eq "" || $cost < $best_cost} {
    set best [list $inst $output $arrival $distance]
    set best_cost $cost
  }
}
if {$best eq ""} {
  utl::error FLW 982 "post cts: no trunk net found below the clock port"
}
lassign $best inst output arrival distance
set clock_iterm [$divider_inst findITerm [get_property $divider_clock lib_pin_name]]
$clock_iterm disconnect
$clock_iterm connect [$output getNet]
utl::info FLW 983 [format "post cts: divider clocked from %s at %.1f ps, %.1f um away" \
  [$inst getName] $arrival $distance]

# ------------------------------------------------------------------------------
# Constraints against the built tree, then repair
# ------------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
