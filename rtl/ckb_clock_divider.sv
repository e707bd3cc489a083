// ============================================================================
// ckb_clock_divider.sv   Divide-by-two control clock with hold
// ============================================================================

module ckb_clock_divider (
  input  logic clk,
  input  logic test_mode,
  input  logic hold,
  input  logic pass_core,
  output logic divider_state,
  output logic divider_next,
  output logic clk_divided
);

  // Held low while hold is set, toggling otherwise
  assign divider_next = hold ? 1'b0 : ~divider_state;

  always_ff @(posedge clk) begin
    divider_state <= divider_next;
  end

  // Core clock pulses for the control domain in core reset. The divider is
  // held low whenever the gate is open, so the two never overlap.
  logic core_pulses;
  logic joined;

  ckb_clock_gate u_core_gate (
    .clk       (clk),
    .enable    (pass_core),
    .test_mode (test_mode),
    .gated_clk (core_pulses)
  );

  AO22x2_ASAP7_75t_L u_clock_join (
    .A1 (divider_state),
    .A2 (1'b1),
    .B1 (core_pulses),
    .B2 (1'b1),
    .Y  (joined)
  );

  // The generated clock is defined on this buffer's output
  BUFx4f_ASAP7_75t_L u_clock_buffer (
    .A (joined),
    .Y (clk_divided)
  );

endmodule
