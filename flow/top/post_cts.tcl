# ==============================================================================
# post_cts.tcl   Root delay, control clock onto the trunk, repair
# ==============================================================================
# The tree builder balances the spine's flip-flops and the lane clock pins
# (hung early by the insertion delay of the lane's view) in one tree. This
# step then (1) delays the root until the spine's flip-flops arrive at the
# plan's mean, (2) hangs the control clock's three entry pins, held back by
# pre_cts.tcl, on the trunk where the control flip-flops meet that mean, and
# (3) reads the constraints again and repairs setup and hold.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Arrivals here are the slow corner's without derates, the mean of early and
# late arrival that the clock reports give. With both corners loaded the
# early arrival is the fast corner's, so the derates are taken off and the
# late arrival read; the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_timing_derate
estimate_parasitics -placement

proc ckb_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc ckb_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [ckb_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc ckb_repeater {inst} {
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

# Register clock pins of the control domain: those behind the control clock
# mux, through the control tree's repeaters. Found by structure, since the
# control clock has no way from its master until its entries are hung.
proc ckb_control_names {mux_iterm} {
  set names {}
  set queue {}
  foreach iterm [[$mux_iterm getInst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[ckb_repeater $inst] ne ""} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        dict set names [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
      }
    }
  }
  return $names
}

# Register clock pins of the spine's core domain and of the control domain.
# The lane clock pins are macro pins, and the divider register's clock pin is
# an entry of the control clock: both are left out.
proc ckb_sinks {} {
  set spine {}
  set control {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(LANE_MASTER)} {
      continue
    }
    if {[dict exists $::ckb_entry_pins [get_full_name $pin]]} {
      continue
    }
    if {[dict exists $::ckb_control_names [get_full_name $pin]]} {
      lappend control $pin
    } else {
      lappend spine $pin
    }
  }
  return [list $spine $control]
}

proc ckb_odb_pin {iterm} {
  return [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
}

set ::ckb_entry_pins {}
foreach entry $::ckb_control_entries {
  lassign $entry kind iterm
  dict set ::ckb_entry_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
  if {$kind eq "mux"} {
    set ::ckb_control_names [ckb_control_names $iterm]
  }
}
lassign [ckb_sinks] spine_pins control_pins
utl::info FLW 993 "post cts: [llength $spine_pins] spine and [llength $control_pins] control clock pins"
if {![llength $spine_pins] || ![llength $control_pins]} {
  utl::error FLW 987 "post cts: no spine or control clock pins found"
}

# ------------------------------------------------------------------------------
# 1 Root delay
# ------------------------------------------------------------------------------
# Every core flip-flop is to arrive in the plan's window (TOP_CORE_ARRIVAL is
# its middle, in ps). Buffers go between the clock port and the tree's root,
# one at a time, at the root buffer's place, until one more would overshoot.
set root_net $::ckb_root_net
set root_loads [$root_net getITerms]
if {[llength $root_loads] != 1} {
  utl::error FLW 988 "post cts: the clock port drives [llength $root_loads] pins, not the tree's root alone"
}
set root_inst [[lindex $root_loads 0] getInst]
lassign [$root_inst getLocation] root_x root_y
set aim $::env(TOP_CORE_ARRIVAL)
set mean [ckb_mean_arrival $spine_pins]
set step 0
set stage_delay 0
while {$step < 16 && $mean + $stage_delay / 2.0 < $aim} {
  set port_net [get_nets -of_objects [get_ports clk]]
  insert_buffer -buffer_cell $::env(TOP_ROOT_DELAY_CELL) -net $port_net \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
    -buffer_name clk_root_delay_$step -net_name clk_root_delay_net_$step
  estimate_parasitics -placement
  set before $mean
  set mean [ckb_mean_arrival $spine_pins]
  set stage_delay [expr {$mean - $before}]
  incr step
}
utl::info FLW 989 [format "post cts: %d root delay buffers, spine mean %.1f ps (aim %.1f ps)" \
  $step $mean $aim]
# The port's net is new after each insertion
set root_net [$block findNet [get_full_name [get_nets -of_objects [get_ports clk]]]]

# ------------------------------------------------------------------------------
# 2 Trunk nets: driven by repeaters from the clock port with an even count
# of inversions and no clock gate on the way
# ------------------------------------------------------------------------------
set queue [list [list $root_net 0]]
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
    set kind [ckb_repeater $inst]
    if {$kind eq ""} {
      continue
    }
    set below_parity [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $below_parity]
        if {!$below_parity} {
          lappend trunk $output
        }
      }
    }
  }
}
if {![llength $trunk]} {
  utl::error FLW 982 "post cts: no trunk net found below the clock port"
}

