# ==============================================================================
# place_repair.tcl   Setup repair of the placed spine
# ==============================================================================
# The stock flow repairs setup only after the clock tree. The top's port paths
# and the paths across the spine are read at placement, with ideal clocks, so
# they are repaired once here and legalized again.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
