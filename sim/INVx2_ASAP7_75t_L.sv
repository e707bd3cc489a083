// ============================================================================
// INVx2_ASAP7_75t_L.sv   Behavioural model of the kit inverter
// ============================================================================

module INVx2_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
