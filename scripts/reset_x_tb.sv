// ============================================================================
// reset_x_tb.sv   Control outputs and return payload after the minimum reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  import ckb_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CHECK_CYCLES      = 64;
  localparam int CONTROL_OUTPUTS   = 12;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  sp_spill_valid = 1'b0;
  logic                  sp_spill_ready;
  logic [BEAT_BITS-1:0]  sp_spill_data = '0;
  logic [TAG_BITS-1:0]   sp_spill_tag = '0;
  logic                  sp_spill_last = 1'b0;
  logic                  sp_done_valid;
  logic                  sp_done_ready = 1'b1;
  logic [TAG_BITS-1:0]   sp_done_tag;
  logic [1:0]            sp_done_status;
  logic                  sp_fetch_valid = 1'b0;
  logic                  sp_fetch_ready;
  logic [TAG_BITS-1:0]   sp_fetch_tag = '0;
  logic                  sp_fetch_release = 1'b0;
  logic                  sp_ret_valid;
  logic                  sp_ret_ready = 1'b1;
  logic [BEAT_BITS-1:0]  sp_ret_data;
  logic [TAG_BITS-1:0]   sp_ret_tag;
  logic                  sp_ret_last;
  logic                  sp_ret_error;
  logic                  axi_awvalid = 1'b0;
  logic                  axi_awready;
  logic [11:0]           axi_awaddr = '0;
  logic                  axi_wvalid = 1'b0;
  logic                  axi_wready;
  logic [31:0]           axi_wdata = '0;
  logic [3:0]            axi_wstrb = '0;
  logic                  axi_bvalid;
  logic                  axi_bready = 1'b1;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid = 1'b0;
  logic                  axi_arready;
  logic [11:0]           axi_araddr = '0;
  logic                  axi_rvalid;
  logic                  axi_rready = 1'b1;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_aresetn = 1'b1;
  logic                  ctrl_phase;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  ckb_top u_dut (.*);

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  logic [1:0] controls [CONTROL_OUTPUTS];
  string names [CONTROL_OUTPUTS] = '{
    "sp_spill_ready", "sp_fetch_ready", "sp_done_valid", "sp_ret_valid", "ctrl_phase",
    "axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid", "axi_bresp",
    "axi_rresp"};

  // Single bits sit in the low half of each entry
  always_comb controls = '{
    {1'b0, sp_spill_ready}, {1'b0, sp_fetch_ready}, {1'b0, sp_done_valid}, {1'b0, sp_ret_valid},
    {1'b0, ctrl_phase}, {1'b0, axi_awready}, {1'b0, axi_wready}, {1'b0, axi_arready},
    {1'b0, axi_bvalid}, {1'b0, axi_rvalid}, axi_bresp, axi_rresp};

  // ==========================================================================
  // Return payload
  // ==========================================================================

  // With +payload_clear the return payload must also read 0, as it must from
  // release 1.1 whenever sp_ret_valid is low. No fetch is made, so that holds
  // in every cycle of the window.
  localparam int PAYLOAD_OUTPUTS = 4;

  bit    payload_clear;
  bit    payload_zero [PAYLOAD_OUTPUTS];
  string payload_names [PAYLOAD_OUTPUTS] = '{
    "sp_ret_data", "sp_ret_tag", "sp_ret_last", "sp_ret_error"};

  always_comb payload_zero = '{
    sp_ret_data === '0, sp_ret_tag === '0, sp_ret_last === 1'b0, sp_ret_error === 1'b0};

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int first_unknown [CONTROL_OUTPUTS];
  int last_unknown [CONTROL_OUTPUTS];
  int first_nonzero [PAYLOAD_OUTPUTS];
  int last_nonzero [PAYLOAD_OUTPUTS];
  int faults = 0;
  int payload_faults = 0;

  initial begin
    payload_clear = $test$plusargs("payload_clear");
    for (int output_index = 0; output_index < CONTROL_OUTPUTS; output_index++) begin
      first_unknown[output_index] = -1;
      last_unknown[output_index] = -1;
    end
    for (int payload_index = 0; payload_index < PAYLOAD_OUTPUTS; payload_index++) begin
      first_nonzero[payload_index] = -1;
      last_nonzero[payload_index] = -1;
    end

    // Minimum core reset from an unknown start, released between edges.
    // axi_aresetn stays high, so the control domain is reset by rst_n alone.
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Cycle 0 is the one in which rst_n rises
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      for (int output_index = 0; output_index < CONTROL_OUTPUTS; output_index++) begin
        if ($isunknown(controls[output_index])) begin
          if (first_unknown[output_index] < 0) begin
            first_unknown[output_index] = cycle;
          end
          last_unknown[output_index] = cycle;
        end
      end
      for (int payload_index = 0; payload_index < PAYLOAD_OUTPUTS; payload_index++) begin
        if (payload_clear && !payload_zero[payload_index]) begin
          if (first_nonzero[payload_index] < 0) begin
            first_nonzero[payload_index] = cycle;
          end
          last_nonzero[payload_index] = cycle;
        end
      end
      @(negedge clk);
    end

    for (int output_index = 0; output_index < CONTROL_OUTPUTS; output_index++) begin
      if (first_unknown[output_index] >= 0) begin
        faults++;
        $display("FAIL %s unknown from cycle %0d to cycle %0d after the release of rst_n",
                 names[output_index], first_unknown[output_index], last_unknown[output_index]);
      end
    end
    if (faults > 0) begin
      $display("FAIL reset four-state: %0d of %0d control outputs unknown after a %0d-cycle rst_n",
               faults, CONTROL_OUTPUTS, CORE_RESET_CYCLES);
      $error("control outputs unknown after reset");
    end else begin
      $display("PASS reset four-state: %0d control outputs known in the %0d cycles after a %0d-cycle rst_n",
               CONTROL_OUTPUTS, CHECK_CYCLES, CORE_RESET_CYCLES);
    end

    if (payload_clear) begin
      for (int payload_index = 0; payload_index < PAYLOAD_OUTPUTS; payload_index++) begin
        if (first_nonzero[payload_index] >= 0) begin
          payload_faults++;
          $display("FAIL %s not 0 from cycle %0d to cycle %0d after the release of rst_n",
                   payload_names[payload_index], first_nonzero[payload_index],
                   last_nonzero[payload_index]);
        end
      end
      if (payload_faults > 0) begin
        $display("FAIL reset payload: %0d of %0d return payload outputs not 0 after a %0d-cycle rst_n",
                 payload_faults, PAYLOAD_OUTPUTS, CORE_RESET_CYCLES);
        $error("return payload not 0 after reset");
      end else begin
        $display("PASS reset payload: %0d return payload outputs 0 in the %0d cycles after a %0d-cycle rst_n",
                 PAYLOAD_OUTPUTS, CHECK_CYCLES, CORE_RESET_CYCLES);
      end
    end
    $finish;
  end

endmodule
