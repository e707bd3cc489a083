# ==============================================================================
# scan_swap.tcl   Swap every flip-flop for its scan twin
# ==============================================================================
# The kit's scan flip-flop has more pins than the plain one, so the instance is
# built anew under the same name and place. Its scan input stays open until
# the chains are stitched after a first placement.

set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable net
# ------------------------------------------------------------------------------
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ------------------------------------------------------------------------------
# Flip-flops and their twins
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  } elseif {[regexp {^DFF} $master_name]} {
    utl::error FLW 902 "scan swap: [$inst getName] is a $master_name, which has no scan twin"
  }
}

set swapped 0
foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 903 "scan swap: no master $twin_name is loaded"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

utl::info FLW 904 "scan swap: $swapped flip-flops now scan flip-flops"
