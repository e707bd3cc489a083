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

# ------------------------------------------------------------------------------
# Region: as wide as its cells need at the region density, centred on the
# die, over the full height of the spine rows
# ------------------------------------------------------------------------------
set area 0
dict for {name inst} $members {
  set master [$inst getMaster]
  incr area [expr {[$master getWidth] * [$master getHeight]}]
}
lassign $::floorplan_spine_rows rows_low rows_high
set height [expr {($rows_high - $rows_low) * $dbu}]
set half [expr {max($area / $::env(SPINE_REGION_DENSITY) / $height / $dbu, $::env(SPINE_MIDDLE_MIN)) / 2.0}]
set x1 [expr {$::floorplan_middle_x - $half}]
set x2 [expr {$::floorplan_middle_x + $half}]

set region [odb::dbRegion_create $block middle]
odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($rows_low * $dbu)}] \
  [expr {round($x2 * $dbu)}] [expr {round($rows_high * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region middle]
dict for {name inst} $members {
  $group addInst $inst
}
utl::info FLW 972 [format "spine regions: middle %d cells, %.0f um2, %.3f to %.3f um" \
  [dict size $members] [expr {$area / double($dbu * $dbu)}] $x1 $x2]
