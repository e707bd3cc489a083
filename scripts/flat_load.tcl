# ==============================================================================
# flat_load.tcl   Routed levels linked flat with their parasitics
# ==============================================================================

proc require_file {path} {
  if {![file isfile $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Libraries, netlists and constraints
# ------------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  require_file $lib
  read_liberty $lib
}

# Blocks first, then the level's own netlist. No LEF is read, so the design
# is linked from Liberty and a hardened block keeps its hierarchy, which
# read_spef -path needs.
foreach netlist $::env(FLAT_NETLISTS) {
  require_file $netlist
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Port delays follow the built tree, as at sign-off
set ::clock_tree_built 1
require_file $::env(FLAT_SDC)
read_sdc $::env(FLAT_SDC)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
require_file $::env(FLAT_SPEF)
read_spef $::env(FLAT_SPEF)

foreach {module spef} $::env(FLAT_BLOCK_SPEFS) {
  require_file $spef
  set instances [get_cells -quiet -filter "ref_name == $module" *]
  if {[llength $instances] == 0} {
    puts "FAIL no instance of $module in $::env(FLAT_TOP)"
    exit 1
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
  }
  puts "parasitics of $module read under [llength $instances] instances"
}

# A bad case adds its fault here
if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
  require_file $::env(FLAT_EXTRA)
  source $::env(FLAT_EXTRA)
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
# Drivers without loads (unused adder and macro outputs) have no parasitics,
# every other driver must be annotated in full.
proc count_unannotated {report_file} {
  report_parasitic_annotation -report_unannotated > $report_file
  set faults 0
  set handle [open $report_file]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net]} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                       [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {[llength $pin] == 0 || $loads > 0} {
      incr faults
      if {$faults <= 10} {
        puts "unannotated driver $name"
      }
    }
  }
  close $handle
  if {$faults} {
    puts "FAIL $faults drivers with loads have no parasitics"
  }
  return $faults
}
