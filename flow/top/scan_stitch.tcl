# ==============================================================================
# scan_stitch.tcl   First placement, then the spine's scan chains
# ==============================================================================
# Every pin is placed in the floorplan, so the flow leaves out its placement
# without pins. This one gives the spine's flops their places, the middle
# units' inside their region, for the stitch; the main placement starts
# afresh with the chains connected.

global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source $::env(COMMON_DIR)/scan_stitch.tcl
