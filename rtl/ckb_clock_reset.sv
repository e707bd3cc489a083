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
  logic       divider_state;
  logic       divider_next;
  logic       clk_divided;
  logic       ctrl_edge_next;
  logic [3:0] reset_age;

  ckb_clock_divider u_divider (
    .clk           (clk),
    .hold          (hold),
    .divider_state (divider_state),
    .divider_next  (divider_next),
    .clk_divided   (clk_divided)
  );

  // A rising edge of the control clock ends this core cycle
  assign ctrl_edge_next = ~hold & ~divider_state;

  // The free-running divider gives two rising edges in any four core
  // cycles, and the control domain is in reset from the first of them.
  // Holding only after five cycles of core reset therefore needs no edge
  // count, and a divider that starts unknown is known once it is held.
  always_ff @(posedge clk) begin
    reset_age <= {reset_age[2:0], in_reset};
  end

  assign hold_next = in_reset & (&reset_age);

  always_ff @(posedge clk) begin
    hold <= hold_next;
  end

  // Registered copy of the divider state, high in the core cycle that ends
  // with a rising edge of the control clock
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
