# ==============================================================================
# layer_rc.tcl   Resistance of the supply layers M8 and M9
# ==============================================================================
# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis, so they take the values of the extraction rules (kohm per um).

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
