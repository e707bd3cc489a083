# ==============================================================================
# spine_regions.tcl   Middle of the spine for the control units, and the
#                     bands of a top with fewer lanes than groups
# ==============================================================================
# The allocator, the control registers and the clock and reset unit go to a
# region at the middle of the spine. Their registers carry the unit in their
# names; the logic cells carry no name, so a logic cell joins when it shares
# a net with a member and no register, port or lane pin outside the middle
# units sits on its nets. The placer keeps every other cell out of a region.
# At eight lanes the ingress and return registers of each column are left to
# their connections, which hold them under their lanes. With fewer lanes
# (TOP_LANE_REGION_DENSITY, TOP_GROUP_REGION_DENSITY) the rotators' and the
# port registers get bands of their own.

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
set middle_low $rows_low
set middle_high $rows_high
set row_height 0.27

# ------------------------------------------------------------------------------
# Lane and group bands, for a top with fewer lanes than groups
# ------------------------------------------------------------------------------
# Each lane's rotator registers (spill queue and return FIFO) stand in a
# band under the lane, along the spine's edge that faces it; each group's
# port registers (ingress, skid and return output registers) in a band
# under the group's north pins, below the north lanes' bands. A logic cell
# joins a band when every cell that its outputs drive is in that band (a
# select at its destination) or every cell that drives its inputs is (a
# read select at its source), so that only the selects' own signals cross
# between columns. Bands of registers alone left the selects to the placer,
# which took them to the middle column, between their inputs (runs L6-2 and
# L6-5).

# The band of each cell, by the cell's database name
proc band_of {bands inst} {
  set name [$inst getName]
  if {[dict exists $bands $name]} {
    return [dict get $bands $name]
  }
  return ""
}

# Input and output signal pins of a cell, each with the other pins on its net
proc signal_nets {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# The one band that all of a cell's loads (out) or drivers (in) are in, or
# "" when they are in none or in more than one, or a port or block is among
# them. A wide net (more loads than the limit) that no band drives, such as a
# reset or a select's decoded control, does not count as an input: a
# select's first gates, which synthesis shares between destinations, then
# stand at their data's source. Left free, they went to the middle column
# between their inputs and global routing failed (run L6-8).
proc common_band {bands inst direction fanout_limit} {
  set found ""
  set count 0
  foreach net [signal_nets $inst $direction] {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set iterms [$net getITerms]
    set others {}
    foreach other $iterms {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {$direction eq "out" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      if {[[$cell getMaster] isBlock]} {
        return ""
      }
      lappend others $cell
    }
    if {$direction eq "in" && [llength $iterms] > $fanout_limit &&
        [llength $others] == 1 && [band_of $bands [lindex $others 0]] eq ""} {
      continue
    }
    foreach cell $others {
      set band [band_of $bands $cell]
      if {$band eq "" || ($found ne "" && $band ne $found)} {
        return ""
      }
      set found $band
      incr count
    }
  }
  return [expr {$count ? $found : ""}]
}

# Grows the bands by the logic cells whose loads or drivers are all in one
# band, in passes over every free logic cell until none joins, since a cell
# may join only after the cells on its wide nets have. The middle's members
# and every register stay where they are.
proc grow_bands {bands middle fanout_limit} {
  set block [ord::get_db_block]
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $bands $name] || [dict exists $middle $name] || [is_register $inst] ||
        [[$inst getMaster] isBlock] || ![llength [signal_nets $inst out]]} {
      continue
    }
    lappend free $inst
  }
  for {set pass 1} {$pass <= 40} {incr pass} {
    set left {}
    set joined 0
    foreach inst $free {
      set band [common_band $bands $inst out $fanout_limit]
      if {$band eq ""} {
        set band [common_band $bands $inst in $fanout_limit]
      }
      if {$band ne ""} {
        dict set bands [$inst getName] $band
        incr joined
      } else {
        lappend left $inst
      }
    }
    set free $left
    if {!$joined} {
      break
    }
  }
  utl::info FLW 979 "spine regions: bands grown in $pass passes, [llength $free] logic cells left free"
  return $bands
}

