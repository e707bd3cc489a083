# ==============================================================================
# estimate_ir.tcl   Static drop of a placed stage, fed at its straps
# ==============================================================================
# Cells draw the power of the timer's default activity at the slow corner,
# and each macro the power that MACRO_POWER gives its master (W).

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(SDC)
source $::env(SET_RC)
estimate_parasitics -placement

set macro_power $::env(MACRO_POWER)
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

report_power
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS
