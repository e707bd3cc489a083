// ============================================================================
// ckb_clock_reset.sv   Control clock, reset sequencing and phase
// ============================================================================

module ckb_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic test_mode,
  output logic clk_ctrl,
  output logic ctrl_phase,
  output logic lane_reset_n,
  output logic core_reset_n,
  output logic ctrl_reset_n
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_sync_n;
  logic in_reset;

  ckb_reset_sync u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_sync_n)
  );

  assign in_reset = ~core_sync_n;

  // One stage towards the lanes, which register it once more, and a second
  // stage for the spine so that both leave reset in the same cycle
  always_ff @(posedge clk) begin
    lane_reset_n <= core_sync_n;
    core_reset_n <= lane_reset_n;
  end

  // --------------------------------------------------------------------------
  // Divider and phase
  // --------------------------------------------------------------------------

  logic       hold;
  logic       hold_next;
  logic       pass_core;
  logic       divider_state;
  logic       divider_next;
  logic       clk_divided;
  logic       ctrl_edge_next;
  logic [4:0] reset_age;

  ckb_clock_divider u_divider (
    .clk           (clk),
    .test_mode     (test_mode),
    .hold          (hold),
    .pass_core     (pass_core),
    .divider_state (divider_state),
    .divider_next  (divider_next),
    .clk_divided   (clk_divided)
  );

  // A rising edge of the divided clock ends this core cycle
  assign ctrl_edge_next = ~hold & ~divider_state;

  // Core reset sequence. Once the synchronized reset is in effect the
  // divider runs four more cycles, which gives the control domain two rising
  // edges in reset, and is then held. A cycle later the core clock itself
  // passes to the control domain until the reset ends, because no register
  // can give a known edge from an unknown start while every input stands
  // still. The gate closes as the reset ends, and the divider restarts two
  // cycles later in a fixed phase.
  always_ff @(posedge clk) begin
    reset_age <= {reset_age[3:0], in_reset};
  end

  assign hold_next = reset_age[2] & in_reset;
  assign pass_core = reset_age[4] & in_reset;

  always_ff @(posedge clk) begin
    hold <= hold_next;
  end

  // Registered copy of the divider state, high in the core cycle that ends
  // with a rising edge of the divided clock and low while the core clock
  // passes
  always_ff @(posedge clk) begin
    ctrl_phase <= ~hold_next & ~divider_next;
  end

  ckb_clock_mux u_clock_mux (
    .clk_function (clk_divided),
    .clk_test     (clk),
    .test_mode    (test_mode),
    .clk_out      (clk_ctrl)
  );

  // --------------------------------------------------------------------------
  // Control domain reset
  // --------------------------------------------------------------------------

  logic       ctrl_sync_n;
  logic       ctrl_hold;
  logic [1:0] restart_edges;

  ckb_reset_sync u_ctrl_sync (
    .clk         (clk_ctrl),
    .reset_in_n  (axi_aresetn),
    .test_mode   (test_mode),
    .reset_out_n (ctrl_sync_n)
  );

  // Two more control edges in reset after the divider restarts. These core
  // flip-flops are set by the core reset, so a divider that powered up held
  // still resets the control domain. The hold ends at a core edge between
  // control edges, so no control flip-flop samples it as it changes.
  always_ff @(posedge clk) begin
    if (in_reset) begin
      ctrl_hold <= 1'b1;
      restart_edges <= 2'd0;
    end else if (ctrl_hold) begin
      if (ctrl_edge_next && (restart_edges != 2'd2)) begin
        restart_edges <= restart_edges + 2'd1;
      end
      if ((restart_edges == 2'd2) && !ctrl_edge_next) begin
        ctrl_hold <= 1'b0;
      end
    end
  end

  // The core reset enters the control domain at once
  assign ctrl_reset_n = core_sync_n & ~ctrl_hold & ctrl_sync_n;

endmodule