set lane_bands [info exists ::env(TOP_LANE_REGION_DENSITY)]
set group_bands [info exists ::env(TOP_GROUP_REGION_DENSITY)]
if {$lane_bands || $group_bands} {
  set bands [dict create]
  set seeds [dict create]
  set group_bits 128
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set band ""
    if {$lane_bands && [regexp {^u_(spill_ingress|return_aligner)\.gen_rotated\.u_rotator\.gen_lane\[(\d+)\]\.} $name -> unit lane]} {
      set band lane$lane
    } elseif {$group_bands && [regexp {^u_spill_ingress\.in_data\[(\d+)\]} $name -> bit]} {
      set band group[expr {$bit / $group_bits}]
    } elseif {$group_bands && ([regexp {^u_spill_ingress\.gen_skid\[\d+\]\.gen_column\[(\d+)\]\.} $name -> group] ||
                               [regexp {^u_spill_ingress\.gen_head_columns\.gen_column\[(\d+)\]\.} $name -> group] ||
                               [regexp {^u_return_aligner\.gen_output\[(\d+)\]\.} $name -> group])} {
      set band group$group
    }
    if {$band ne ""} {
      dict set bands [$inst getName] $band
      dict incr seeds $band
    }
  }
  set bands [grow_bands $bands $members $fanout_limit]
  set band_cells [dict create]
  dict for {name band} $bands {
    dict set band_cells $band $name [$block findInst $name]
  }
  dict for {band cells} $band_cells {
    utl::info FLW 978 [format "spine regions: band %s %d registers and %d logic cells" \
      $band [dict get $seeds $band] [expr {[dict size $cells] - [dict get $seeds $band]}]]
  }
}

# ------------------------------------------------------------------------------
# Lane bands along the spine's edge that faces each lane
# ------------------------------------------------------------------------------
if {$lane_bands} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
      set lane_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    }
  }
  dict for {lane place} $::floorplan_lanes {
    lassign $place lane_x lane_y orient
    if {![dict exists $band_cells lane$lane]} {
      utl::error FLW 973 "spine regions: no rotator registers for lane $lane"
    }
    set lane_members [dict get $band_cells lane$lane]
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
# Group bands under each group's pins, below the north lanes' bands
# ------------------------------------------------------------------------------
# A group's span is that of its pins on both data ports.
if {$group_bands} {
  set spans [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^sp_(spill|ret)_data\[(\d+)\]$} [$bterm getName] -> port bit]} {
      continue
    }
    set group [expr {$bit / $group_bits}]
    set box [$bterm getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    if {[dict exists $spans $group]} {
      lassign [dict get $spans $group] low high
      set x1 [expr {min($x1, $low)}]
      set x2 [expr {max($x2, $high)}]
    }
    dict set spans $group [list $x1 $x2]
  }
  if {[dict size $spans] != 8} {
    utl::error FLW 975 "spine regions: data pins of [dict size $spans] groups, not 8"
  }
  set top $middle_high
  foreach group [lsort -integer [dict keys $spans]] {
    if {![dict exists $band_cells group$group]} {
      utl::error FLW 976 "spine regions: no port registers for group $group"
    }
    lassign [dict get $spans $group] x1 x2
    set cells [dict get $band_cells group$group]
    set band [expr {[member_area $cells] / $::env(TOP_GROUP_REGION_DENSITY) / (($x2 - $x1) * $dbu) / $dbu}]
    set band [expr {ceil($band / $row_height) * $row_height}]
    set y1 [expr {$top - $band}]
    set middle_high [expr {min($middle_high, $y1)}]
    add_region $block group$group $cells $x1 $y1 $x2 $top
    utl::info FLW 977 [format "spine regions: group %d %d cells, %.0f um2, %.3f to %.3f um by %.3f to %.3f um" \
      $group [dict size $cells] [expr {[member_area $cells] / double($dbu * $dbu)}] $x1 $x2 $y1 $top]
  }
}

# ------------------------------------------------------------------------------
# Region: as wide as its cells need at the region density, centred on the
# die, over the spine rows that the lane bands and group bands leave
# ------------------------------------------------------------------------------
# TOP_MIDDLE_REGION = 0 leaves the control units to placement.
set area [member_area $members]
if {[info exists ::env(TOP_MIDDLE_REGION)] && !$::env(TOP_MIDDLE_REGION)} {
  utl::info FLW 971 [format "spine regions: middle %d cells, %.0f um2, left to placement" \
    [dict size $members] [expr {$area / double($dbu * $dbu)}]]
} else {
  set height [expr {($middle_high - $middle_low) * $dbu}]
  set half [expr {max($area / $::env(SPINE_REGION_DENSITY) / $height / $dbu, $::env(SPINE_MIDDLE_MIN)) / 2.0}]
  set x1 [expr {$::floorplan_middle_x - $half}]
  set x2 [expr {$::floorplan_middle_x + $half}]
  add_region $block middle $members $x1 $middle_low $x2 $middle_high
  utl::info FLW 972 [format "spine regions: middle %d cells, %.0f um2, %.3f to %.3f um" \
    [dict size $members] [expr {$area / double($dbu * $dbu)}] $x1 $x2]
}

