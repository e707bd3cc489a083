# ==============================================================================
# ckb_top_lanes6_bad_payload.sed   Routed top with sp_ret_tag[0] left undriven
# ==============================================================================
# Written by hand for the four-state reset check with the return payload at
# 0: the cell that drives sp_ret_tag[0] drives a dangling net instead, so the
# bit stays unknown and never reads 0, while every control output resets.
s/\.\([A-Z][A-Z0-9]*\)(sp_ret_tag\[0\]))/.\1(sp_ret_tag_cut))/
