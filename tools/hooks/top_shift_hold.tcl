# ==============================================================================
# top_shift_hold.tcl   Shift mode's hold on the routed top, a session of its own
# ==============================================================================
# The flow times function mode. Shift mode has hold checks that function
# mode does not: the resets are tester inputs with a minimum delay of 0 that
# reach the synchronizers' first stages, bypassed in test mode, and the
# control domain takes the core clock through the test clock mux. Read on top
# of function mode's constraints, shift mode's mix with them, so this step
# loads the routed top afresh with shift mode's alone, at both corners, and
# repairs hold on extracted wires with incremental routing. Setup in shift
# mode has nanoseconds in hand. Run between detailed routing and fillers.

define_corners slow fast
foreach lib $::env(SLOW_CORNER_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_CORNER_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_IN)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(SET_RC)

repair_routed_timing \
  -setup_margin 0 \
  -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

write_db $::env(ROUTED_OUT)
