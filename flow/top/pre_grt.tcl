# ==============================================================================
# pre_grt.tcl   Layers of the clock tree's upper nets
# ==============================================================================
# The tree was built on M5's wire values (pre_cts.tcl). Its nets above the
# leaves go on M5 to M7, so that the routes keep the latency of the build;
# on the first route they took the lower layers and the latency doubled.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
