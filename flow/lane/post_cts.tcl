# ==============================================================================
# post_cts.tcl   Macros onto the tree, constraints again, repair
# ==============================================================================
# Each macro clock pin that pre_cts.tcl took off is driven by a copy of the
# register leaf buffer nearest to it, fed from that buffer's own input, so
# the macro is clocked at the leaf level of the register tree.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock pins of the edge-triggered registers, macros and clock gates left
# out, by their names without the escapes of the database
set ::register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set ::register_clock_pins [get_full_name $pin] 1
}

proc is_repeater {inst} {
  set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Leaf drivers: buffers and inverters of the tree below net whose own net
# reaches register clock pins, passing no clock gate.
proc leaf_drivers {net} {
  set leaves {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set below [$output getNet]
        lappend queue $below
        foreach load [$below getITerms] {
          if {[[[$load getInst] getMaster] isBlock]} {
            continue
          }
          set load_name [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
          if {[dict exists $::register_clock_pins $load_name]} {
            lappend leaves [list $inst $iterm $output]
            break
          }
        }
      }
    }
  }
  return $leaves
}

# ------------------------------------------------------------------------------
# Macro clock pins back on the tree
# ------------------------------------------------------------------------------
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set nearest {}
  set best_distance 0
  foreach leaf [leaf_drivers $root] {
    lassign $leaf driver input output
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) +
                        abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 961 "post cts: no register leaf buffer below $net_name for $inst_name"
  }
  lassign $nearest driver input output

  set copy [odb::dbInst_create $block [$driver getMaster] "${inst_name}_clock_leaf"]
  set copy_net [odb::dbNet_create $block "${inst_name}_clock"]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  $iterm connect $copy_net
  $copy setLocation $pin_x $pin_y
  $copy setPlacementStatus PLACED
  utl::info FLW 962 [format "post cts: %s/%s on a copy of %s, %.1f um from it" $inst_name $pin_name \
    [$driver getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Constraints against the built tree, then repair
# ------------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
# A grade that sets REPAIR_VT_FIRST spends threshold voltage before area:
# late paths take SLVT cells first, then the usual repair sizes and buffers.
if {[env_var_exists_and_non_empty REPAIR_VT_FIRST]} {
  repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}
repair_timing_helper
detailed_placement
