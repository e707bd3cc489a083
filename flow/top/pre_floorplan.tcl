# ==============================================================================
# pre_floorplan.tcl   Barred cells for the floorplan's timing repair
# ==============================================================================
# The floorplan step repairs timing, but the flow sets its list of barred
# cells only from global placement on, so the list is set here first.

set_dont_use $::env(DONT_USE_CELLS)
