// ============================================================================
// ckb_clock_mux.sv   Test clock mux for the control domain
// ============================================================================

module ckb_clock_mux (
  input  logic clk_function,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic function_select;

  // Case analysis is set on the select inverter's input
  INVx2_ASAP7_75t_L u_select_inverter (
    .A (test_mode),
    .Y (function_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_function),
    .A2 (function_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