# The trunk output whose arrival, with half a picosecond for each micron of
# wire to the entry cell, is nearest the aim. A reach (um) keeps off the
# trunk outputs whose net a long wire to the entry cell would slow for the
# registers below them.
proc ckb_best_trunk {trunk iterm aim {reach 1e9}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x0 y0
  set best ""
  set best_cost 0
  foreach output $trunk {
    set arrival [ckb_arrival [ckb_odb_pin $output]]
    lassign [[$output getInst] getLocation] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($arrival + 0.5 * $distance - $aim)}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $output $arrival $distance]
      set best_cost $cost
    }
  }
  return $best
}

# Clock gates are kept as synthesized (pre_cts.tcl); one that is an entry is
# let go for the moment of its connection.
proc ckb_hang {iterm output} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$output getNet]
  $inst setDoNotTouch $kept
}

set joins {}
set mux ""
foreach entry $::ckb_control_entries {
  lassign $entry kind iterm
  if {$kind eq "join"} {
    lappend joins $iterm
  } else {
    set mux $iterm
  }
}

# ------------------------------------------------------------------------------
# 3 Divider and its clock gate
# ------------------------------------------------------------------------------
# Both first go on the port's net to measure the way from the divider's clock
# pin to the control flip-flops, then onto the trunk output that makes the
# control flip-flops meet the spine's mean.
foreach iterm $joins {
  ckb_hang $iterm [lindex [$root_net getITerms] 0]
}
estimate_parasitics -placement
set divider_pin [ckb_odb_pin [lindex $joins 0]]
set behind [expr {[ckb_mean_arrival $control_pins] - [ckb_arrival $divider_pin]}]
set spine_mean [ckb_mean_arrival $spine_pins]
set divider_aim [expr {$spine_mean - $behind}]
# The wire to the chosen output is priced only roughly, so the choice is
# measured and made again, aim corrected, up to four times.
set divider_reach 1e9
if {[env_var_exists_and_non_empty TOP_DIVIDER_REACH]} {
  set divider_reach $::env(TOP_DIVIDER_REACH)
}
for {set round 0} {$round < 4} {incr round} {
  lassign [ckb_best_trunk $trunk [lindex $joins 0] $divider_aim $divider_reach] output arrival distance
  if {$output eq ""} {
    utl::error FLW 999 "post cts: no trunk output within $divider_reach um of the divider"
  }
  foreach iterm $joins {
    ckb_hang $iterm $output
  }
  estimate_parasitics -placement
  set error [expr {[ckb_mean_arrival $control_pins] - $spine_mean}]
  utl::info FLW 983 [format "post cts: divider and gate on %s at %.1f ps, %.1f um away (aim %.1f ps); control domain %+.1f ps from the spine" \
    [[$output getNet] getName] $arrival $distance $divider_aim $error]
  if {abs($error) < 8} {
    break
  }
  set divider_aim [expr {$divider_aim - $error}]
}

