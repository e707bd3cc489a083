# ==============================================================================
# legalize.tcl   Legal sites for the replacement cells alone
# ==============================================================================
# Fill comes out first and goes back after routing. Every cell that the ECO
# has not changed is locked for the legalizer, so only new and resized cells
# move, and is placed again after it.

source [file join [file dirname [info script]] changes.tcl]

read_db $::env(IN_DB)
set block [ord::get_db_block]
remove_fillers
set before [instance_states]

# ------------------------------------------------------------------------------
# Lock, legalize, unlock
# ------------------------------------------------------------------------------
set movable [dict create]
foreach name [read_changes $::env(PREVIOUS_CHANGES) instance] {
  dict set movable $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

write_changes $before $::env(CHANGES)
write_db $::env(OUT_DB)
