# ==============================================================================
# spine_regions.tcl   Middle of the spine for the control units
# ==============================================================================
# The allocator, the control registers and the clock and reset unit go to a
# region at the middle of the spine. Their registers carry the unit in their
# names; the logic cells carry no name, so a logic cell joins when it shares
# a net with a member and no register, port or lane pin outside the middle
# units sits on its nets. The placer keeps every other cell out of a region,
# so the ingress and return registers of each column are left to their
# connections, which hold them under their lanes.

source $::env(TOP_FLOORPLAN_DIR)/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {^u_tile_allocator\. ^u_ctrl_regs\. ^u_clock_reset\.}
set fanout_limit 64

# ------------------------------------------------------------------------------
# Registers by name
# ------------------------------------------------------------------------------
proc is_register {inst} {
  return [regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]
}

set members {}
set queue {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  # The database keeps the brackets of these names escaped
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $units {
    if {[regexp $pattern $name]} {
      dict set members [$inst getName] $inst
      lappend queue $inst
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Logic of the middle units, by connection
# ------------------------------------------------------------------------------
# Cells on one signal net with a cell, other than clocks, resets and other
# wide nets. A port or a lane pin on the net counts as the name "outside".
proc neighbours {inst fanout_limit} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > $fanout_limit} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend found outside
    }
    foreach other $iterms {
      set cell [$other getInst]
      if {$cell ne $inst} {
        lappend found [expr {[[$cell getMaster] isBlock] ? "outside" : $cell}]
      }
    }
  }
  return $found
}

# Grows a set of members by the logic cells that only they touch
proc grow_members {members queue fanout_limit} {
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach candidate [neighbours $inst $fanout_limit] {
      if {$candidate eq "outside" || [dict exists $members [$candidate getName]] || [is_register $candidate]} {
        continue
      }
      set inside 1
      foreach other [neighbours $candidate $fanout_limit] {
        if {$other eq "outside" || ([is_register $other] && ![dict exists $members [$other getName]])} {
          set inside 0
          break
        }
      }
      if {$inside} {
        dict set members [$candidate getName] $candidate
        lappend queue $candidate
      }
    }
  }
  return $members
}

proc member_area {members} {
  set area 0
  dict for {name inst} $members {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  return $area
}

proc add_region {block name members x1 y1 x2 y2} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  dict for {member inst} $members {
    $group addInst $inst
  }
}

set members [grow_members $members $queue $fanout_limit]
lassign $::floorplan_spine_rows rows_low rows_high

# ------------------------------------------------------------------------------
# Lane bands: with fewer lanes than groups, the registers of each lane's
# rotator queue and return buffer stand under their lane, in a band along
# the spine's edge that faces it, so the buses between columns spread over
# the spine's height. Their logic is left to placement: grown by connection
# as in the middle, each lane took the shared selects of every other.
# ------------------------------------------------------------------------------
set middle_low $rows_low
set middle_high $rows_high
if {[info exists ::env(TOP_LANE_REGION_DENSITY)]} {
  set row_height 0.27
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
      set lane_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    }
  }
  dict for {lane place} $::floorplan_lanes {
    lassign $place lane_x lane_y orient
    set lane_members [dict create]
    foreach inst [$block getInsts] {
      if {![is_register $inst]} {
        continue
      }
      set name [string map {\\ ""} [$inst getName]]
      if {[regexp "^u_(spill_ingress|return_aligner)\\.gen_rotated\\.u_rotator\\.gen_lane\\\[$lane\\\]\\." $name]} {
        dict set lane_members [$inst getName] $inst
      }
    }
    if {![dict size $lane_members]} {
      utl::error FLW 973 "spine regions: no rotator registers for lane $lane"
    }
    set x1 $lane_x
    set x2 [expr {$lane_x + $lane_width}]
    set band [expr {[member_area $lane_members] / $::env(TOP_LANE_REGION_DENSITY) / (($x2 - $x1) * $dbu) / $dbu}]
    set band [expr {ceil($band / $row_height) * $row_height}]
    if {$orient eq "MX"} {
      set y2 $rows_high
      set y1 [expr {$rows_high - $band}]
      set middle_high [expr {min($middle_high, $y1)}]
    } else {
      set y1 $rows_low
      set y2 [expr {$rows_low + $band}]
      set middle_low [expr {max($middle_low, $y2)}]
    }
    add_region $block lane$lane $lane_members $x1 $y1 $x2 $y2
    utl::info FLW 974 [format "spine regions: lane %d %d cells, %.0f um2, %.3f to %.3f um by %.3f to %.3f um" \
      $lane [dict size $lane_members] [expr {[member_area $lane_members] / double($dbu * $dbu)}] $x1 $x2 $y1 $y2]
  }
}

# ------------------------------------------------------------------------------
# Region: as wide as its cells need at the region density, centred on the
# die, over the spine rows that the lane bands leave
# ------------------------------------------------------------------------------
set area [member_area $members]
set height [expr {($middle_high - $middle_low) * $dbu}]
set half [expr {max($area / $::env(SPINE_REGION_DENSITY) / $height / $dbu, $::env(SPINE_MIDDLE_MIN)) / 2.0}]
set x1 [expr {$::floorplan_middle_x - $half}]
set x2 [expr {$::floorplan_middle_x + $half}]
add_region $block middle $members $x1 $middle_low $x2 $middle_high

utl::info FLW 972 [format "spine regions: middle %d cells, %.0f um2, %.3f to %.3f um" \
  [dict size $members] [expr {$area / double($dbu * $dbu)}] $x1 $x2]
