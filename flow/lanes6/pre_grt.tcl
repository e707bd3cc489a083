# ==============================================================================
# pre_grt.tcl   Clock layers and the spine's horizontal capacity
# ==============================================================================
source $::env(TOP_DIR)/pre_grt.tcl

# The buses between the lane columns run long and straight on M4 and M6, so
# those layers keep less back for pin access than the kit's 25%.
set_global_routing_layer_adjustment M4 $::env(TOP_HORIZONTAL_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(TOP_HORIZONTAL_ADJUSTMENT)
