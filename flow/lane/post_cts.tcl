# ==============================================================================
# post_cts.tcl   Constraints again once the clock tree is built
# ==============================================================================
# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.

set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
