# ==============================================================================
# ckb_lane_fast_func.sdc   Lane partition constraints, function mode, 1.1 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have typical Liberty only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Function mode holds test_mode low, so every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]

# Function mode holds scan_en low, so every scan flip-flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Spine interface on clk
# ------------------------------------------------------------------------------
# Reset and write stream in
set write_inputs [get_ports {rst_n wr_valid wr_op wr_first wr_last wr_slot wr_tag wr_data}]
set_input_delay {*}$outside -max 545 $write_inputs
set_input_delay {*}$outside -min 0   $write_inputs

# Write credits, tile completion and free space out
set write_outputs [get_ports {wr_credit done_valid done_nospace free_words}]
set_output_delay {*}$outside -max 545 $write_outputs
set_output_delay {*}$outside -min 0   $write_outputs

# Fetch requests and return credits in
set fetch_inputs [get_ports {rd_valid rd_slot ret_credit}]
set_input_delay {*}$outside -max 545 $fetch_inputs
set_input_delay {*}$outside -min 0   $fetch_inputs

# Fetch credits and returned groups out
set fetch_outputs [get_ports {rd_credit ret_valid ret_data ret_last}]
set_output_delay {*}$outside -max 545 $fetch_outputs
set_output_delay {*}$outside -min 0   $fetch_outputs

# Scan chain ends
set_input_delay  {*}$outside -max 545 [get_ports scan_in]
set_input_delay  {*}$outside -min 0   [get_ports scan_in]
set_output_delay {*}$outside -max 545 [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]
