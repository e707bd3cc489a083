# ==============================================================================
# launch_layers.tcl   Setup misses of a six-lane database, layer by layer
# ==============================================================================
# A report, not a step of the ECO: it tells whether a clock skew ECO that
# launches a few registers earlier could close the top. Setup is read in
# function mode at the slow corner on register-to-register paths, from the
# database and the parasitics that it is given. Layer 1 is the worst path to
# every end that misses. Its start registers are grouped into families by
# name with their bit indices taken out (every bit of an index, every entry
# of a queue), every register of those families is then taken out of timing
# (set_false_path -from), and the misses are read again, which gives layer
# 2, and so on. A layer's slack is therefore what the ends would show if
# every register of the families before it launched early enough, at no
# cost to the paths into it. Each layer is written to REPORT as
#
#   layer N: E ends miss, worst W ps, total T ps, F families of R registers
#     COUNT WORST INTO FAMILY
#
# with the families that launch the worst path to the most ends first. INTO
# is the worst setup slack at the family's data pins, ports included, read
# before any path is taken out: a register can be launched earlier by at
# most that much before the paths into it miss. The report fails when the slack cannot be read, and ends
# early when a layer has no miss.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set layers $::env(LAYERS)
set clock_pins [all_registers -edge_triggered -clock_pins]
set data_pins [all_registers -edge_triggered -data_pins]
if {[llength $clock_pins] == 0 || [llength $data_pins] == 0} {
  puts "FAIL launch layers: no registers in the database"
  exit 1
}

proc family {name} {
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {\$.*$} $name {} name
  return $name
}

set members {}
foreach register [all_registers -edge_triggered] {
  dict lappend members [family [get_full_name $register]] $register
}
set into {}
foreach pin $data_pins {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    continue
  }
  set name [family [get_full_name [get_cells -of_objects $pin]]]
  if {![dict exists $into $name] || $slack < [dict get $into $name]} {
    dict set into $name $slack
  }
}

set handle [open $::env(REPORT) w]
puts $handle "# launch_layers.tcl on $::env(IN_DB), SS, function mode, register to register"
for {set layer 1} {$layer <= $layers} {incr layer} {
  set paths [find_timing_paths -from $clock_pins -to $data_pins -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} {
    puts $handle "layer $layer: no end misses"
    break
  }
  set worst 0.0
  set total 0.0
  set counts {}
  set family_worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      puts "FAIL launch layers: unreadable slack '$slack'"
      exit 1
    }
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    set name [family [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]
    dict incr counts $name
    if {![dict exists $family_worst $name] || $slack < [dict get $family_worst $name]} {
      dict set family_worst $name $slack
    }
  }
  set rows {}
  set starts {}
  dict for {name count} $counts {
    set slack_into [expr {[dict exists $into $name] ? [format %.1f [dict get $into $name]] : "none"}]
    lappend rows [list $count [dict get $family_worst $name] $slack_into $name]
    if {![dict exists $members $name]} {
      puts "FAIL launch layers: start register family $name not among the registers"
      exit 1
    }
    lappend starts {*}[dict get $members $name]
  }
  puts $handle [format "layer %d: %d ends miss, worst %.1f ps, total %.1f ps, %d families of %d registers" \
    $layer [llength $paths] $worst $total [dict size $counts] [llength $starts]]
  foreach row [lsort -integer -decreasing -index 0 $rows] {
    lassign $row count slack slack_into name
    puts $handle [format "  %5d %8.1f %8s %s" $count $slack $slack_into $name]
  }
  set_false_path -from $starts
}
close $handle
puts "PASS launch layers: [file tail $::env(REPORT)] written"
