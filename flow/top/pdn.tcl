# ==============================================================================
# pdn.tcl   Top power grid: spine rails and straps, M7 to M9 over the die
# ==============================================================================
# M8 and M9 run over the whole die and take the supply from the bumps. M7
# drops it onto the lanes' M6 supply pins and onto the spine's own M5 and M6
# straps. The strap sets of M7 to M9 come from the floorplan generator, which
# also keeps the M7 pins clear of the M7 straps.

source $::env(TOP_FLOORPLAN_DIR)/floorplan.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The lanes' outlines cut the M5 straps. The M6 straps are held to the spine
# band, because over a lane they would run beside its own M6 supply pins.
lassign $::floorplan_grid_M7 m7_width m7_pitch m7_offset
lassign $::floorplan_grid_M8 m8_width m8_pitch m8_offset
lassign $::floorplan_grid_M9 m9_width m9_pitch m9_offset
lassign $::floorplan_spine_m6 spine_m6_offset spine_m6_count

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset $spine_m6_offset -number_of_straps $spine_m6_count
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# The default via arrays break the kit's cut spacing on these two layer
# pairs, so their cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Lanes: their M6 supply pins join the M7 straps above them
# ------------------------------------------------------------------------------
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $::env(LANE_MASTER)
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
