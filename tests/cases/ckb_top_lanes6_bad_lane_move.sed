# ==============================================================================
# ckb_top_lanes6_bad_lane_move.sed   Top DEF with lane 3 moved east
# ==============================================================================
# Written by hand for the top floorplan check: lane 3, the south lane of
# column 1, moves 2.16 um east of its place, so the channel to lane 1
# widens from 10.80 to 12.96 um.
s/^\( *- gen_lane\\\[3\\\]\.u_lane ckb_lane + [A-Z]* ( \)118800 2160 )/\1120960 2160 )/
