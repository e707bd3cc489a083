# ==============================================================================
# replace_banned.tcl   Banned cells replaced by allowed cells, in place
# ==============================================================================
# Each replacement takes the banned cell's name, place and orientation. Its
# function is proved afterwards by the equivalence check of the ECO netlist
# against the base netlist.

source [file join [file dirname [info script]] changes.tcl]

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(BASE_SPEF)

set block [ord::get_db_block]
set before [instance_states]

# ------------------------------------------------------------------------------
# Kit rules
# ------------------------------------------------------------------------------
set banned [dict create]
set handle [open $::env(BANNED_CELLS)]
foreach name [split [read $handle] \n] {
  if {[string trim $name] ne ""} {
    dict set banned [string trim $name] 1
  }
}
close $handle
if {[dict size $banned] == 0} {
  error "replace_banned: no banned cells in $::env(BANNED_CELLS)"
}

# A target must be in the kit, allowed by the update and outside the flow's
# own dont-use list.
proc allowed_master {name} {
  global banned
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "replace_banned: the kit has no $name"
  }
  if {[dict exists $banned $name]} {
    error "replace_banned: $name is banned itself"
  }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      error "replace_banned: $name is on the dont-use list ($pattern)"
    }
  }
  return $master
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "replace_banned: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc pair_slack {inst pins} {
  set slack 1e30
  foreach pin $pins {
    set value [get_property [get_pins [$inst getName]/$pin] slack_max]
    if {[string is double -strict $value]} {
      set slack [expr {min($slack, $value)}]
    }
  }
  return $slack
}

# ------------------------------------------------------------------------------
# Plan every replacement on the base timing
# ------------------------------------------------------------------------------
# OAI22 becomes OAI21 with B = OR2 of one input pair, and AOI22 becomes AOI21
# with B = AND2 of one pair. The pair with less setup slack keeps the direct
# inputs. AOI211 becomes AOI221 with B1 and B2 on the one B input.
set plans {}
set counts [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $banned $master_name]} {
    continue
  }
  dict incr counts $master_name
  if {![regexp {^([A-Z0-9]+)x([0-9p]+)_ASAP7_75t_([A-Z]+)$} $master_name -> function drive flavour]} {
    error "replace_banned: cannot read the name of $master_name"
  }
  set name [$inst getName]
  switch $function {
    OAI22 -
    AOI22 {
      if {[pair_slack $inst {A1 A2}] <= [pair_slack $inst {B1 B2}]} {
        set direct {A1 A2}
        set paired {B1 B2}
      } else {
        set direct {B1 B2}
        set paired {A1 A2}
      }
      set output_function [expr {$function eq "OAI22" ? "OAI21" : "AOI21"}]
      set pair_function [expr {$function eq "OAI22" ? "OR2" : "AND2"}]
      lappend plans [list $name $flavour \
        ${output_function}x${drive} [list \
          A1 [pin_net $inst [lindex $direct 0]] \
          A2 [pin_net $inst [lindex $direct 1]] \
          B  pair \
          Y  [pin_net $inst Y]] \
        ${pair_function}x2 [list \
          A  [pin_net $inst [lindex $paired 0]] \
          B  [pin_net $inst [lindex $paired 1]] \
          Y  pair]]
    }
    AOI211 {
      lappend plans [list $name $flavour \
        AOI221x${drive} [list \
          A1 [pin_net $inst A1] \
          A2 [pin_net $inst A2] \
          B1 [pin_net $inst B] \
          B2 [pin_net $inst B] \
          C  [pin_net $inst C] \
          Y  [pin_net $inst Y]] \
        {} {}]
    }
    default {
      error "replace_banned: no replacement for $master_name ($name)"
    }
  }
}

# ------------------------------------------------------------------------------
# Replace
# ------------------------------------------------------------------------------
proc connect_pins {inst pins pair_net} {
  foreach {pin net} $pins {
    if {$net eq "pair"} {
      set net $pair_net
    }
    [$inst findITerm $pin] connect $net
  }
}

set added 0
foreach plan $plans {
  lassign $plan name flavour output_cell output_pins pair_cell pair_pins
  set output_master [allowed_master ${output_cell}_ASAP7_75t_$flavour]
  set old [$block findInst $name]
  lassign [$old getLocation] x y
  set orient [$old getOrient]
  odb::dbInst_destroy $old

  set output [odb::dbInst_create $block $output_master $name]
  $output setOrient $orient
  $output setLocation $x $y
  $output setPlacementStatus PLACED

  set pair_net NULL
  if {$pair_cell ne ""} {
    set pair_master [allowed_master ${pair_cell}_ASAP7_75t_$flavour]
    set pair_net [odb::dbNet_create $block ${name}_pair_out]
    $pair_net setSigType SIGNAL
    set pair [odb::dbInst_create $block $pair_master ${name}_pair]
    $pair setOrient $orient
    $pair setLocation [expr {$x + [$output_master getWidth]}] $y
    $pair setPlacementStatus PLACED
    connect_pins $pair $pair_pins $pair_net
    incr added
  }
  connect_pins $output $output_pins $pair_net
}
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set left 0
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    incr left
  }
}
set out [open $::env(REPORT) w]
dict for {master count} $counts {
  puts $out [format "banned %-28s %6d" $master $count]
}
puts $out [format "replaced %d instances, %d cells added, %d banned instances left" \
  [llength $plans] $added $left]
close $out
if {$left > 0} {
  error "replace_banned: $left banned instances left"
}

write_changes $before $::env(CHANGES)
write_db $::env(OUT_DB)
