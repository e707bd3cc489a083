# ==============================================================================
# save_image.tcl   Picture of the placed top, supply grid hidden
# ==============================================================================
# The viewer leaves out cells smaller than a few pixels, so the spine's cells
# show only at about 2000 pixels across; make scales the picture down after.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Tracks/Pref false} \
  $::env(PICTURE)
