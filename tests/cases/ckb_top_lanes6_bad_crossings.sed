# ==============================================================================
# ckb_top_lanes6_bad_crossings.sed   Package copy without its lane count
# ==============================================================================
# Drops NUM_LANES from the six-lane package, so the crossing count has no
# lane count to read and must fail instead of taking a default.
/localparam int NUM_LANES/d
