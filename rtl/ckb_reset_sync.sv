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

  // Synchronizer stages
  always_ff @(posedge clk) begin
    stage_first_n <= reset_in_n;
    stage_second_n <= stage_first_n;
  end

  // Scan test drives the reset straight from the port
  assign reset_out_n = test_mode ? reset_in_n : stage_second_n;

endmodule
