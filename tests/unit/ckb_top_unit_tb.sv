// ============================================================================
// ckb_top_unit_tb.sv   Short directed bench of the top level
// ============================================================================

`timescale 1ns / 1ps

module ckb_top_unit_tb;

  import ckb_pkg::*;

  localparam int TILES_MAX = 8;
  localparam int BEATS_MAX = 8;
  localparam int HANG_CYCLES = 4000;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  axi_aresetn = 1'b0;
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
  logic [3:0]            axi_wstrb = 4'hF;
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
  logic                  ctrl_phase;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  ckb_top dut (.*);

  always #0.5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > HANG_CYCLES) begin
      $error("watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Tile data
  // --------------------------------------------------------------------------

  logic [BEAT_BITS-1:0] tile_beats [TILES_MAX][BEATS_MAX];

  // Values with nearby exponents so that every group codes to at most 128 bits
  function automatic logic [BEAT_BITS-1:0] make_beat(int seed);
    logic [BEAT_BITS-1:0] beat;
    for (int v = 0; v < BEAT_BITS / 16; v++) begin
      beat[16*v +: 16] = {1'(seed + v), 8'(8'd120 + 8'((seed * 7 + v) % 9)), 7'(seed * 13 + v * 5)};
    end
    return beat;
  endfunction

  // --------------------------------------------------------------------------
  // Scratchpad drivers
  // --------------------------------------------------------------------------

  // Inputs change and outputs are sampled at falling edges, so a transfer
  // happens at the rising edge after a falling edge that sees valid and
  // ready high

  task automatic spill(input int index, input logic [TAG_BITS-1:0] tag, input int beats);
    for (int b = 0; b < beats; b++) begin
      tile_beats[index][b] = make_beat(index * 64 + b);
      sp_spill_valid = 1'b1;
      sp_spill_data = tile_beats[index][b];
      sp_spill_tag = tag;
      sp_spill_last = (b == beats - 1);
      while (!sp_spill_ready) @(negedge clk);
      @(negedge clk);
    end
    sp_spill_valid = 1'b0;
  endtask

  task automatic expect_done(input logic [TAG_BITS-1:0] tag, input logic [1:0] status);
    while (!sp_done_valid) @(negedge clk);
    if (sp_done_tag !== tag || sp_done_status !== status) begin
      $error("status of %h: got %h/%0d, expected %0d", tag, sp_done_tag, sp_done_status, status);
      errors++;
    end
    @(negedge clk);
  endtask

  task automatic fetch(input int index, input logic [TAG_BITS-1:0] tag, input int beats,
                       input logic release_tile, input logic hit);
    int start;
    sp_fetch_valid = 1'b1;
    sp_fetch_tag = tag;
    sp_fetch_release = release_tile;
    while (!sp_fetch_ready) @(negedge clk);
    start = cycle;
    @(negedge clk);
    sp_fetch_valid = 1'b0;
    for (int b = 0; b < (hit ? beats : 1); b++) begin
      while (!sp_ret_valid) @(negedge clk);
      if (b == 0) begin
        $display("fetch of %h: first beat %0d cycles after the request", tag, cycle - start - 1);
        if (cycle - start - 1 > 12) begin
          $error("fetch latency %0d", cycle - start - 1);
          errors++;
        end
      end
      if (sp_ret_tag !== tag || sp_ret_error !== !hit || sp_ret_last !== (b == (hit ? beats : 1) - 1)) begin
        $error("beat %0d of %h: tag %h error %b last %b", b, tag, sp_ret_tag, sp_ret_error, sp_ret_last);
        errors++;
      end
      if (hit && sp_ret_data !== tile_beats[index][b]) begin
        $error("beat %0d of %h: data differs", b, tag);
        errors++;
      end
      if (!hit && sp_ret_data !== '0) begin
        $error("error beat of %h carries data", tag);
        errors++;
      end
      @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master on ctrl_phase
  // --------------------------------------------------------------------------

  // Returns at the falling edge before a control edge
  task automatic control_cycle();
    @(negedge clk);
    while (!ctrl_phase) @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    control_cycle();
    @(negedge clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    do control_cycle(); while (!axi_awready);
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    do control_cycle(); while (!axi_bvalid);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    control_cycle();
    @(negedge clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do control_cycle(); while (!axi_arready);
    @(negedge clk);
    axi_arvalid = 1'b0;
    do control_cycle(); while (!axi_rvalid);
    data = axi_rdata;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      $error("register %h: got %h, expected %h", address, data, expected);
      errors++;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] lane_free_start;

  initial begin
    wait_cycles(16);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_cycles(20);

    // Every control output is known once the reset has ended
    if ($isunknown({sp_spill_ready, sp_done_valid, sp_fetch_ready, sp_ret_valid, axi_awready, axi_wready,
                    axi_bvalid, axi_arready, axi_rvalid, ctrl_phase})) begin
      $error("control output unknown after reset");
      errors++;
    end

    // Identity and free space
    check_register(12'h000, 32'h434B_4231);
    check_register(12'h004, {12'd256, 12'd1024, 4'd0, 4'(NUM_LANES)});
    check_register(12'h040, 32'd1024);

    // Two resident tiles and one slot-busy tile
    fork
      begin
        spill(0, 11'h005, 3);
        spill(1, 11'h106, 1);
        spill(2, 11'h105, 2);
      end
      begin
        expect_done(11'h005, STATUS_OK);
        expect_done(11'h106, STATUS_OK);
        expect_done(11'h105, STATUS_SLOT_BUSY);
      end
    join
    check_register(12'h008, {15'd0, 9'd2, 7'd0, 1'b1});
    check_register(12'h018, 32'd2);
    axi_read(12'h040, lane_free_start);

    // Hits, a miss, then a releasing fetch of the top tile, which is popped
    fetch(0, 11'h005, 3, 1'b0, 1'b1);
    fetch(2, 11'h105, 2, 1'b0, 1'b0);
    fetch(1, 11'h106, 1, 1'b1, 1'b1);
    fetch(1, 11'h106, 1, 1'b0, 1'b0);
    wait_cycles(20);
    check_register(12'h008, {15'd0, 9'd1, 7'd0, 1'b1});
    check_register(12'h01C, 32'd2);
    check_register(12'h014, 32'h0000_0005);

    // FREE of the last tile returns every word
    axi_write(12'h010, 32'h005);
    wait_cycles(20);
    check_register(12'h008, {15'd0, 9'd0, 7'd0, 1'b1});
    check_register(12'h040, 32'd1024);
    axi_write(12'h010, 32'h005);
    check_register(12'h014, 32'h0000_000D);
    axi_write(12'h014, 32'h0000_0005);
    check_register(12'h014, 32'h0000_0008);
    check_register(12'h020, 32'd4);

    // Spill right behind a release of the top tile
    fork
      spill(3, 11'h033, 2);
      expect_done(11'h033, STATUS_OK);
    join
    fork
      fetch(3, 11'h033, 2, 1'b1, 1'b1);
      begin
        wait_cycles(4);
        fork
          spill(4, 11'h033, 1);
          expect_done(11'h033, STATUS_OK);
        join
      end
    join
    fetch(4, 11'h033, 1, 1'b0, 1'b1);

    // Clear, then counters
    axi_write(12'h00C, 32'h1);
    wait_cycles(10);
    check_register(12'h008, {15'd0, 9'd0, 7'd0, 1'b1});
    check_register(12'h040, 32'd1024);
    axi_write(12'h00C, 32'h2);
    check_register(12'h018, 32'd0);

    wait_cycles(10);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
