# ==============================================================================
# clock_insertion.tcl   Flat clock insertion and skew by domain
# ==============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
set faults [count_unannotated [file join $report_dir unannotated.txt]]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# The divider is a source of the control clock and not a sink of either
# clock: every register in the fan-in of a generated clock's source pin is
# left out.
set generated_sources {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend generated_sources {*}[get_property $clock sources]
  }
}
set source_cells {}
if {[llength $generated_sources]} {
  foreach cell [get_fanin -to $generated_sources -only_cells -flat] {
    dict set source_cells [get_full_name $cell] 1
  }
}

# FLAT_DOMAINS holds each clock with its insertion and skew limits in ps.
# Every other edge-triggered register counts but the macros (FLAT_MACROS).
# The timer also traces the core clock to the control registers, so a
# register reached by several clocks is counted in the last domain listed.
set domain_of {}
foreach {clock insertion_limit skew_limit} $::env(FLAT_DOMAINS) {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    puts "FAIL clock $clock is not defined"
    exit 1
  }
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::env(FLAT_MACROS)} {
      continue
    }
    if {![dict exists $source_cells [get_full_name $cell]]} {
      dict set domain_of [get_full_name $pin] $clock
    }
  }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# The arrival at a pin is the mean of its early and late arrival, so the 5%
# derates of the constraints cancel. The late arrival is kept beside it.
set arrivals [open [file join $report_dir arrivals.txt] w]
puts $arrivals [format "%-10s %9s %9s  %s" domain "mean ps" "late ps" pin]
set spans {}
dict for {name clock} $domain_of {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "FAIL no clock arrival at $name"
    exit 1
  }
  set mean [expr {($early + $late) / 2.0}]
  puts $arrivals [format "%-10s %9.1f %9.1f  %s" $clock $mean $late $name]
  if {![dict exists $spans $clock]} {
    dict set spans $clock [list $mean $mean $late $name $name 0]
  }
  lassign [dict get $spans $clock] low high worst_late low_pin high_pin count
  if {$mean < $low} {
    set low $mean
    set low_pin $name
  }
  if {$mean > $high} {
    set high $mean
    set high_pin $name
  }
  dict set spans $clock [list $low $high [expr {max($worst_late, $late)}] $low_pin $high_pin [incr count]]
}
close $arrivals

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
foreach {clock insertion_limit skew_limit} $::env(FLAT_DOMAINS) {
  if {![dict exists $spans $clock]} {
    puts "FAIL no register of $clock found"
    incr faults
    continue
  }
  lassign [dict get $spans $clock] low high worst_late low_pin high_pin count
  set skew [expr {$high - $low}]
  puts [format "%-9s %6d registers  insertion %6.1f to %6.1f ps (late %6.1f)  skew %5.1f ps" \
    $clock $count $low $high $worst_late $skew]
  puts [format "%-9s earliest %s" "" $low_pin]
  puts [format "%-9s latest   %s" "" $high_pin]
  if {$high > $insertion_limit} {
    puts [format "FAIL %s insertion %.1f ps above %s ps" $clock $high $insertion_limit]
    incr faults
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL %s skew %.1f ps above %s ps" $clock $skew $skew_limit]
    incr faults
  }
}

if {$faults} {
  puts "FAIL clock insertion: $faults faults"
  exit 1
}
puts "PASS clock insertion: [dict size $domain_of] registers within their limits"
