// ============================================================================
// ICGx1_ASAP7_75t_L.sv   Behavioural model of the kit clock gate
// ============================================================================

// The kit ships no simulation model for the LVT flavour, so the project's own
// simulations use this one. Sign-off builds its models from Liberty.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
