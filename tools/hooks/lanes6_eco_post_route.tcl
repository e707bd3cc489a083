# ==============================================================================
# lanes6_eco_post_route.tcl   Setup repair of the six-lane top's closing ECO
# ==============================================================================
# Runs after the incremental route of the ECO's changed nets, on wires
# extracted with the kit update's rules. Setup is repaired for any gain
# (-all_gains), since the miss is too large for the repair's own threshold;
# repair_design is left out (-skip_design), because its limits here are the
# repair's own sharper edges for nets over hardened blocks, which sign-off's
# electrical checks do not ask for, and in a trial it spent its rounds on
# them and lost setup. Hold is repaired to the flow's margin, and setup to
# SETUP_MARGIN (ps) where it is given: sign-off's extraction and port
# reference read a few ps under this session's.

set setup_margin 0
if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
  set setup_margin $::env(SETUP_MARGIN)
}

set_opt_config -area_per_period $::env(AREA_PER_PERIOD)
repair_routed_timing \
  -rounds $::env(REPAIR_ROUNDS) \
  -skip_design \
  -all_gains \
  -setup_margin $setup_margin \
  -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
