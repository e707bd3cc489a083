# ==============================================================================
# pre_cts.tcl   Clock wires on M5 before the top's tree
# ==============================================================================

# The platform's clock wire values are those of a thin layer. The trunks run
# on M5 and above, so the tree is estimated with M5's.
set_wire_rc -clock -layer M5
