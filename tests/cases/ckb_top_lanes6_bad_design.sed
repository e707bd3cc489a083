# ==============================================================================
# ckb_top_lanes6_bad_design.sed   Six-lane design with the bench at eight lanes
# ==============================================================================
# Drops the bench's lane define, so sign-off would build the bench at its
# default of eight lanes against the six-lane RTL. The comma after the runs
# goes too, so the file stays valid JSON.
/"defines": {/,/}/d
/"plusargs": \[/,/^    \]/s/^    \],$/    ]/
