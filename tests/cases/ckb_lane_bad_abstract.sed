# ==============================================================================
# ckb_lane_bad_abstract.sed   Lane abstract with its first pin moved
# ==============================================================================
# Written by hand for the comparison of the ECO lane's abstract with the
# base lane's: the first pin shape of the abstract starts at x = 1.000 um.
0,/^ *RECT  *[0-9.]* /s/^\( *RECT  *\)[0-9.]* /\11.000 /
