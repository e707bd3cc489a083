# ==============================================================================
# write_views.tcl   DEF and netlist of a saved stage
# ==============================================================================

read_db $::env(PLACED_DB)
write_def $::env(PLACED_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(PLACED_NET)
