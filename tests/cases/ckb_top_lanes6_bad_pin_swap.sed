# ==============================================================================
# ckb_top_lanes6_bad_pin_swap.sed   Top DEF with two spill pins swapped
# ==============================================================================
# Written by hand for the top floorplan check: sp_spill_data[0] and
# sp_spill_data[1] trade names in the PINS section, so each stands at the
# other's place and the north edge leaves the pin order at two places.
s/^\( *- \)sp_spill_data\[0\] + NET sp_spill_data\[0\] /\1swapped_pin /
s/^\( *- \)sp_spill_data\[1\] + NET sp_spill_data\[1\] /\1sp_spill_data[0] + NET sp_spill_data[0] /
s/^\( *- \)swapped_pin /\1sp_spill_data[1] + NET sp_spill_data[1] /
