# ==============================================================================
# eco_post_route.tcl   ECO repair on routes extracted with the updated rules
# ==============================================================================
# The ECO's last repair worked on estimates. Setup and hold are repaired on
# wires extracted with the kit update's rules, to the base flow's margins,
# rerouted and extracted again.

repair_routed_timing \
  -setup_margin $::env(SETUP_MARGIN) \
  -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
