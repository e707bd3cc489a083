# ==============================================================================
# eco_port_views.tcl   Netlist and parasitics of an ECO stage for flat timing
# ==============================================================================
# The flat sessions of the port stage (eco_flat_ports.tcl) link the top from
# its netlist, without LEF, so cells that have no Liberty view (taps and
# other physical cells) are left out of it. CORNER_RULES pairs each corner
# name with its extraction rules, as in flow/eco/write_spef.tcl.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[llength [get_lib_cells -quiet [$master getName]]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "port views: netlist without [llength $physical] cells that have no timing view"

foreach {corner rules} $::env(CORNER_RULES) {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(SPEF_PREFIX)_$corner.spef
}
