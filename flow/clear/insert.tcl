# ==============================================================================
# insert.tcl   Return payload clear cells on the routed top
# ==============================================================================
# The aligner's nets are found by tracing from its flip-flops, clock gates
# and the sp_ret_ready port, and the script stops when the netlist does not
# have the expected shape. New cells are placed beside what they drive and
# legalized in the next stage.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------
proc fail {message} {
  error "insert: $message"
}

proc matching_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {first second} {
  string compare [$first getName] [$second getName]
}

proc single_instance {pattern} {
  set found [matching_instances $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc function {inst} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} name
  return $name
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# A net and every net that buffers repeat it
proc buffered_copies {net} {
  set copies [list $net]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend copies {*}[buffered_copies [pin_net $inst Y]]
    }
  }
  return $copies
}

# The net a buffer chain starts from
proc buffer_root {net} {
  while {[set iterm [driver $net]] ne "NULL" && [is_buffer [$iterm getInst]]} {
    set net [pin_net [$iterm getInst] A]
  }
  return $net
}

proc net_names {nets} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  return $names
}

# ------------------------------------------------------------------------------
# Aligner nets
# ------------------------------------------------------------------------------
# The output register's valid flip-flop drives ~sp_ret_valid from QN.
set valid_flop [single_instance {u_return_aligner.sp_ret_valid*}]
set valid_low [pin_net $valid_flop QN]
set valid_low_copies [net_names [buffered_copies $valid_low]]
set ready_port [$block findBTerm sp_ret_ready]
set ready_copies [net_names [buffered_copies [$ready_port getNet]]]

# beat_take = NOR2 of (~sp_ret_valid AND beat_ready) and (beat_ready AND
# sp_ret_ready), so the NOR2 is found from its two AND2 inputs, and the
# other input of the valid side is beat_ready.
set candidates {}
foreach name $valid_low_copies {
  foreach iterm [loads [$block findNet $name]] {
    set valid_and [$iterm getInst]
    if {[function $valid_and] ne "AND2"} {
      continue
    }
    foreach nor_iterm [loads [pin_net $valid_and Y]] {
      set nor [$nor_iterm getInst]
      if {[function $nor] ne "NOR2"} {
        continue
      }
      foreach net [input_nets $nor] {
        set ready_and [[driver $net] getInst]
        if {$ready_and eq $valid_and || [function $ready_and] ne "AND2"} {
          continue
        }
        foreach input [input_nets $ready_and] {
          if {[$input getName] in $ready_copies} {
            lappend candidates [list $nor $valid_and $ready_and]
          }
        }
      }
    }
  }
}
if {[llength $candidates] != 1} {
  fail "[llength $candidates] beat-take gates found, expected one"
}
lassign [lindex $candidates 0] beat_take_gate valid_and ready_and
foreach net [input_nets $valid_and] {
  if {[$net getName] ni $valid_low_copies} {
    set beat_ready $net
  }
}

# The ready side may take a copy of beat_ready made by a twin gate. Its
# sp_ret_ready is the buffered copy beside the aligner, which the new cells
# take too.
set twin_inputs {}
foreach net [input_nets $ready_and] {
  if {[$net getName] in $ready_copies} {
    set ready $net
  } else {
    set twin [[driver $net] getInst]
    set twin_inputs [lsort [net_names [input_nets $twin]]]
  }
}
set beat_ready_gate [[driver $beat_ready] getInst]
if {$twin_inputs ne [lsort [net_names [input_nets $beat_ready_gate]]]} {
  fail "the beat-take gate [$beat_ready_gate getName] has no twin on the ready side"
}

# reset_n is the inverse of the core reset flip-flop's QN. Of its inverted
# copies, the one nearest beat_ready is taken.
set reset_flop [single_instance {u_clock_reset.core_reset_n*}]
set reset_n ""
lassign [$beat_ready_gate getLocation] beat_x beat_y
set nearest 1e30
foreach name [buffered_copies [pin_net $reset_flop QN]] {
  foreach iterm [loads $name] {
    set inst [$iterm getInst]
    if {[function $inst] eq "INV"} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $beat_x) + abs($y - $beat_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set reset_n [pin_net $inst Y]
      }
    }
  }
}
if {$reset_n eq ""} {
  fail "no inverted copy of [$reset_flop getName]/QN"
}

# Payload flip-flops and the output clock gates
set data_flops [matching_instances {u_return_aligner.gen_output*.output_data*}]
set held_flops [concat [matching_instances {u_return_aligner.sp_ret_tag*}] \
                  [matching_instances {u_return_aligner.sp_ret_last*}] \
                  [matching_instances {u_return_aligner.sp_ret_error*}]]
