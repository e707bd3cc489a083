# ==============================================================================
# post_floorplan.tcl   Scan flip-flops, then the spine regions
# ==============================================================================
# The swap builds every flip-flop anew, so the regions take their members
# after it.

source $::env(COMMON_DIR)/scan_swap.tcl
source $::env(TOP_DIR)/spine_regions.tcl
