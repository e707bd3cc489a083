# ==============================================================================
# scan_stitch.tcl   Scan chains stitched by location
# ==============================================================================
# Needs placed scan flip-flops. The flops are shared out in SCAN_CHAIN_COUNT
# chains of equal length, one strip of the core each from west to east. A
# chain runs south through the west half of its strip and back north through
# the east half, so both ends lie near the north edge. Chain c joins ports
# scan_in and scan_out bit SCAN_FIRST_PORT + c. The kit's scan flop has only
# QN, so every stage inverts. The chains are written to SCAN_CHAINS_JSON for
# the scan shift simulation, with names as in the written netlist.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chain_count $::env(SCAN_CHAIN_COUNT)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]

# Band height of the serpentine within a half strip
set band [expr {round(5.4 * $dbu)}]

# ------------------------------------------------------------------------------
# Scan flops by place
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      utl::error FLW 931 "scan stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 932 "scan stitch: $flop_count scan flops for $chain_count chains"
}
set flops [lsort -integer -index 1 $flops]

proc serpentine {flops top band southward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$southward ? ($top - $y) / $band : $y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set top [$core yMax]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [serpentine [lrange $strip 0 [expr {$half - 1}]] $top $band 1] \
    [serpentine [lrange $strip $half end] $top $band 0]]

  # Scan input port to the first flop
  set port [expr {$first_port + $chain}]
  set in_port [$block findBTerm "scan_in\[$port\]"]
  set out_port [$block findBTerm "scan_out\[$port\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 933 "scan stitch: no port scan_in\[$port\] or scan_out\[$port\]"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_port connect $net
  }

  # Each flop's QN to the next flop's SI
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      utl::error FLW 934 "scan stitch: [$inst getName]/SI is already connected"
    }
    $scan_input connect $net
    set net [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
  }

  # Last flop to the scan output port, whose tie cell goes
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
          set others 0
          foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $old} {
              incr others
            }
          }
          if {$others == 0} {
            odb::dbInst_destroy $driver
          }
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $out_port connect $net

  lappend chains [list $chain $port [lmap inst $order { string map {\\ {}} [$inst getName] }]]
  utl::info FLW 935 "scan stitch: chain $chain has [llength $order] flops"
}

# ------------------------------------------------------------------------------
# Record for the scan shift simulation
# ------------------------------------------------------------------------------
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set out [open $::env(SCAN_CHAINS_JSON) w]
puts $out "{"
puts $out "  \"design\": [json_string [$block getName]],"
puts $out "  \"flop\": \"SDFH\", \"scan_input\": \"SI\", \"scan_enable\": \"SE\", \"output\": \"QN\","
puts $out "  \"inverting_stage\": true,"
puts $out "  \"chains\": \["
set last_chain [expr {[llength $chains] - 1}]
foreach entry $chains {
  lassign $entry chain port names
  puts $out "    {\"chain\": $chain, \"scan_in\": \"scan_in\[$port\]\", \"scan_out\": \"scan_out\[$port\]\","
  puts $out "     \"length\": [llength $names],"
  puts $out "     \"flops\": \[[join [lmap name $names { json_string $name }] {, }]\]}[expr {$chain < $last_chain ? "," : ""}]"
}
puts $out "  \]"
puts $out "}"
close $out
