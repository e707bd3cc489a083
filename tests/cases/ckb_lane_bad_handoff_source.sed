# ==============================================================================
# ckb_lane_bad_handoff_source.sed   Hand-off SDC that sources a machine file
# ==============================================================================
# The read-back must refuse the file before it reads it, for the source
# command and for the absolute path.
/^current_design /a source /opt/signoff/sdc.tcl
