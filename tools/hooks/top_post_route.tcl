# ==============================================================================
# top_post_route.tcl   Setup and hold repair on the extracted top
# ==============================================================================
# The last repair, at global route, worked on estimated wires. The
# constraints are read again against the routed tree, then repaired on
# extracted wires, rerouted and extracted again.

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Flat timing takes the ports' reference at the mean clock arrival of the
# whole hierarchy, lanes included, which comes a few ps before the top's own
# at FF. A configuration that sets TOP_INPUT_HOLD_MARGIN (ps) has hold from
# the scratchpad inputs repaired against a reference that much earlier, and
# the constraint's own value is set back after the repair.
set input_margin 0
if {[info exists ::env(TOP_INPUT_HOLD_MARGIN)] && $::env(TOP_INPUT_HOLD_MARGIN) ne ""} {
  set input_margin $::env(TOP_INPUT_HOLD_MARGIN)
}
if {$input_margin > 0} {
  set scratchpad_inputs [get_ports -filter "direction == input" sp_*]
  if {[llength $scratchpad_inputs] == 0} {
    error "post route: no scratchpad inputs for TOP_INPUT_HOLD_MARGIN"
  }
  set reference [at_mean_arrival clk]
  set_input_delay {*}$reference -min [expr {-$input_margin}] $scratchpad_inputs
  puts "post route: hold from [llength $scratchpad_inputs] scratchpad inputs repaired with $input_margin ps more"
}

repair_routed_timing \
  -setup_margin $::env(TOP_SETUP_MARGIN) \
  -hold_margin $::env(TOP_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

if {$input_margin > 0} {
  set_input_delay {*}$reference -min 0 $scratchpad_inputs
}
