# ==============================================================================
# fill.tcl   Filler cells and constraints of the routed ECO database
# ==============================================================================
# The database and constraints are written where the flow's final report and
# GDS merge take them up.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
write_db $::env(FILL_DB)
write_sdc $::env(FILL_SDC)
