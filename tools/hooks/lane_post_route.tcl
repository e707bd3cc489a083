# ==============================================================================
# lane_post_route.tcl   Setup and hold repair on the extracted lane
# ==============================================================================
# The last repair, at global route, worked on estimated wires, and extraction
# of the routed lane read port hold up to 3 ps short of the margin. The
# constraints are read again against the routed tree, then repaired on
# extracted wires, rerouted and extracted again.

set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

repair_routed_timing \
  -setup_margin $::env(LANE_SETUP_MARGIN) \
  -hold_margin $::env(LANE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
