# ==============================================================================
# ckb_lane_bad_handoff_unconstrained.sed   Hand-off SDC missing an output delay
# ==============================================================================
# Both output delays of ret_valid are dropped, so that port is no longer a
# constrained endpoint.
/^set_output_delay .*\[get_ports {ret_valid}\]$/d
