# ==============================================================================
# write_abstract.tcl   LEF and slow-corner timing view of a block
# ==============================================================================
# The constraints come without set_driving_cell, which the timing model would
# count into every arc. Before the clock tree the model has ideal clocks.

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(SDC)
source $::env(SET_RC)
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LIBRARY_NAME) $::env(ABSTRACT_LIB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
