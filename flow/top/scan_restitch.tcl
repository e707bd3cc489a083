# ==============================================================================
# scan_restitch.tcl   Scan chains stitched again by clock leaf after the tree
# ==============================================================================
# The chains were stitched by place before the tree (scan_stitch.tcl). A link
# from one flip-flop's QN to the next one's SI has no logic on it, so where
# the two hang on different leaves of the tree, the leaves' skew and the
# derates on their separate branches take its hold slack below zero: on the
# first tree about 2,200 links missed hold at the fast corner. Each chain
# keeps its flip-flops and ports, and its flip-flops are put in order again:
# the leaves in the order in which the chain first reached them, and within a
# leaf in the chain's order. A link then crosses leaves once for each leaf.
# The record for the scan shift simulation is written again.

set block [ord::get_db_block]

# The record is the JSON that scan_stitch.tcl writes, one chain's ports on a
# line and its flip-flops on the next; it is read in that form.
set handle [open $::env(SCAN_CHAINS_JSON) r]
set lines [split [read $handle] "\n"]
close $handle
set record {}
set chains {}
foreach line $lines {
  if {[regexp {"design": "([^"]*)"} $line -> design]} {
    dict set record design $design
  } elseif {[regexp {"chain": ([0-9]+), "scan_in": "([^"]*)", "scan_out": "([^"]*)"} $line -> index scan_in scan_out]} {
    set chain [dict create chain $index scan_in $scan_in scan_out $scan_out]
  } elseif {[regexp {"flops": \[(.*)\]} $line -> names]} {
    dict set chain flops [regsub -all {"} [regsub -all {", "} $names " "] ""]
    lappend chains $chain
  }
}
if {![llength $chains]} {
  utl::error FLW 942 "scan restitch: no chains in $::env(SCAN_CHAINS_JSON)"
}
dict set record chains $chains

proc restitch_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The record's names carry no escapes; the database's do
set by_name {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
}

set new_chains {}
set crossings_before 0
set crossings_after 0
foreach chain [dict get $record chains] {
  set names [dict get $chain flops]
  set insts {}
  foreach name $names {
    if {![dict exists $by_name $name]} {
      utl::error FLW 940 "scan restitch: [dict get $chain scan_in] has no flop $name"
    }
    lappend insts [dict get $by_name $name]
  }

  # Leaves in the order first reached, flops within a leaf in chain order
  set leaves {}
  set previous ""
  foreach inst $insts {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_before
    }
    set previous $leaf
  }
  set order {}
  dict for {leaf members} $leaves {
    lappend order {*}$members
  }
  incr crossings_after [expr {[dict size $leaves] - 1}]

  # Scan input port, each QN to the next SI, last QN to the scan output port
  set in_port [$block findBTerm [dict get $chain scan_in]]
  set out_port [$block findBTerm [dict get $chain scan_out]]
  set net [$in_port getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [restitch_net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
  }
  $out_port disconnect
  $out_port connect $net

  dict set chain flops [lmap inst $order { string map {\\ {}} [$inst getName] }]
  lappend new_chains $chain
}
utl::info FLW 941 "scan restitch: [llength $new_chains] chains, links across leaves $crossings_before before, $crossings_after after"

# ------------------------------------------------------------------------------
# Record for the scan shift simulation, in scan_stitch.tcl's form
# ------------------------------------------------------------------------------
proc restitch_json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set out [open $::env(SCAN_CHAINS_JSON) w]
puts $out "{"
puts $out "  \"design\": [restitch_json_string [dict get $record design]],"
puts $out "  \"flop\": \"SDFH\", \"scan_input\": \"SI\", \"scan_enable\": \"SE\", \"output\": \"QN\","
puts $out "  \"inverting_stage\": true,"
puts $out "  \"chains\": \["
set last_chain [expr {[llength $new_chains] - 1}]
set index 0
foreach chain $new_chains {
  puts $out "    {\"chain\": [dict get $chain chain], \"scan_in\": [restitch_json_string [dict get $chain scan_in]], \"scan_out\": [restitch_json_string [dict get $chain scan_out]],"
  puts $out "     \"length\": [llength [dict get $chain flops]],"
  puts $out "     \"flops\": \[[join [lmap name [dict get $chain flops] { restitch_json_string $name }] {, }]\]}[expr {$index < $last_chain ? "," : ""}]"
  incr index
}
puts $out "  \]"
puts $out "}"
close $out
