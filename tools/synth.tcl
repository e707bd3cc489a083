# ==============================================================================
# synth.tcl   Synthesis of one level at the slow corner
# ==============================================================================
# gatesyn tools/synth.tcl TOP OUT_DIR SDC, with the settings of common.mk in
# the environment.

lassign $argv top out_dir sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Sources and register rules
# ------------------------------------------------------------------------------
set rtl_options [list -top $top -library_dir $::env(SYNTH_LIBRARY_DIR)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

if {[llength $::env(SYNTH_RESETS)]} {
  set_reset_inputs {*}$::env(SYNTH_RESETS)
}

# Registers pair by name with the RTL, and none is merged or dropped as
# constant, so the scan chains and the equivalence proof see every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------
# An SLVT cell counts as larger than its LVT twin by leak_price. Twice the
# default keeps SLVT well under its 32% share of the cells, with room for
# the flow's repair.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -stages $out_dir/stages

report_results > $out_dir/$top.results.txt
report_cell_usage > $out_dir/$top.cells.txt
report_estimate -path_count 20 > $out_dir/$top.estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/$top.paths.txt
write_netlist $out_dir/$top.v
