# ==============================================================================
# write_sdc.tcl   Plain hand-off constraints from a routed block
# ==============================================================================
# One corner a session. The working constraints are read with the tree
# built, so every port delay names the register clock pin that it counts
# from, and the timer then writes them out as plain commands.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Working constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

puts [format "working constraints: setup wns %.1f ps, hold wns %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
foreach clock [all_clocks] {
  puts "clock [get_name $clock] propagated [get_property $clock is_propagated]"
}

# ------------------------------------------------------------------------------
# Plain constraints
# ------------------------------------------------------------------------------
set written $::env(OUT_SDC).written
write_sdc -digits 4 $written

set input [open $written]
set text [read $input]
close $input
file delete $written

# ------------------------------------------------------------------------------
# Reference pins on ungated branches
# ------------------------------------------------------------------------------
# A timer that drops the kit's clock gate arc while the gate's test enable is
# held loses every register behind a gate, and every port delay whose
# reference pin lies there. In a mode that holds the test enable
# (UNGATED_REFERENCE=yes) each reference pin is therefore replaced by the
# flip-flop clock pin, reached from its clock's source through buffers alone,
# whose SS arrivals, early and late, lie closest to it. Where no such pin
# exists, the pin stays.
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}

proc ungated_clock_pins {source} {
  global blocks
  set found {}
  set drivers [list $source]
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell ref_name] in $blocks} {
        continue
      }
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend drivers [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $load is_register_clock]} {
        lappend found $load
      }
    }
  }
  return $found
}

set moves {}
set largest_error 0
set references {}
if {[info exists ::env(UNGATED_REFERENCE)] && $::env(UNGATED_REFERENCE) eq "yes"} {
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
}
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference match name
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set best ""
  set best_error 0
  foreach clock [get_property $pin clocks] {
    foreach source [get_property $clock sources] {
      foreach candidate [lsort [lmap item [ungated_clock_pins $source] {get_full_name $item}]] {
        set other [get_pins $candidate]
        set error [tcl::mathfunc::max \
          [expr {abs([get_property $other arrival_min_rise] - $early)}] \
          [expr {abs([get_property $other arrival_max_rise] - $late)}]]
        if {$best eq "" || $error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
    }
  }
  if {$best eq ""} {
    puts "reference pin $name kept: no flip-flop on an ungated branch of its clock"
    continue
  }
  puts [format "reference pin %s replaced by %s, arrivals within %.2f ps" $name $best $best_error]
  set largest_error [tcl::mathfunc::max $largest_error $best_error]
  lappend moves $reference "-reference_pin \[get_pins {$best}\]"
}
set text [string map $moves $text]

# The writer's stamp names the tool and its libraries, so the lines above
# current_design give way to the file's own banner. The writer drops every
# comment, so each exception gets its reason back above its first line.
set reasons [dict create \
  create_generated_clock {
    "# The control clock is clk divided by 2 inside the block, defined on the"
    "# buffer after the divider register."} \
  set_case_analysis {
    "# test_mode and scan_en are static in each mode."} \
  set_timing_derate {
    "# On-chip variation of 5% on cells and nets. The SRAM macros, where"
    "# present, take 10% because their view is typical only."} \
  set_max_delay {
    "# Both resets are asynchronous and enter only the first stage of a"
    "# two-stage synchronizer on their own clock. A core period bounds the wire"
    "# to that stage."} \
  set_false_path {
    "# The second synchronizer stage resolves any reset arrival, so the hold"
    "# check of the first stage is removed."}]

set name [file tail $::env(OUT_SDC)]
set rule [string repeat "=" 78]
set lines [list "# $rule" \
  [format "# %s   Hand-off constraints of %s, %s mode" $name $::env(BLOCK) $::env(MODE)] \
  "# $rule" \
  "# Written by flow/handoff/write_sdc.tcl from the routed database and" \
  "# constraints/[file tail $::env(SDC)] with the clock tree built. Times in ps," \
  "# loads in fF."]
if {[llength $moves]} {
  lappend lines \
    "# Each reference pin is a flip-flop on an ungated branch of the clock tree," \
    [format "# within %.1f ps of the pin that the working constraints name at SS." $largest_error]
}
lappend lines ""

set started 0
foreach line [split [string trimright $text "\n"] "\n"] {
  if {!$started} {
    if {![string match "current_design *" $line]} {
      continue
    }
    set started 1
    lappend lines $line "set_units -time ps -capacitance fF"
    continue
  }
  set command [lindex [split [string trim $line]] 0]
  if {[dict exists $reasons $command]} {
    lappend lines {*}[dict get $reasons $command]
    dict unset reasons $command
  }
  lappend lines $line
}

if {!$started} {
  puts "write_sdc.tcl: no current_design line in the written constraints"
  exit 1
}
set output [open $::env(OUT_SDC) w]
puts $output [join $lines "\n"]
close $output
puts "written $::env(OUT_SDC)"
