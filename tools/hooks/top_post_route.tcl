# ==============================================================================
# top_post_route.tcl   Setup and hold repair on the extracted top
# ==============================================================================
# The last repair, at global route, worked on estimated wires. The
# constraints are read again against the routed tree, then repaired on
# extracted wires, rerouted and extracted again.

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

repair_routed_timing \
  -setup_margin $::env(TOP_SETUP_MARGIN) \
  -hold_margin $::env(TOP_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