# ------------------------------------------------------------------------------
# 4 Test clock input of the control clock mux
# ------------------------------------------------------------------------------
# In shift mode the control flip-flops take the core clock through the mux's
# test input. It goes where the core clock arrives as the divided clock does
# at the mux's function input, so both modes see the same control tree.
estimate_parasitics -placement
set mux_cell [get_cells [[$mux getInst] getName]]
set function_pin ""
foreach pin [get_pins -of_objects $mux_cell -filter "direction==input"] {
  foreach clock [get_property $pin clocks] {
    if {[get_full_name $clock] eq "clk_ctrl"} {
      set function_pin $pin
    }
  }
}
if {$function_pin eq ""} {
  utl::error FLW 990 "post cts: the control clock does not reach the mux [get_full_name $mux_cell]"
}
set mux_aim [ckb_arrival $function_pin]
set mux_reach 1e9
if {[env_var_exists_and_non_empty TOP_MUX_REACH]} {
  set mux_reach $::env(TOP_MUX_REACH)
}
lassign [ckb_best_trunk $trunk $mux $mux_aim $mux_reach] output arrival distance
if {$output eq ""} {
  utl::error FLW 981 "post cts: no trunk output within $mux_reach um of the mux test input"
}
ckb_hang $mux $output
utl::info FLW 991 [format "post cts: mux test input on %s at %.1f ps, %.1f um away (aim %.1f ps)" \
  [[$output getNet] getName] $arrival $distance $mux_aim]

# ------------------------------------------------------------------------------
# 5 Scan chains by clock leaf
# ------------------------------------------------------------------------------
source $::env(TOP_DIR)/scan_restitch.tcl

# The divider register is clocked about 180 ps before the other flip-flops on
# purpose, so the scan link from its QN to the next flip-flop's SI misses
# hold by about as much. Hold repair leaves that link (it would take the
# setup slack of a net that is also the control clock's source), so a chain
# of buffers goes before that SI here, until the chain's delay at the slow
# corner passes the clock difference by the margin below. The timing reports
# of the routed top show the link's slack at both corners.
set divider_inst ""
foreach iterm $joins {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    set divider_inst [$iterm getInst]
  }
}
set next_si ""
foreach iterm [[[$divider_inst findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next_si $iterm
  }
}
if {$next_si eq ""} {
  utl::error FLW 995 "post cts: the divider register's scan link has no next flip-flop"
}
estimate_parasitics -placement
set next_pin [ckb_odb_pin $next_si]
set next_clock [ckb_odb_pin [[$next_si getInst] findITerm CLK]]
set divider_output [ckb_odb_pin [$divider_inst findITerm QN]]
set needed [expr {[ckb_arrival $next_clock] - [ckb_arrival [ckb_odb_pin [$divider_inst findITerm CLK]]] \
  + $::env(TOP_DIVIDER_SCAN_MARGIN)}]
set links 0
while {$links < 24 && [ckb_arrival $next_pin] - [ckb_arrival $divider_output] < $needed} {
  insert_buffer -buffer_cell $::env(TOP_ROOT_DELAY_CELL) -load_pins [list $next_pin] \
    -buffer_name divider_scan_delay_$links -net_name divider_scan_delay_net_$links
  estimate_parasitics -placement
  incr links
}
utl::info FLW 996 [format "post cts: %d buffers on the divider's scan link, %.1f ps for %.1f ps needed" \
  $links [expr {[ckb_arrival $next_pin] - [ckb_arrival $divider_output]}] $needed]

# ------------------------------------------------------------------------------
# 6 Constraints against the built tree, then repair
# ------------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
lassign [ckb_sinks] spine_pins control_pins
utl::info FLW 992 [format "post cts: spine %.1f ps, control %.1f ps (means, before repair)" \
  [ckb_mean_arrival $spine_pins] [ckb_mean_arrival $control_pins]]
# A grade that sets REPAIR_VT_FIRST spends threshold voltage before area:
# late paths take SLVT cells first, then the usual repair sizes and buffers.
if {[env_var_exists_and_non_empty REPAIR_VT_FIRST]} {
  repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}
repair_timing_helper -max_buffer_percent 40

detailed_placement
