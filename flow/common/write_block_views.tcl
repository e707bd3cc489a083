# ==============================================================================
# write_block_views.tcl   Timing view of a routed block, one corner
# ==============================================================================
# Only one corner's libraries are loaded: with several, every view takes the
# slow corner's clock-to-output. The constraints come without
# set_driving_cell, which the model would count into every arc. The LEF
# abstract is written when ABSTRACT_LEF is set.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(VIEW_LIB)

if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
