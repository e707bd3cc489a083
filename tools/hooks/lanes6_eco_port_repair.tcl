# ==============================================================================
# lanes6_eco_port_repair.tcl   Repair of the six-lane top's port stage
# ==============================================================================
# Sourced by flow/lanes6/eco_ports.tcl once the listed ports carry their
# calibrated delays. No margin: only ends under their (calibrated) budgets are
# worked on. repair_design is left out (-skip_design), as in the ECO's
# earlier repairs, and so is the last step of setup repair, which may move
# the clock tree (-skip_last_gasp).

repair_routed_timing \
  -rounds $::env(REPAIR_ROUNDS) \
  -skip_design \
  -setup_margin 0 \
  -hold_margin 0 \
  -repair_args {-skip_last_gasp} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
