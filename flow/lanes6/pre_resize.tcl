# ==============================================================================
# pre_resize.tcl   Bands lifted once global placement has placed their cells
# ==============================================================================
# The placer keeps every cell that is not a member out of a region, so the
# buffers that repair inserts on a wire through a band were legalized beside
# it, and a wire across the spine zig-zagged between bands: one path of run
# L6-9 ran its buffers from x = 190 to 176, 154, 188 and back to 140 um. The
# band members stay where global placement put them; the repair's buffers
# and detailed placement then work without the bands, as the clock tree
# does (pre_cts.tcl).

set block [ord::get_db_block]
foreach group [$block getGroups] {
  utl::info FLW 985 "pre resize: group [$group getName] lifted"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
