# ==============================================================================
# ckb_lane_bad_scan_link.sed   Routed netlist with one scan link cut
# ==============================================================================
# Ties the scan input of the netlist's first scan flip-flop low, so the chain
# through it delivers a constant from that flip-flop on.
0,/\.SI([^)]*)/s//.SI(1'b0)/
