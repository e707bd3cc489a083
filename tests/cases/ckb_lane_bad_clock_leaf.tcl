# ==============================================================================
# ckb_lane_bad_clock_leaf.tcl   One clock leaf buffer swapped for a delay cell
# ==============================================================================
# Sourced after the flat design is loaded. The buffer that drives the clock
# pin of the first core register found becomes HB4xp67, a hold delay cell,
# so every register on that leaf is clocked late.

set leaf_pin [lindex [all_registers -rise_clock clk -edge_triggered -clock_pins] 0]
set leaf_net [get_nets -of_objects $leaf_pin]
set leaf_driver [get_pins -of_objects $leaf_net -filter "direction == output"]
set leaf_buffer [get_cells -of_objects $leaf_driver]
puts "bad case: [get_full_name $leaf_buffer] ([get_property $leaf_buffer ref_name]) becomes HB4xp67_ASAP7_75t_L"
if {![replace_cell $leaf_buffer HB4xp67_ASAP7_75t_L]} {
  puts "FAIL bad case: the leaf buffer could not be swapped"
  exit 1
}