set gates [matching_instances {u_return_aligner.gen_output*.u_gate.u_icg}]
if {[llength $data_flops] != 1024 || [llength $held_flops] != 13 || [llength $gates] != 8} {
  fail "found [llength $data_flops] data, [llength $held_flops] tag, last and error\
        flip-flops and [llength $gates] clock gates, expected 1024, 13 and 8"
}
set enable_roots {}
foreach gate $gates {
  set root [buffer_root [pin_net $gate ENA]]
  if {$root ni $enable_roots} {
    lappend enable_roots $root
  }
}

puts "insert: beat_ready [$beat_ready getName] from [$beat_ready_gate getName],\
      beat_take from [$beat_take_gate getName], reset_n [$reset_n getName],\
      ~sp_ret_valid [$valid_low getName], sp_ret_ready [$ready getName],\
      clock gate enables [net_names $enable_roots]"

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Every new cell must be allowed by the kit update.
set dont_use $::env(DONT_USE)
proc master {name} {
  global db dont_use
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    fail "the kit has no $name"
  }
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      fail "$name is on the dont-use list ($pattern)"
    }
  }
  return $master
}

set new_instances {}
proc add_cell {master_name name x y pins} {
  global block new_instances
  set inst [odb::dbInst_create $block [master $master_name] $name]
  if {$inst eq "NULL"} {
    fail "cannot create $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend new_instances $name
  return $inst
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    fail "cannot create net $name"
  }
  $net setSigType SIGNAL
  return $net
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# A new AND2 in front of a flip-flop's D, placed beside the flip-flop
proc gate_input {flop name next_name enable} {
  set next [add_net $next_name]
  set data [pin_net $flop D]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $next
  lassign [$flop getLocation] x y
  set width [[$flop getMaster] getWidth]
  return [add_cell AND2x2_ASAP7_75t_L $name [expr {$x + $width}] $y \
    [list A $data B $enable Y $next]]
}

# ------------------------------------------------------------------------------
# Qualified beat-ready root
# ------------------------------------------------------------------------------
set prefix u_return_aligner
set ready_q [add_net $prefix.ready_q]
lassign [$beat_ready_gate getLocation] x y
add_cell AND2x4_ASAP7_75t_L $prefix.ready_q_gate $x $y [list A $beat_ready B $reset_n Y $ready_q]

# ------------------------------------------------------------------------------
# Data flip-flops: D = ready_q AND groups_data
# ------------------------------------------------------------------------------
# Leaf buffers drive 32 gates each, cut along x within a group; a buffer per
# group and one trunk per half of the spine sit above them.
set leaf_size 32
set groups [dict create]
foreach flop $data_flops {
  if {![regexp {gen_output\\?\[([0-9]+)\\?\]\.output_data\\?\[([0-9]+)\\?\]} [$flop getName] -> group bit]} {
    fail "cannot read the bit of [$flop getName]"
  }
  dict lappend groups $group [list $flop [expr {$group * 128 + $bit}]]
}

set group_buffers {}
dict for {group members} $groups {
  set members [lsort -command {apply {{first second} {
    expr {[lindex [[lindex $first 0] getLocation] 0] - [lindex [[lindex $second 0] getLocation] 0]}
  }}} $members]
  set group_net [add_net $prefix.ready_q_group_$group]
  set leaf_buffers {}
  for {set start 0} {$start < [llength $members]} {incr start $leaf_size} {
    set leaf [expr {$start / $leaf_size}]
    set leaf_net [add_net $prefix.ready_q_leaf_${group}_$leaf]
    set leaf_gates {}
    foreach member [lrange $members $start [expr {$start + $leaf_size - 1}]] {
      lassign $member flop index
      lappend leaf_gates [gate_input $flop $prefix.data_clear_$index $prefix.data_next_$index $leaf_net]
    }
    lassign [centre $leaf_gates] x y
    lappend leaf_buffers [add_cell BUFx8_ASAP7_75t_L $prefix.ready_q_leaf_buffer_${group}_$leaf \
      $x $y [list A $group_net Y $leaf_net]]
  }
  lassign [centre $leaf_buffers] x y
  dict set group_buffers $group [add_cell BUFx12f_ASAP7_75t_L $prefix.ready_q_group_buffer_$group \
    $x $y [list Y $group_net]]
}

# Groups 0 to 3 lie in the west half of the spine and 4 to 7 in the east.
# The trunk of each half is repeated at most every 60 um on its way from
# the root, because one unrepeated wire to the west half cost 175 ps at SS.
set repeater_spacing [expr {60 * [$block getDefUnits]}]
lassign [$beat_ready_gate getLocation] root_x root_y
foreach {side members} {west {0 1 2 3} east {4 5 6 7}} {
  set trunk_net [add_net $prefix.ready_q_trunk_$side]
  set buffers {}
  foreach group $members {
    set buffer [dict get $group_buffers $group]
    [$buffer findITerm A] connect $trunk_net
    lappend buffers $buffer
  }
  lassign [centre $buffers] x y
  set stages [expr {int(ceil((abs($x - $root_x) + abs($y - $root_y)) / double($repeater_spacing)))}]
  set input $ready_q
  for {set stage 1} {$stage < $stages} {incr stage} {
    set repeated [add_net $prefix.ready_q_${side}_$stage]
    add_cell BUFx12f_ASAP7_75t_L $prefix.ready_q_repeater_${side}_$stage \
      [expr {$root_x + ($x - $root_x) * $stage / $stages}] \
      [expr {$root_y + ($y - $root_y) * $stage / $stages}] [list A $input Y $repeated]
    set input $repeated
  }
  add_cell BUFx16f_ASAP7_75t_L $prefix.ready_q_trunk_buffer_$side $x $y \
    [list A $input Y $trunk_net]
}

# ------------------------------------------------------------------------------
# Tag, last and error: load on free or reset, the new value ANDed with ready_q
# ------------------------------------------------------------------------------
# Their mux still selects on beat_take. With keep = ready_q OR (stalled AND
# reset_n), where stalled is sp_ret_valid AND NOT sp_ret_ready, the product
# mux AND keep equals the load-or-reset select with the new value ANDed with
# ready_q: it holds while stalled, loads the beat when free with a beat
# ready, and loads 0 when free without one and in reset.
lassign [centre $held_flops] x y
# The valid flip-flop's next state already has stalled as a NOR2 of copies
# of ~sp_ret_valid and sp_ret_ready. Each new load on ~sp_ret_valid delays
# the sp_ret_valid output, so that NOR2 is taken where it exists.
set stalled ""
foreach name $valid_low_copies {
  foreach iterm [loads [$block findNet $name]] {
    set inst [$iterm getInst]
    if {[function $inst] ne "NOR2"} {
      continue
    }
    foreach input [input_nets $inst] {
      if {[$input getName] in $ready_copies} {
        set stalled [pin_net $inst Y]
      }
    }
  }
}
if {$stalled eq ""} {
  set stalled [add_net $prefix.output_stalled]
  add_cell NOR2x1_ASAP7_75t_L $prefix.output_stalled_gate $x $y [list A $valid_low B $ready Y $stalled]
}
puts "insert: stalled [$stalled getName]"
set keep [add_net $prefix.payload_keep]
add_cell OA21x2_ASAP7_75t_L $prefix.payload_keep_gate $x $y \
  [list A1 $beat_ready A2 $stalled B $reset_n Y $keep]
foreach flop $held_flops {
  regexp {u_return_aligner\.sp_ret_([a-z]+)(\\?\[([0-9]+)\\?\])?} [$flop getName] -> field - index
  set suffix [expr {$index eq "" ? "" : "_$index"}]
  gate_input $flop $prefix.${field}_clear$suffix $prefix.${field}_next$suffix $keep
}

# ------------------------------------------------------------------------------
# Output clock gates: open also when a waiting beat is taken
# ------------------------------------------------------------------------------
# enable = (beat_take OR NOT reset_n) OR (sp_ret_valid AND sp_ret_ready), by
# one AO21 at the root of each enable net. The clock gates are dont_touch,
# so the old driver moves to a net of its own and the AO21 takes the root.
set valid [add_net $prefix.output_valid]
lassign [$valid_flop getLocation] x y
add_cell INVx1_ASAP7_75t_L $prefix.output_valid_inverter $x $y [list A $valid_low Y $valid]
set count 0
foreach root $enable_roots {
  set loads {}
  foreach iterm [loads $root] {
    lappend loads [$iterm getInst]
  }
  set old_enable [add_net $prefix.gate_enable_base_$count]
  set driver_pin [driver $root]
  $driver_pin disconnect
  $driver_pin connect $old_enable
  lassign [centre $loads] x y
  add_cell AO21x2_ASAP7_75t_L $prefix.gate_enable_open_$count $x $y \
    [list A1 $valid A2 $ready B $old_enable Y $root]
  incr count
}

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------
# Only the new cells move in legalization, and routing takes exactly the
# nets that they touch: the flip-flops' other nets and the clock gates keep
# their wires.
set out [open $::env(CHANGES) w]
set nets [dict create]
foreach name $new_instances {
  puts $out "instance $name"
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] 1
    }
  }
}
foreach name [lsort [dict keys $nets]] {
  puts $out "net $name"
}
close $out
puts "insert: [llength $new_instances] cells added, [dict size $nets] nets touched"

write_db $::env(OUT_DB)
