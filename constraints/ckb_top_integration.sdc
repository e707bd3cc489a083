# ============================================================================
# ckb_top_integration.sdc   Chip exceptions for the ckb_top AXI4-Lite ports
# ============================================================================

# The ports are named as ports of ckb_top. A chip that instantiates the block
# reads these lines once for each instance, with every [get_ports NAME]
# replaced by the instance's pins, [get_pins INSTANCE/NAME]. The paths are
# named by -through, so the same lines hold where the block is a netlist and
# where it is a Liberty view.

# ----------------------------------------------------------------------------
# AXI4-Lite ports
# ----------------------------------------------------------------------------

# The control domain's registers are clocked only at the core edges that
# ctrl_phase marks, every second rising edge of clk, and the master changes
# and samples these ports only at those edges. Each transfer therefore has
# two core cycles. The Liberty views time the ports against every core edge,
# so setup gets a multicycle of two, counted in the block's clk cycles, and
# hold stays at the launch edge.

# Inputs, captured by the block
set_multicycle_path 2 -setup -end -through [get_ports {
  axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
  axi_arvalid axi_araddr* axi_rready
}]
set_multicycle_path 1 -hold -end -through [get_ports {
  axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
  axi_arvalid axi_araddr* axi_rready
}]

# Outputs, launched by the block. The constant responses axi_bresp and
# axi_rresp have no paths and are not named.
set_multicycle_path 2 -setup -start -through [get_ports {
  axi_awready axi_wready axi_bvalid axi_arready axi_rvalid axi_rdata*
}]
set_multicycle_path 1 -hold -start -through [get_ports {
  axi_awready axi_wready axi_bvalid axi_arready axi_rvalid axi_rdata*
}]
