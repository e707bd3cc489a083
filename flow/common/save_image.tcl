# ==============================================================================
# save_image.tcl   Small picture of a placed DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# The supply rails and straps would hide the cells.
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M5 Layers/M6 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width 700 {*}$options $::env(PICTURE)
