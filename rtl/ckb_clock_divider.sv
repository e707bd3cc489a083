// ============================================================================
// ckb_clock_divider.sv   Divide-by-two control clock with hold
// ============================================================================

module ckb_clock_divider (
  input  logic clk,
  input  logic hold,
  output logic divider_state,
  output logic divider_next,
  output logic clk_divided
);

  // Held low while hold is set, toggling otherwise
  assign divider_next = hold ? 1'b0 : ~divider_state;

  always_ff @(posedge clk) begin
    divider_state <= divider_next;
  end

  // The generated clock is defined on this buffer's output
  BUFx4f_ASAP7_75t_L u_clock_buffer (
    .A (divider_state),
    .Y (clk_divided)
  );

endmodule
