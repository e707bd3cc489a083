# ==============================================================================
# tapcell.tcl   Rows around the macros, taps and end caps
# ==============================================================================
# Rows keep the halo clear of each macro. Row pieces narrower than
# LANE_ROW_MIN_WIDTH are dropped, because the tap spacing leaves them without
# a tap; the pin channels between the banks are then routing space only.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(LANE_ROW_MIN_WIDTH)
