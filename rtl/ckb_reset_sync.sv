// ============================================================================
// ckb_reset_sync.sv   Two-stage reset synchronizer with test bypass
// ============================================================================

module ckb_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_first_n;
  logic stage_second_n;
  logic function_select;

  // Synchronizer stages
  always_ff @(posedge clk) begin
    stage_first_n <= reset_in_n;
    stage_second_n <= stage_first_n;
  end

  // Scan test drives the reset straight from the port. The bypass is a kit
  // cell so that synthesis cannot merge it into the logic behind it, and
  // function mode's case analysis on test_mode stops at its B2 pin.
  INVx2_ASAP7_75t_L u_select_inverter (
    .A (test_mode),
    .Y (function_select)
  );

  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (stage_second_n),
    .A2 (function_select),
    .B1 (reset_in_n),
    .B2 (test_mode),
    .Y  (reset_out_n)
  );

endmodule
