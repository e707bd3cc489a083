# ==============================================================================
# eco_flat_ports.tcl   Port paths of the six-lane top in flat timing
# ==============================================================================
# One mode and corner a session, with the lanes' netlist and parasitics under
# each of their instances (scripts/flat_load.tcl), as the project's flat
# timing check reads the hierarchy. The flat sessions take the port
# reference at the mean clock arrival of every register of the hierarchy,
# lanes included, which lies about 50 ps before the top's own mean at SS, so
# a port path can meet its budget against the top's registers alone and miss
# it here. Every path that starts at an input port or ends at an output port
# with a slack under PORT_TARGET (ps) is written to PORTS_OUT, one line each:
#
#   mode corner check startpoint endpoint slack
#
# where check is setup or hold and the points are pin or port names. The
# port stage of the closing ECO (eco_ports.tcl) reads these lists.

source [file join [file dirname [info script]] .. .. scripts flat_load.tcl]

set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
if {[count_unannotated [file join $report_dir unannotated.txt]]} {
  puts "FAIL flat ports: drivers without parasitics, see $report_dir/unannotated.txt"
  exit 1
}

set target $::env(PORT_TARGET)
set label "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  puts "FAIL flat ports: no ports in $::env(FLAT_TOP)"
  exit 1
}

set handle [open $::env(PORTS_OUT) w]
set count 0
foreach {check side points} [list setup max [list -from $inputs] setup max [list -to $outputs] \
                                  hold min [list -from $inputs] hold min [list -to $outputs]] {
  set ends [find_timing_paths {*}$points -path_delay $side -slack_max $target \
              -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      puts "FAIL flat ports: unparsed slack '$slack' from $start to $stop"
      exit 1
    }
    puts $handle [format "%s %s %s %s %s %.2f" $::env(FLAT_MODE) $::env(FLAT_CORNER) $check \
                    $start $stop $slack]
    incr count
  }
}
close $handle
puts "flat ports $label: $count port paths under $target ps"
