// ============================================================================
// reset_x_tb.sv   Control outputs after the minimum core reset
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
  // Sequence
  // ==========================================================================

  int first_unknown [CONTROL_OUTPUTS];
  int last_unknown [CONTROL_OUTPUTS];
  int faults = 0;

  initial begin
    for (int output_index = 0; output_index < CONTROL_OUTPUTS; output_index++) begin
      first_unknown[output_index] = -1;
      last_unknown[output_index] = -1;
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
    $finish;
  end

endmodule
