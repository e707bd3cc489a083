// ============================================================================
// fetch_latency_tb.sv   Six-lane fetch latency with 132-bit start groups
// ============================================================================

`timescale 1ns / 1ps

module fetch_latency_tb;

  import ckb_pkg::*;

  localparam int LATENCY_MAX       = 12;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int IDLE_CYCLES       = 32;
  localparam int WAIT_LIMIT        = 2000;
  localparam int TILE_BEATS_MAX    = 4;
  localparam int CASES             = 4;

  localparam logic [11:0] REG_CONFIG    = 12'h004;
  localparam logic [11:0] REG_LANE_FREE = 12'h040;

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
  logic                  axi_bready = 1'b0;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid = 1'b0;
  logic                  axi_arready;
  logic [11:0]           axi_araddr = '0;
  logic                  axi_rvalid;
  logic                  axi_rready = 1'b0;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_aresetn = 1'b0;
  logic                  ctrl_phase;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  ckb_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .sp_spill_valid   (sp_spill_valid),
    .sp_spill_ready   (sp_spill_ready),
    .sp_spill_data    (sp_spill_data),
    .sp_spill_tag     (sp_spill_tag),
    .sp_spill_last    (sp_spill_last),
    .sp_done_valid    (sp_done_valid),
    .sp_done_ready    (sp_done_ready),
    .sp_done_tag      (sp_done_tag),
    .sp_done_status   (sp_done_status),
    .sp_fetch_valid   (sp_fetch_valid),
    .sp_fetch_ready   (sp_fetch_ready),
    .sp_fetch_tag     (sp_fetch_tag),
    .sp_fetch_release (sp_fetch_release),
    .sp_ret_valid     (sp_ret_valid),
    .sp_ret_ready     (sp_ret_ready),
    .sp_ret_data      (sp_ret_data),
    .sp_ret_tag       (sp_ret_tag),
    .sp_ret_last      (sp_ret_last),
    .sp_ret_error     (sp_ret_error),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_aresetn      (axi_aresetn),
    .ctrl_phase       (ctrl_phase),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  real         period_ns = 1.0;
  real         drive_delay = 0.05;
  int unsigned cycle = 0;
  int          errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      period_ns = 1.0;
    end
    drive_delay = period_ns / 20.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Groups of a given coded width
  // ==========================================================================

  // Value i of a group is bits [16i+15:16i]: sign 15, exponent 14:7,
  // mantissa 6:0. One delta sits at the edge of its width's range, so the
  // width is exactly the one asked for.
  function automatic logic [GROUP_BITS-1:0] make_group(input int width);
    logic [GROUP_BITS-1:0] group;
    logic [7:0] base;
    int edge_value;
    int delta;
    base = 8'($urandom);
    edge_value = 1 + int'($urandom % 7);
    for (int i = 0; i < 8; i++) begin
      if (i == 0 || width == 0) begin
        delta = 0;
      end else if (i == edge_value) begin
        delta = -(1 << (width - 1));
      end else begin
        delta = int'($urandom % (32'd1 << width)) - (1 << (width - 1));
      end
      group[16*i +: 16] = {1'($urandom), 8'(base + 8'(delta)), 7'($urandom)};
    end
    return group;
  endfunction

  // Width from the coding rule, checked against the one asked for
  function automatic bit delta_fits(input int delta, input int width);
    if (width == 0) begin
      return delta == 0;
    end
    return delta >= -(1 << (width - 1)) && delta <= (1 << (width - 1)) - 1;
  endfunction

  function automatic int coded_width(input logic [GROUP_BITS-1:0] group);
    logic [7:0] base;
    int delta;
    int width;
    base = group[14:7];
    width = 0;
    for (int i = 1; i < 8; i++) begin
      delta = int'(signed'(8'(group[16*i+7 +: 8] - base)));
      while (!delta_fits(delta, width)) begin
        width++;
      end
    end
    return width;
  endfunction

  // ==========================================================================
  // AXI4-Lite reads on control edges
  // ==========================================================================

  // The master samples and changes its signals only at edges that end a
  // cycle with ctrl_phase high.
  task automatic control_edge();
    do begin
      @(posedge clk);
    end while (ctrl_phase !== 1'b1);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit taken;
    int edges;
    control_edge();
    #(drive_delay);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    taken = 1'b0;
    data = 'x;
    for (edges = 0; edges < 64; edges++) begin
      control_edge();
      if (axi_arready === 1'b1) begin
        taken = 1'b1;
      end
      if (taken && axi_rvalid === 1'b1) begin
        data = axi_rdata;
        break;
      end
      #(drive_delay);
      if (taken) begin
        axi_arvalid = 1'b0;
      end
    end
    #(drive_delay);
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    if (edges == 64) begin
      fail($sformatf("read of %03h not answered", address));
    end
  endtask

  // ==========================================================================
  // Spill, fetch and latency
  // ==========================================================================

  logic [BEAT_BITS-1:0] spilled [TILE_BEATS_MAX];
  int                   start_lane = 0;
  int                   latency_worst = 0;

  // Groups 0 and 6 of the first beat are 132 bits and both land in the
  // start lane. Every other group of the tile takes other_width.
  task automatic spill_tile(input logic [TAG_BITS-1:0] tag, input int beats, input int other_width, output int words);
    int width;
    int lane_bits;
    int waited;
    for (int b = 0; b < beats; b++) begin
      for (int g = 0; g < GROUPS_PER_BEAT; g++) begin
        width = (b == 0 && (g == 0 || g == NUM_LANES)) ? 8 : other_width;
        spilled[b][GROUP_BITS*g +: GROUP_BITS] = make_group(width);
        if (coded_width(spilled[b][GROUP_BITS*g +: GROUP_BITS]) != width) begin
          fail($sformatf("tile %03h beat %0d group %0d codes at width %0d, not %0d", tag, b, g,
                         coded_width(spilled[b][GROUP_BITS*g +: GROUP_BITS]), width));
        end
      end
    end
    lane_bits = 2 * (76 + 7 * 8) + ((beats * GROUPS_PER_BEAT + NUM_LANES - 1) / NUM_LANES - 2) * (76 + 7 * other_width);
    words = (lane_bits + WORD_BITS - 1) / WORD_BITS;
    $display("TILE %03h: %0d beats, start lane %0d holds %0d coded bits in %0d words", tag, beats, start_lane,
             lane_bits, words);

    for (int b = 0; b < beats; b++) begin
      sp_spill_valid = 1'b1;
      sp_spill_data = spilled[b];
      sp_spill_tag = tag;
      sp_spill_last = (b == beats - 1);
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (sp_spill_ready !== 1'b1 && waited < WAIT_LIMIT);
      #(drive_delay);
    end
    sp_spill_valid = 1'b0;
    sp_spill_last = 1'b0;

    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (sp_done_valid !== 1'b1 && waited < WAIT_LIMIT);
    if (sp_done_valid !== 1'b1 || sp_done_tag !== tag || sp_done_status !== STATUS_OK) begin
      fail($sformatf("status of %03h: valid %b tag %03h code %0d", tag, sp_done_valid, sp_done_tag, sp_done_status));
    end
    start_lane = (start_lane + beats * GROUPS_PER_BEAT) % NUM_LANES;
  endtask

  // The request is taken at one edge and the latency counts the edges up
  // to the first that samples sp_ret_valid high.
  task automatic fetch_tile(input logic [TAG_BITS-1:0] tag, input int beats);
    int unsigned request_cycle;
    int latency;
    int beat;
    int waited;
    repeat (IDLE_CYCLES) @(posedge clk);
    #(drive_delay);
    sp_fetch_valid = 1'b1;
    sp_fetch_tag = tag;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (sp_fetch_ready !== 1'b1 && waited < WAIT_LIMIT);
    request_cycle = cycle;
    #(drive_delay);
    sp_fetch_valid = 1'b0;

    beat = 0;
    latency = 0;
    waited = 0;
    while (beat < beats && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
      if (sp_ret_valid === 1'b1) begin
        if (beat == 0) begin
          latency = int'(cycle - request_cycle);
          $display("LATENCY fetch %03h %0d cycles", tag, latency);
          if (latency > latency_worst) begin
            latency_worst = latency;
          end
          if (latency > LATENCY_MAX) begin
            fail($sformatf("fetch latency of %03h is %0d cycles, limit %0d", tag, latency, LATENCY_MAX));
          end
        end
        if (sp_ret_tag !== tag || sp_ret_error !== 1'b0 || sp_ret_last !== (beat == beats - 1)) begin
          fail($sformatf("beat %0d of %03h: tag %03h error %b last %b", beat, tag, sp_ret_tag, sp_ret_error,
                         sp_ret_last));
        end
        if (sp_ret_data !== spilled[beat]) begin
          fail($sformatf("beat %0d of %03h differs from the spilled beat", beat, tag));
        end
        beat++;
      end
    end
    if (beat < beats) begin
      fail($sformatf("fetch of %03h returned %0d of %0d beats", tag, beat, beats));
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Tags, beats and the width of the other groups. A beat moves the start
  // lane by two, so only lanes 0, 2 and 4 can start a tile, and the cases
  // start one in each of them.
  logic [TAG_BITS-1:0] case_tag    [CASES] = '{11'h010, 11'h121, 11'h232, 11'h343};
  int                  case_beats  [CASES] = '{1, 1, 2, 4};
  int                  case_others [CASES] = '{7, 0, 8, 8};

  initial begin : main
    logic [31:0] data;
    int lane;
    int words;
    int words_before;
    int words_after;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;

    axi_read(REG_CONFIG, data);
    if (data[3:0] != 4'd6 || NUM_LANES != 6) begin
      fail($sformatf("CONFIG reads %08h with NUM_LANES %0d, not a six-lane build", data, NUM_LANES));
      finish_run();
    end

    for (int c = 0; c < CASES; c++) begin
      lane = start_lane;
      axi_read(REG_LANE_FREE + 12'(4 * lane), data);
      words_before = int'(data[10:0]);
      spill_tile(case_tag[c], case_beats[c], case_others[c], words);
      repeat (16) @(posedge clk);
      axi_read(REG_LANE_FREE + 12'(4 * lane), data);
      words_after = int'(data[10:0]);
      if (words_before - words_after != words) begin
        fail($sformatf("LANE_FREE of lane %0d fell by %0d words, not %0d", lane, words_before - words_after, words));
      end
      fetch_tile(case_tag[c], case_beats[c]);
    end

    $display("LATENCY worst %0d cycles", latency_worst);
    finish_run();
  end

  // Watchdog
  initial begin
    #(period_ns * 40000.0);
    fail("run did not finish");
    finish_run();
  end

endmodule
