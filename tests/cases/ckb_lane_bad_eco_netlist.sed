# ==============================================================================
# ckb_lane_bad_eco_netlist.sed   ECO lane netlist with one OR2 made an AND2
# ==============================================================================
# Written by hand for the equivalence check of the ECO netlist with the base
# netlist: the first OR2 that stands in for half of a banned OAI22 becomes
# an AND2 of the same pins.
0,/OR2x2_ASAP7_75t_\([A-Z]*\) \([^ ]*_pair\) /s//AND2x2_ASAP7_75t_\1 \2 /
