# ==============================================================================
# ckb_top_bad_reset_output.sed   Routed top with axi_awready left undriven
# ==============================================================================
# Written by hand for the four-state reset check on the netlists: the cell
# that drives axi_awready drives a dangling net instead, so the output floats
# through the whole window after reset.
s/\.\([A-Z][A-Z0-9]*\)(axi_awready))/.\1(axi_awready_cut))/
