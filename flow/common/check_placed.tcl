# ==============================================================================
# check_placed.tcl   Constraints, macros and supplies of a placed stage
# ==============================================================================
# Stops with an error on an unconstrained endpoint or port, an illegal macro
# or an unconnected supply. Constraints that match nothing are warnings of
# read_sdc, which the make rule finds in the log.

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set setup_report $::env(REPORT_DIR)/check_setup.txt
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
  puts "FAIL constraints: check_setup reports gaps, see $setup_report"
  incr faults
} else {
  puts "PASS constraints: no unconstrained endpoint, unclocked register or port without delay"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    puts "FAIL macro: $name is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro: $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL macro: $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set apart [expr {min([$box xMax], [$other_box xMax]) <= max([$box xMin], [$other_box xMin]) ||
                     min([$box yMax], [$other_box yMax]) <= max([$box yMin], [$other_box yMin])}]
    if {[string compare [$other getName] $name] > 0 && !$apart} {
      puts "FAIL macro: $name overlaps [$other getName]"
      incr faults
    }
  }
}
puts "macros checked: [llength $macros]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 10} {
        puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  incr faults
} else {
  puts "PASS supply: every supply pin is on its net"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "FAIL supply: $net_name grid: $message"
    incr faults
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  puts "FAIL placement: $violations violations"
  incr faults
} else {
  puts "PASS placement: legal"
}

if {$faults} {
  utl::error FLW 941 "placed checks: $faults faults"
}
puts "placed checks: no fault"
