# ============================================================================
# ckb_top_fast_func.sdc   Top level constraints, function mode, 1.1 GHz grade
# ============================================================================

# Times in ps, loads in fF

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]

# ----------------------------------------------------------------------------
# Control clock
# ----------------------------------------------------------------------------

# Defined on the kit buffer after the divider register, because a generated
# clock on the register's own output stops the clock tree builder. The
# timer's check_setup also counts the master clock at the control registers,
# although only clk_ctrl arrives there in this mode.
create_generated_clock -name clk_ctrl -source [get_ports clk] -divide_by 2 \
  [get_pins u_clock_reset.u_divider.u_clock_buffer/Y]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Function mode holds both test inputs low: the test clock mux passes the
# divided clock, the reset synchronizers are in use and every scan flip-flop
# captures its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Uncertainty and derates
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% where the lanes
# are timed flat with them. Behind a lane abstract they are not present.
foreach macro {fakeram_256x64 fakeram7_256x32} {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells]} {
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late  1.10 -cell_delay $macro_cells
  }
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set scratchpad_inputs [get_ports {
  sp_spill_valid sp_spill_data* sp_spill_tag* sp_spill_last
  sp_done_ready
  sp_fetch_valid sp_fetch_tag* sp_fetch_release
  sp_ret_ready
}]
set scratchpad_outputs [get_ports {
  sp_spill_ready
  sp_done_valid sp_done_tag* sp_done_status*
  sp_fetch_ready
  sp_ret_valid sp_ret_data* sp_ret_tag* sp_ret_last sp_ret_error
}]
set axi_inputs [get_ports {
  axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
  axi_arvalid axi_araddr* axi_rready
}]
set axi_outputs [get_ports {
  axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
  axi_rdata* axi_rresp*
}]
set reset_inputs [get_ports {rst_n axi_aresetn}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scratchpad_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $axi_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {test_mode scan_en scan_in*}]

set_load 5 $scratchpad_outputs
set_load 5 [get_ports ctrl_phase]
set_load 5 $axi_outputs
set_load 5 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Scratchpad and the control phase output
set_input_delay  {*}$core_outside -max 450 $scratchpad_inputs
set_input_delay  {*}$core_outside -min 0   $scratchpad_inputs
set_output_delay {*}$core_outside -max 450 $scratchpad_outputs
set_output_delay {*}$core_outside -min 0   $scratchpad_outputs
set_output_delay {*}$core_outside -max 450 [get_ports ctrl_phase]
set_output_delay {*}$core_outside -min 0   [get_ports ctrl_phase]

# Scan ports, idle in this mode, with the neighbour's budget
set_input_delay  {*}$core_outside -max 450 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_in*]
set_output_delay {*}$core_outside -max 450 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Control clock ports
# ----------------------------------------------------------------------------

set control_outside [at_mean_arrival clk_ctrl]

set_input_delay  {*}$control_outside -max 1000 $axi_inputs
set_input_delay  {*}$control_outside -min 0    $axi_inputs
set_output_delay {*}$control_outside -max 1000 $axi_outputs
set_output_delay {*}$control_outside -min 0    $axi_outputs

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock clk_ctrl [get_ports axi_aresetn]

# Both resets are asynchronous to the block and enter only the first stage of
# a two-stage synchronizer (rst_n on clk, axi_aresetn on clk_ctrl). A core
# period bounds the wire to that stage, and its hold check is removed because
# the second stage resolves any arrival.
set_max_delay 909 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
