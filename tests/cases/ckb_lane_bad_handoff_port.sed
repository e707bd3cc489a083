# ==============================================================================
# ckb_lane_bad_handoff_port.sed   Hand-off SDC naming a port the lane lacks
# ==============================================================================
# The delays and the driving cell of wr_valid name wr_strobe instead, which
# matches no port of the netlist.
s/\[get_ports {wr_valid}\]/[get_ports {wr_strobe}]/
