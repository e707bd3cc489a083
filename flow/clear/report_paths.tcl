# ==============================================================================
# report_paths.tcl   Return payload paths of the routed top, one corner
# ==============================================================================
# One corner a session, with that corner's parasitics. Reads the slack of
# the payload flip-flops, the output clock gates and the return port, and
# the slew and load of the qualified beat-ready tree where it exists.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER_NAME) design [file tail $::env(ROUTED_DB)]"

# ------------------------------------------------------------------------------
# Endpoint groups
# ------------------------------------------------------------------------------
proc instance_pins {pattern pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
    }
  }
  return $pins
}

set groups [list \
  data_d       [instance_pins {u_return_aligner.gen_output*.output_data*} D] \
  tag_last_d   [concat [instance_pins {u_return_aligner.sp_ret_tag*} D] \
                  [instance_pins {u_return_aligner.sp_ret_last*} D] \
                  [instance_pins {u_return_aligner.sp_ret_error*} D]] \
  gate_enable  [instance_pins {u_return_aligner.gen_output*.u_gate.u_icg} ENA] \
  valid_d      [instance_pins {u_return_aligner.sp_ret_valid*} D]]

proc worst {pins property} {
  set worst 1e30
  set worst_pin ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

puts $out [format "%-12s %6s %10s %10s  %s" group pins "setup ps" "hold ps" "worst setup endpoint"]
foreach {name pins} $groups {
  lassign [worst $pins slack_max] setup setup_pin
  lassign [worst $pins slack_min] hold hold_pin
  puts $out [format "%-12s %6d %10.1f %10.1f  %s" $name [llength $pins] $setup $hold $setup_pin]
}

# ------------------------------------------------------------------------------
# Return port against its outside budget
# ------------------------------------------------------------------------------
set ports [get_ports {sp_ret_data* sp_ret_tag* sp_ret_last sp_ret_error sp_ret_valid}]
set worst_port 1e30
set worst_name ""
foreach port $ports {
  foreach path [find_timing_paths -to $port -path_delay max] {
    set slack [get_property $path slack]
    if {$slack < $worst_port} {
      set worst_port $slack
      set worst_name [get_full_name $port]
    }
  }
}
puts $out [format "%-12s %6d %10.1f %10s  %s" return_port [llength $ports] $worst_port - $worst_name]

# ------------------------------------------------------------------------------
# Qualified beat-ready tree
# ------------------------------------------------------------------------------
# The tree is every net that the ECO's ready_q cells drive, found by name.
set tree_nets {}
foreach net [$block getNets] {
  if {[string match {u_return_aligner.ready_q*} [$net getName]]} {
    lappend tree_nets [$net getName]
  }
}
puts $out "ready_q tree: [llength $tree_nets] nets"
set worst_slew 0
foreach name [lsort $tree_nets] {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set slew 0
  foreach pin $loads {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set cap [get_property $net capacitance]
  puts $out [format "  %-40s fanout %3d  load %7.2f fF  worst slew %6.1f ps" $name [llength $loads] \
    $cap $slew]
  set worst_slew [expr {max($worst_slew, $slew)}]
}
puts $out [format "ready_q tree worst slew %.1f ps" $worst_slew]

# ------------------------------------------------------------------------------
# Worst paths of each group
# ------------------------------------------------------------------------------
foreach {name pins} $groups {
  puts $out "\n== $name, setup"
  close $out
  report_checks -to $pins -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
  set out [open $::env(REPORT) a]
}
puts $out "\n== return port, setup"
close $out
report_checks -to $ports -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
