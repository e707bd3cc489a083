# ==============================================================================
# lanes6_eco_shift_hold.tcl   Shift mode's hold after the six-lane top's ECO
# ==============================================================================
# As top_shift_hold.tcl, shift mode's constraints alone at both corners, with
# hold repaired on extracted wires. repair_design is left out (-skip_design):
# this session sees shift mode's constraints only, and in a trial its
# buffering for the repair's own limits cost function mode 61 ps of setup.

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
  -skip_design \
  -setup_margin 0 \
  -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

write_db $::env(ROUTED_OUT)
