# ==============================================================================
# check_sdc.tcl   Read-back of a hand-off SDC in a fresh session
# ==============================================================================
# Run by sta with only the hand-off files of one level, mode and corner and
# the kit's cell libraries. Every failure is a FAIL line in the report, and
# the session then exits 1.

set report [open $::env(REPORT) w]
set failures 0

proc result {status text} {
  global report failures
  puts $report "$status $text"
  puts "$status $text"
  if {$status eq "FAIL"} {
    incr failures
  }
}

proc finish {} {
  global report failures
  close $report
  exit [expr {$failures > 0}]
}

puts $report "sdc [file tail $::env(SDC)] corner $::env(CORNER)"

# ------------------------------------------------------------------------------
# Plain SDC
# ------------------------------------------------------------------------------
# A command is checked whole, continuation lines included. Only SDC commands
# and object queries may appear, with no variable and no absolute path.
set sdc_commands {
  all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock
  current_design current_instance group_path sdc_version set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
  set_driving_cell set_false_path set_fanout_load set_hierarchy_separator
  set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
  set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
  set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
  set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_sense set_timing_derate set_units
  set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
}
set sdc_queries {
  all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks
  get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports list
}

proc plain_faults {path} {
  global sdc_commands sdc_queries
  set faults {}
  set handle [open $path]
  set number 0
  set command ""
  while {[gets $handle line] >= 0} {
    incr number
    if {$command eq ""} {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      set first $number
    }
    append command $line "\n"
    if {[regexp {\\$} $line] || ![info complete $command]} {
      continue
    }
    set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$name ni $sdc_commands} {
      lappend faults "line $first: '$name' is not an SDC command"
    }
    if {[regexp {(^|[\s\{\["])(/|~)} $command]} {
      lappend faults "line $first: absolute path"
    }
    set bare $command
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    if {[string first "\$" $bare] >= 0} {
      lappend faults "line $first: variable substitution"
    }
    foreach {match query} [regexp -all -inline {\[\s*(\S+)} $bare] {
      if {$query ni $sdc_queries} {
        lappend faults "line $first: '$query' is not an SDC object query"
      }
    }
    set command ""
  }
  close $handle
  if {$command ne ""} {
    lappend faults "line $first: command not complete at the end of the file"
  }
  return $faults
}

set sdc_files [list $::env(SDC)]
if {[info exists ::env(FRAGMENT)]} {
  lappend sdc_files $::env(FRAGMENT)
}
foreach path $sdc_files {
  set faults [plain_faults $path]
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
      result FAIL "plain: [file tail $path] $fault"
    }
  } else {
    result PASS "plain: [file tail $path] holds SDC commands only"
  }
}
if {$failures} {
  finish
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  read_spef $::env(SPEF)
} message]} {
  result FAIL "design: $message"
  finish
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Any message while the file is read fails it, an unmatched object above all.
proc read_quietly {path} {
  sta::redirect_string_begin
  set status [catch {read_sdc $path} message]
  set messages [string trim [sta::redirect_string_end]]
  if {$status} {
    append messages "\n$message"
  }
  return [string trim $messages]
}

set messages [read_quietly $::env(SDC)]
if {$messages ne ""} {
  foreach line [lrange [split $messages "\n"] 0 9] {
    result FAIL "read: $line"
  }
  finish
}
result PASS "read: no message"

# Returns the lines of one check_setup report, written beside the report.
proc setup_findings {kind args} {
  set path $::env(REPORT).$kind
  check_setup -verbose {*}$args > $path
  set handle [open $path]
  set findings [string trim [read $handle]]
  close $handle
  if {$findings eq ""} {
    return {}
  }
  return [split $findings "\n"]
}

proc fail_lines {kind lines} {
  foreach line [lrange $lines 0 9] {
    result FAIL "$kind: $line"
  }
}

set findings [setup_findings structure -no_clock -no_input_delay -no_output_delay -loops \
  -generated_clocks]
if {[llength $findings]} {
  fail_lines constrained $findings
} else {
  result PASS "constrained: every register clocked, every port delayed, no loop, generated clocks sound"
}

# Registers that see two clocks are noted, not failed: in function mode the
# timer also carries clk through the test clock mux to the control registers.
set multiple [llength [lsearch -all -regexp [setup_findings multiple_clock -multiple_clock] {^\s+\S}]]
puts $report "note: $multiple register clock pins with more than one clock"

set unconstrained [setup_findings unconstrained -unconstrained_endpoints]
set unconstrained_count [llength [lsearch -all -regexp $unconstrained {^\s+\S}]]
if {[llength $unconstrained] && $unconstrained_count == 0} {
  set unconstrained_count [llength $unconstrained]
}
if {$unconstrained_count == 0} {
  result PASS "unconstrained: no endpoint"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts $report [format "setup wns %.1f ps" $setup_wns]
puts $report [format "hold  wns %.1f ps" $hold_wns]
puts [format "setup wns %.1f ps, hold wns %.1f ps" $setup_wns $hold_wns]
report_checks -path_delay max -digits 1 > $::env(REPORT).paths
report_checks -path_delay min -digits 1 >> $::env(REPORT).paths

# ------------------------------------------------------------------------------
# Chip fragment
# ------------------------------------------------------------------------------
# Read after the figures. Each of its multicycles must match paths, so the
# worst setup slack through the AXI4-Lite inputs and outputs must grow.
if {[info exists ::env(FRAGMENT)]} {
  set inputs {}
  set outputs {}
  foreach port [get_ports axi_*] {
    if {[get_property $port direction] eq "output"} {
      lappend outputs $port
    } elseif {[get_name $port] ne "axi_aresetn"} {
      lappend inputs $port
    }
  }
  set before_in [get_property [find_timing_paths -through $inputs -path_delay max] slack]
  set before_out [get_property [find_timing_paths -through $outputs -path_delay max] slack]

  set messages [read_quietly $::env(FRAGMENT)]
  if {$messages ne ""} {
    foreach line [lrange [split $messages "\n"] 0 9] {
      result FAIL "fragment read: $line"
    }
    finish
  }
  set after_in [get_property [find_timing_paths -through $inputs -path_delay max] slack]
  set after_out [get_property [find_timing_paths -through $outputs -path_delay max] slack]
  set text [format "AXI4-Lite inputs %.1f to %.1f ps, outputs %.1f to %.1f ps" \
    $before_in $after_in $before_out $after_out]
  if {$after_in > $before_in && $after_out > $before_out} {
    result PASS "fragment: read without message, setup slack $text"
  } else {
    result FAIL "fragment: a multicycle matches no path, setup slack $text"
  }
}

# ------------------------------------------------------------------------------
# Endpoints lost to a held mode pin
# ------------------------------------------------------------------------------
# The kit's clock gate carries the rising clock edge on its default arc
# alone. Where case analysis holds the gate's test enable at 1, this timer
# finds the gate's conditional arc true and drops the default one, so every
# register behind the gate loses its clock. The pins in RELEASE_CASE are
# released in this session once the figures are taken. Every endpoint but
# the clock gates' own test enables (SE of an ICG cell), which the static pin
# drives directly, must then be constrained. No figure is taken released,
# because the released pin also opens paths that the mode does not have.
if {$unconstrained_count > 0} {
  if {![info exists ::env(RELEASE_CASE)]} {
    fail_lines unconstrained $unconstrained
    finish
  }
  unset_case_analysis [get_ports $::env(RELEASE_CASE)]
  set others {}
  set enables 0
  foreach line [setup_findings released -unconstrained_endpoints] {
    if {![regexp {^\s+(\S+)$} $line match name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [string match */SE $name]
        && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr enables
    } else {
      lappend others $line
    }
  }
  if {[llength $others]} {
    fail_lines "unconstrained with $::env(RELEASE_CASE) released" $others
    finish
  }
  result PASS "unconstrained: none with $::env(RELEASE_CASE) released but $enables clock gate test\
    enables; $unconstrained_count endpoints untimed as read"
  puts $report "untimed as read $unconstrained_count endpoints, listed in [file tail $::env(REPORT)].unconstrained"
}

finish
