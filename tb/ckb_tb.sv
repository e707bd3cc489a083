// ============================================================================
// ckb_tb.sv   Self-checking top-level testbench of ckb_top
// ============================================================================

`timescale 1ns / 1ps

`ifndef CKB_TB_LANES
`define CKB_TB_LANES 8
`endif

module ckb_tb;

  // ==========================================================================
  // Case records
  // ==========================================================================

  // One 256-bit record a line, written by the model's case generator:
  // [255:248] operation, [247:240] flags, [239:232] beats, [231:224] expected
  // outcome, [202:192] tag, [191:160] and [159:128] arguments, [127:0] payload.
  // A spill's payload holds the coded width of group g on beats b with
  // b mod 4 = p in nibble 4g + p.
  localparam int OPS_MAX = 4096;

  // Sizes at the ports; the scan width follows the lane count of the build
  localparam int         BEAT_BITS       = 1024;
  localparam int         GROUP_BITS      = 128;
  localparam int         GROUPS_PER_BEAT = 8;
  localparam int         TAG_BITS        = 11;
  localparam int         SLOT_BITS       = 8;
  localparam int         NUM_SLOTS       = 256;
  localparam int         SCAN_PORTS      = 4 * (`CKB_TB_LANES + 1);
  localparam logic [1:0] STATUS_OK       = 2'd0;

  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_SPILL       = 8'h01;
  localparam logic [7:0] OP_FETCH       = 8'h02;
  localparam logic [7:0] OP_SYNC        = 8'h03;
  localparam logic [7:0] OP_READ        = 8'h04;
  localparam logic [7:0] OP_WRITE       = 8'h05;
  localparam logic [7:0] OP_RESUME      = 8'h06;
  localparam logic [7:0] OP_WAIT        = 8'h07;
  localparam logic [7:0] OP_WAIT_HELD   = 8'h08;
  localparam logic [7:0] OP_MARK        = 8'h09;
  localparam logic [7:0] OP_RATE        = 8'h0A;
  localparam logic [7:0] OP_RESET       = 8'h0B;
  localparam logic [7:0] OP_RESET_WAIT  = 8'h0C;
  localparam logic [7:0] OP_STALLS      = 8'h0D;
  localparam logic [7:0] OP_READ_WRITE  = 8'h0E;
  localparam logic [7:0] OP_WAIT_RETURN = 8'h0F;
  localparam logic [7:0] OP_HOLD        = 8'h10;
  localparam logic [7:0] OP_CHOOSE      = 8'h11;
  localparam logic [7:0] OP_HEADER      = 8'h7F;

  localparam int SPILL_HOLD_LAST     = 0;
  localparam int SPILL_AFTER_RELEASE = 1;
  localparam int SPILL_AFTER_STATUS  = 2;
  localparam int SPILL_AT_FETCH      = 3;
  localparam int SPILL_BEHIND        = 4;
  localparam int SPILL_AT_FREE       = 5;
  localparam int FETCH_RELEASE       = 0;
  localparam int FETCH_MEASURE       = 1;
  localparam int FETCH_PLACED        = 2;
  localparam int SYNC_FETCH_ONLY     = 0;
  localparam int RATE_SPILL          = 0;
  localparam int RATE_FETCH          = 1;
  localparam int RATE_FIGURE         = 2;
  localparam int RESET_CORE          = 0;
  localparam int RESET_CONTROL       = 1;
  localparam int HOLD_DONE           = 0;
  localparam int HOLD_RETURN         = 1;

  localparam logic [31:0] ID_VALUE   = 32'h434B_4231;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FREE   = 12'h010;

  // Limits of the interface datasheet
  localparam int FETCH_LATENCY_MAX = 12;
  localparam int BITS_PER_LANE_MIN = 128;
  localparam int CORE_RESET_MIN    = 16;
  localparam int CONTROL_RESET_MIN = 8;

  // Entry into reset passes the two-stage synchronizer and the spine and
  // lane stages, so outputs are checked low from this many low samples on.
  localparam int CORE_RESET_GRACE    = 9;
  localparam int CONTROL_RESET_GRACE = CONTROL_RESET_MIN;
  localparam int PHASE_RESTART_MAX   = 32;
  localparam int AXI_EDGES_MAX       = 400;
  localparam int HANG_CYCLES         = 5000;
  localparam int ERRORS_MAX          = 20;

  typedef struct packed {
    logic [10:0]  tag;
    logic [7:0]   beats;
    logic [1:0]   status;
    logic [7:0]   flags;
    logic [31:0]  arg;
    logic [31:0]  offset;
    logic [127:0] widths;
  } spill_job_t;

  typedef struct packed {
    logic [10:0] tag;
    logic [7:0]  beats;
    logic        hit;
    logic [7:0]  flags;
  } fetch_job_t;

  typedef struct packed {
    logic [10:0] tag;
    logic [7:0]  beats;
    logic        hit;
    logic        measure;
    logic [31:0] request_cycle;
  } answer_t;

  typedef struct packed {
    logic [10:0] tag;
    logic [1:0]  status;
  } status_t;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  axi_aresetn = 1'b0;

  logic                  sp_spill_valid = 1'b0;
  logic                  sp_spill_ready;
  logic [BEAT_BITS-1:0]  sp_spill_data = '0;
  logic [TAG_BITS-1:0]   sp_spill_tag = '0;
  logic                  sp_spill_last = 1'b0;

  logic                  sp_done_valid;
  logic                  sp_done_ready = 1'b0;
  logic [TAG_BITS-1:0]   sp_done_tag;
  logic [1:0]            sp_done_status;

  logic                  sp_fetch_valid = 1'b0;
  logic                  sp_fetch_ready;
  logic [TAG_BITS-1:0]   sp_fetch_tag = '0;
  logic                  sp_fetch_release = 1'b0;

  logic                  sp_ret_valid;
  logic                  sp_ret_ready = 1'b0;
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

  // AXI4-Lite inputs as the master holds them, and at the pins, where they
  // carry random values in every cycle that ends without a control edge
  typedef struct packed {
    logic        awvalid;
    logic [11:0] awaddr;
    logic        wvalid;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        bready;
    logic        arvalid;
    logic [11:0] araddr;
    logic        rready;
  } axi_inputs_t;

  axi_inputs_t           axi_held;
  axi_inputs_t           axi_junk = '0;
  bit                    axi_junk_on = 1'b0;
  axi_inputs_t           axi_pins;

  assign axi_held = {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready, axi_arvalid,
                     axi_araddr, axi_rready};
  assign axi_pins = axi_junk_on ? axi_junk : axi_held;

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
    .axi_awvalid      (axi_pins.awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_pins.awaddr),
    .axi_wvalid       (axi_pins.wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_pins.wdata),
    .axi_wstrb        (axi_pins.wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_pins.bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_pins.arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_pins.araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_pins.rready),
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
  // Run state
  // ==========================================================================

  string                test_name = "";
  int unsigned          seed = 1;
  real                  period_ns = 1.0;
  real                  drive_delay = 0.05;
  int                   lanes = 0;
  int unsigned          cycle = 0;
  int unsigned          cycle_limit = 400000;
  int                   errors = 0;
  int                   record_index = 0;
  logic [255:0]         ops [0:OPS_MAX-1];

  // Traffic queues, filled by the interpreter at falling edges
  spill_job_t           spill_queue [$];
  fetch_job_t           fetch_queue [$];
  status_t              status_queue [$];
  answer_t              answer_queue [$];
  bit                   spill_busy = 1'b0;
  bit                   fetch_busy = 1'b0;
  bit                   spill_held = 1'b0;
  bit                   resume_request = 1'b0;
  int                   answer_beat = 0;
  int unsigned          answers_started = 0;
  int unsigned          fetches_queued = 0;
  int unsigned          tiles_closed = 0;
  int unsigned          statuses_taken = 0;

  // Placement of a first beat against another port's transfer
  bit                   placed_spill_waiting = 1'b0;
  int unsigned          placed_start = 0;
  int unsigned          placed_fetch_cycle = 0;
  int unsigned          last_beat_cycle = 0;
  int unsigned          free_taken_cycle = 0;
  int unsigned          last_left [logic [TAG_BITS-1:0]];
  bit                   done_seen [logic [TAG_BITS-1:0]];

  // Bits spilled, keyed by slot and checked against the answer's tag
  logic [BEAT_BITS-1:0] stored_beat [0:NUM_SLOTS*64-1];
  logic [TAG_BITS-1:0]  stored_tag [0:NUM_SLOTS-1];

  // Stalls and resets
  int                   stall_percent = 0;
  int unsigned          done_hold_end = 0;
  int unsigned          return_hold_end = 0;
  bit                   force_ret_ready = 1'b0;
  bit                   core_abort = 1'b0;
  bit                   control_abort = 1'b0;
  bit                   reset_running = 1'b0;
  bit                   initial_reset = 1'b1;
  bit                   armed = 1'b0;

  // Rates
  bit                   spill_rate_open = 1'b0;
  int unsigned          spill_rate_first = 0;
  int unsigned          spill_rate_last = 0;
  longint               spill_rate_beats = 0;
  bit                   fetch_rate_open = 1'b0;
  int unsigned          fetch_rate_first = 0;
  int unsigned          fetch_rate_last = 0;
  longint               fetch_rate_beats = 0;
  bit                   lanes_printed = 1'b0;
  string                shortfalls [$];
  int                   latency_worst = 0;
  bit                   latency_taken = 1'b0;

  // ==========================================================================
  // Clock, cycle count and seeds
  // ==========================================================================

  // Every process seeds its own generator, so +seed reaches all of them
  function automatic int unsigned run_seed(input int unsigned offset);
    int unsigned value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    return value * 32'd7919 + offset;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      period_ns = 1.0;
    end

    // Inputs change just after the rising edge, as from a flip-flop, because
    // the simulator runs nonblocking assignments of initial blocks at once.
    drive_delay = period_ns / 20.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // The simulator may stop at the first $error, so the verdict goes out first.
  task automatic fail(input string message);
    errors++;
    $display("MISMATCH %s record %0d cycle %0d: %s", test_name, record_index, cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    if (errors >= ERRORS_MAX) begin
      finish_run();
    end
  endtask

  // ==========================================================================
  // Data of known coded width
  // ==========================================================================

  function automatic logic [GROUP_BITS-1:0] make_group(input int width);
    logic [GROUP_BITS-1:0] group;
    logic [7:0] base;
    logic [7:0] exponent;
    int forced;
    int delta;
    base = 8'($urandom);
    forced = 1 + int'($urandom % 7);
    for (int i = 0; i < 8; i++) begin
      if (i == 0 || width == 0) begin
        delta = 0;
      end else if (i == forced) begin
        if (width >= 2 && $urandom % 2 == 1) begin
          delta = 1 << (width - 2);
        end else begin
          delta = -(1 << (width - 1));
        end
      end else begin
        delta = int'($urandom % (32'd1 << width)) - (1 << (width - 1));
      end
      exponent = base + 8'(delta);
      group[16*i +: 16] = {1'($urandom), exponent, 7'($urandom)};
    end
    return group;
  endfunction

  function automatic logic [BEAT_BITS-1:0] make_beat(input logic [127:0] widths, input int beat);
    logic [BEAT_BITS-1:0] data;
    for (int g = 0; g < GROUPS_PER_BEAT; g++) begin
      data[GROUP_BITS*g +: GROUP_BITS] = make_group(int'(widths[4*(4*g + beat % 4) +: 4]));
    end
    return data;
  endfunction

  // ==========================================================================
  // Spill port
  // ==========================================================================

  task automatic run_spill(input spill_job_t job);
    logic [BEAT_BITS-1:0] data;
    int unsigned now;
    int unsigned first_cycle;
    int unsigned previous_last;
    bit seen;
    int slot;
    bit keep;
    slot = int'(job.tag[SLOT_BITS-1:0]);
    previous_last = last_beat_cycle;
    first_cycle = 0;
    keep = (job.status == STATUS_OK);
    spill_busy = 1'b1;
    for (int b = 0; b < int'(job.beats); b++) begin
      data = make_beat(job.widths, b);

      // release or status, then spill in the next cycle
      if (b == 0 && job.flags[SPILL_AFTER_RELEASE]) begin
        sp_spill_valid = 1'b0;
        do begin
          @(posedge clk);
          seen = sp_ret_valid === 1'b1 && sp_ret_ready && sp_ret_last === 1'b1 && sp_ret_error === 1'b0
                 && sp_ret_tag === job.arg[TAG_BITS-1:0];
        end while (!core_abort && !seen);
        #(drive_delay);
      end else if (b == 0 && job.flags[SPILL_AFTER_STATUS]) begin
        sp_spill_valid = 1'b0;
        do begin
          @(posedge clk);
          seen = sp_done_valid === 1'b1 && sp_done_ready && sp_done_tag === job.arg[TAG_BITS-1:0];
        end while (!core_abort && !seen);
        #(drive_delay);
      end else if (b == 0 && job.flags[SPILL_AT_FETCH]) begin
        // both drivers present at a drive point chosen by the fetch driver
        sp_spill_valid = 1'b0;
        last_left.delete(job.arg[TAG_BITS-1:0]);
        placed_spill_waiting = 1'b1;
        while (!core_abort && (placed_start == 0 || cycle < placed_start + job.offset)) begin
          @(posedge clk);
          #(drive_delay);
        end
        placed_spill_waiting = 1'b0;
        placed_start = 0;
      end else if (b == 0 && job.flags[SPILL_AT_FREE]) begin
        sp_spill_valid = 1'b0;
        free_taken_cycle = 0;
        while (!core_abort && !(axi_awvalid && axi_awaddr == REG_FREE && axi_wdata[TAG_BITS-1:0] == job.arg[TAG_BITS-1:0])) begin
          @(posedge clk);
          #(drive_delay);
        end
      end else if (b == int'(job.beats) - 1 && job.flags[SPILL_HOLD_LAST]) begin
        sp_spill_valid = 1'b0;
        spill_held = 1'b1;
        do begin
          @(posedge clk);
        end while (!core_abort && !resume_request);
        #(drive_delay);
        spill_held = 1'b0;
        resume_request = 1'b0;
      end else begin
        while (!core_abort && stall_percent > 0 && int'($urandom % 100) < stall_percent) begin
          sp_spill_valid = 1'b0;
          @(posedge clk);
          #(drive_delay);
        end
      end
      if (core_abort) begin
        break;
      end

      sp_spill_valid = 1'b1;
      sp_spill_data = data;
      sp_spill_tag = job.tag;
      sp_spill_last = (b == int'(job.beats) - 1);
      do begin
        @(posedge clk);
        seen = sp_spill_ready === 1'b1;
        now = cycle;
      end while (!core_abort && !seen);
      if (core_abort) begin
        #(drive_delay);
        break;
      end

      if (b == 0) begin
        status_queue.push_back('{tag: job.tag, status: job.status});
        done_seen.delete(job.tag);
        first_cycle = now;

        // the previous tile must still be open when this one starts
        if (job.flags[SPILL_BEHIND]) begin
          if (now != previous_last + 1) begin
            fail($sformatf("first beat of %03h taken %0d cycles after the last beat of %03h, not on the next edge",
                           job.tag, now - previous_last, job.arg[TAG_BITS-1:0]));
          end
          if (done_seen.exists(job.arg[TAG_BITS-1:0])) begin
            fail($sformatf("status of %03h came before the first beat of %03h", job.arg[TAG_BITS-1:0], job.tag));
          end
        end
      end

      // A held first beat closes the port until the marked tile's last beat
      // has left. Ready comes from a flip-flop, so the beat after the first
      // may still be taken, and the third must wait.
      if (b == 2 && job.flags[SPILL_AT_FETCH]) begin
        if (!last_left.exists(job.arg[TAG_BITS-1:0]) || last_left[job.arg[TAG_BITS-1:0]] >= now) begin
          fail($sformatf("third beat of %03h taken at cycle %0d before the last beat of released %03h had left",
                         job.tag, now, job.arg[TAG_BITS-1:0]));
        end
      end
      if (b == int'(job.beats) - 1) begin
        last_beat_cycle = now;
      end
      if (keep) begin
        stored_beat[slot*64 + b] = data;
        stored_tag[slot] = job.tag;
      end
      if (!spill_rate_open) begin
        spill_rate_open = 1'b1;
        spill_rate_first = now;
      end
      spill_rate_last = now;
      spill_rate_beats++;
      if (b == int'(job.beats) - 1) begin
        tiles_closed++;
      end
      #(drive_delay);
      sp_spill_valid = 1'b0;
      sp_spill_last = 1'b0;
    end
    sp_spill_valid = 1'b0;

    // placement checks, once both transfers are known
    if (!core_abort && job.flags[SPILL_AT_FETCH] && first_cycle - placed_fetch_cycle != job.offset) begin
      fail($sformatf("first beat of %03h taken %0d cycles after the fetch of %03h, not %0d",
                     job.tag, first_cycle - placed_fetch_cycle, job.arg[TAG_BITS-1:0], job.offset));
    end
    if (!core_abort && job.flags[SPILL_AT_FREE]) begin
      while (!core_abort && free_taken_cycle == 0) begin
        @(posedge clk);
        #(drive_delay);
      end
      if (free_taken_cycle <= first_cycle) begin
        fail($sformatf("FREE of %03h was taken at cycle %0d, not after the first beat at cycle %0d",
                       job.tag, free_taken_cycle, first_cycle));
      end
    end
    spill_busy = 1'b0;
  endtask

  initial begin : spill_driver
    spill_job_t job;
    void'($urandom(run_seed(1)));
    forever begin
      while (core_abort || spill_queue.size() == 0) begin
        @(posedge clk);
        #(drive_delay);
      end
      job = spill_queue.pop_front();
      run_spill(job);
    end
  end

  // ==========================================================================
  // Fetch request port
  // ==========================================================================

  task automatic run_fetch(input fetch_job_t job);
    int unsigned now;
    bit seen;
    fetch_busy = 1'b1;
    if (job.flags[FETCH_MEASURE]) begin
      sp_fetch_valid = 1'b0;
      while (!core_abort && (spill_busy || spill_queue.size() != 0 || status_queue.size() != 0
                             || answer_queue.size() != 0)) begin
        @(posedge clk);
        #(drive_delay);
      end
      force_ret_ready = 1'b1;
      repeat (12) @(posedge clk);
      #(drive_delay);
    end else if (job.flags[FETCH_PLACED]) begin
      sp_fetch_valid = 1'b0;
      while (!core_abort && !placed_spill_waiting) begin
        @(posedge clk);
        #(drive_delay);
      end
      placed_start = cycle + 1;
      while (!core_abort && cycle < placed_start) begin
        @(posedge clk);
        #(drive_delay);
      end
    end else begin
      while (!core_abort && stall_percent > 0 && int'($urandom % 100) < stall_percent) begin
        sp_fetch_valid = 1'b0;
        @(posedge clk);
        #(drive_delay);
      end
    end
    if (!core_abort) begin
      sp_fetch_valid = 1'b1;
      sp_fetch_tag = job.tag;
      sp_fetch_release = job.flags[FETCH_RELEASE];
      do begin
        @(posedge clk);
        seen = sp_fetch_ready === 1'b1;
        now = cycle;
      end while (!core_abort && !seen);
      if (!core_abort) begin
        answer_queue.push_back('{tag: job.tag, beats: job.beats, hit: job.hit,
                                 measure: job.flags[FETCH_MEASURE], request_cycle: now});
        if (job.flags[FETCH_PLACED]) begin
          placed_fetch_cycle = now;
        end
      end
      #(drive_delay);
    end
    sp_fetch_valid = 1'b0;
    sp_fetch_release = 1'b0;
    fetch_busy = 1'b0;
  endtask

  initial begin : fetch_driver
    fetch_job_t job;
    void'($urandom(run_seed(2)));
    forever begin
      while (core_abort || fetch_queue.size() == 0) begin
        @(posedge clk);
        #(drive_delay);
      end
      job = fetch_queue.pop_front();
      run_fetch(job);
    end
  end

  // ==========================================================================
  // Spill status port
  // ==========================================================================

  bit status_seeded = 1'b0;
  bit return_seeded = 1'b0;

  always @(posedge clk) begin : status_monitor
    status_t expected;
    if (!status_seeded) begin
      void'($urandom(run_seed(3)));
      status_seeded = 1'b1;
    end
    if (armed && !core_abort && sp_done_valid === 1'b1) begin
      done_seen[sp_done_tag] = 1'b1;
    end
    if (armed && !core_abort && sp_done_valid === 1'b1 && sp_done_ready) begin
      if (status_queue.size() == 0) begin
        fail($sformatf("status for tag %03h (%0d) without a spilled tile", sp_done_tag, sp_done_status));
      end else begin
        if (statuses_taken >= tiles_closed) begin
          fail($sformatf("status for tag %03h before the last beat of its tile", sp_done_tag));
        end
        statuses_taken++;
        expected = status_queue.pop_front();
        if (sp_done_tag !== expected.tag || sp_done_status !== expected.status) begin
          fail($sformatf("status tag %03h code %0d, expected tag %03h code %0d",
                         sp_done_tag, sp_done_status, expected.tag, expected.status));
        end
      end
    end
    sp_done_ready <= cycle + 1 >= done_hold_end && (stall_percent == 0 || int'($urandom % 100) >= stall_percent);
  end

  // ==========================================================================
  // Fetch return port
  // ==========================================================================

  always @(posedge clk) begin : return_monitor
    answer_t head;
    int latency;
    int slot;
    if (!return_seeded) begin
      void'($urandom(run_seed(4)));
      return_seeded = 1'b1;
    end
    if (armed && !core_abort && sp_ret_valid === 1'b1) begin
      if (answer_queue.size() == 0) begin
        fail($sformatf("returned beat for tag %03h without a request", sp_ret_tag));
      end else begin
        head = answer_queue[0];
        slot = int'(head.tag[SLOT_BITS-1:0]);

        // latency from the request transfer to the first valid cycle
        if (answer_beat == 0 && head.measure && !latency_taken) begin
          latency = int'(cycle - head.request_cycle);
          $display("LATENCY fetch %03h %0d cycles", head.tag, latency);
          if (latency > latency_worst) begin
            latency_worst = latency;
          end
          if (latency > FETCH_LATENCY_MAX) begin
            fail($sformatf("fetch latency %0d cycles, limit %0d", latency, FETCH_LATENCY_MAX));
          end
          latency_taken = 1'b1;
        end

        if (sp_ret_ready) begin
          if (answer_beat == 0) begin
            answers_started++;
          end
          if (sp_ret_tag !== head.tag) begin
            fail($sformatf("returned tag %03h, expected %03h", sp_ret_tag, head.tag));
          end
          if (!head.hit) begin
            if (sp_ret_error !== 1'b1 || sp_ret_last !== 1'b1 || sp_ret_data !== '0) begin
              fail($sformatf("miss of tag %03h returned error %b last %b data %0s zero", head.tag,
                             sp_ret_error, sp_ret_last, sp_ret_data === '0 ? "" : "not"));
            end
            void'(answer_queue.pop_front());
            answer_beat = 0;
            latency_taken = 1'b0;
          end else begin
            if (sp_ret_error !== 1'b0) begin
              fail($sformatf("hit of tag %03h returned an error beat", head.tag));
            end
            if (sp_ret_last !== (answer_beat == int'(head.beats) - 1)) begin
              fail($sformatf("tag %03h beat %0d of %0d with last %b", head.tag, answer_beat,
                             head.beats, sp_ret_last));
            end
            if (stored_tag[slot] !== head.tag) begin
              fail($sformatf("bench holds tag %03h in slot %02h, fetch of %03h", stored_tag[slot],
                             slot, head.tag));
            end else if (sp_ret_data !== stored_beat[slot*64 + answer_beat]) begin
              for (int g = 0; g < GROUPS_PER_BEAT; g++) begin
                if (sp_ret_data[GROUP_BITS*g +: GROUP_BITS] !== stored_beat[slot*64 + answer_beat][GROUP_BITS*g +: GROUP_BITS]) begin
                  $display("  group %0d returned %032h spilled %032h", g, sp_ret_data[GROUP_BITS*g +: GROUP_BITS],
                           stored_beat[slot*64 + answer_beat][GROUP_BITS*g +: GROUP_BITS]);
                end
              end
              fail($sformatf("tag %03h beat %0d data differs from the spilled beat", head.tag, answer_beat));
            end
            if (!fetch_rate_open) begin
              fetch_rate_open = 1'b1;
              fetch_rate_first = cycle;
            end
            fetch_rate_last = cycle;
            fetch_rate_beats++;
            if (answer_beat == int'(head.beats) - 1 || sp_ret_last === 1'b1) begin
              last_left[head.tag] = cycle;
              void'(answer_queue.pop_front());
              answer_beat = 0;
              latency_taken = 1'b0;
              if (head.measure) begin
                force_ret_ready = 1'b0;
              end
            end else begin
              answer_beat++;
            end
          end
        end
      end
    end
    sp_ret_ready <= cycle + 1 >= return_hold_end
                    && (force_ret_ready || stall_percent == 0 || int'($urandom % 100) >= stall_percent);
  end

  // ==========================================================================
  // AXI4-Lite master on control edges
  // ==========================================================================

  // Junk between control edges. Under the two-cycle multicycle on these
  // ports a value launched at one control edge is still in transit at the
  // next core edge, so the pins carry random values in every cycle that ends
  // without a control edge and the held values from just after it. A block
  // that samples an input at any other edge then takes junk into a transfer.
  // The values come from a shift register of their own, because further
  // $urandom draws here move the draws of the other processes in Verilator
  // and so the stalls and data of every run.
  bit          junk_seeded = 1'b0;
  logic [63:0] junk_state = '0;

  function automatic logic [63:0] junk_step(input logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  always @(posedge clk) begin : axi_input_junk
    logic [63:0] high;
    if (!junk_seeded) begin
      junk_state = {32'h9E37_79B9, run_seed(6)};
      junk_seeded = 1'b1;
    end
    #(drive_delay);
    high = junk_step(junk_state);
    junk_state = junk_step(high);
    axi_junk_on = ctrl_phase !== 1'b1;
    axi_junk = axi_inputs_t'({high, junk_state});
  end

  // Returns just after a control edge, once its handshakes are sampled
  task automatic control_edge(output int unsigned now, output logic [7:0] seen, output logic [33:0] response);
    do begin
      @(posedge clk);
    end while (ctrl_phase !== 1'b1 && !control_abort);
    now = cycle;
    seen = {axi_awvalid && axi_awready === 1'b1, axi_wvalid && axi_wready === 1'b1,
            axi_bready && axi_bvalid === 1'b1, axi_bresp, 1'b0, axi_arvalid && axi_arready === 1'b1,
            axi_rready && axi_rvalid === 1'b1};
    response = {axi_rresp, axi_rdata};
    #(drive_delay);
  endtask

  task automatic axi_drop();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           input bit at_once, output bit done, output int unsigned taken);
    int address_wait;
    int data_wait;
    bit address_sent;
    bit data_sent;
    int edges;
    int unsigned now;
    logic [7:0] seen;
    logic [33:0] response;
    address_wait = (at_once || stall_percent == 0) ? 0 : int'($urandom % 3);
    data_wait = (at_once || stall_percent == 0) ? 0 : int'($urandom % 3);
    address_sent = 1'b0;
    data_sent = 1'b0;
    edges = 0;
    done = 1'b0;
    taken = 0;
    control_edge(now, seen, response);
    forever begin
      if (control_abort) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        return;
      end

      // handshakes of the control cycle that just ended
      if (seen[7]) begin
        address_sent = 1'b1;
        taken = now;
        if (address == REG_FREE) begin
          free_taken_cycle = now;
        end
      end
      if (seen[6]) begin
        data_sent = 1'b1;
      end
      if (seen[5]) begin
        if (!(address_sent && data_sent)) begin
          fail("write response before the write was taken");
        end
        if (seen[4:3] !== 2'b00) begin
          fail($sformatf("write response %b at %03h", seen[4:3], address));
        end
        axi_bready = 1'b0;
        done = 1'b1;
        return;
      end

      // next control cycle
      if (address_sent) begin
        axi_awvalid = 1'b0;
      end else if (!axi_awvalid) begin
        if (address_wait == 0) begin
          axi_awvalid = 1'b1;
          axi_awaddr = address;
        end else begin
          address_wait--;
        end
      end
      if (data_sent) begin
        axi_wvalid = 1'b0;
      end else if (!axi_wvalid) begin
        if (data_wait == 0) begin
          axi_wvalid = 1'b1;
          axi_wdata = data;
          axi_wstrb = strobes;
        end else begin
          data_wait--;
        end
      end
      if (address_sent && data_sent) begin
        axi_bready = stall_percent == 0 || int'($urandom % 100) >= stall_percent;
      end

      edges++;
      if (edges > AXI_EDGES_MAX) begin
        fail($sformatf("write to %03h not answered after %0d control cycles", address, AXI_EDGES_MAX));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        return;
      end
      control_edge(now, seen, response);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input bit at_once, output logic [31:0] data,
                          output bit done, output int unsigned taken);
    int address_wait;
    bit address_sent;
    int edges;
    int unsigned now;
    logic [7:0] seen;
    logic [33:0] response;
    address_wait = (at_once || stall_percent == 0) ? 0 : int'($urandom % 3);
    address_sent = 1'b0;
    edges = 0;
    done = 1'b0;
    data = '0;
    taken = 0;
    control_edge(now, seen, response);
    forever begin
      if (control_abort) begin
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        return;
      end

      if (seen[1]) begin
        address_sent = 1'b1;
        taken = now;
      end
      if (seen[0]) begin
        if (!address_sent) begin
          fail("read data before the address was taken");
        end
        if (response[33:32] !== 2'b00) begin
          fail($sformatf("read response %b at %03h", response[33:32], address));
        end
        data = response[31:0];
        axi_rready = 1'b0;
        done = 1'b1;
        return;
      end

      if (address_sent) begin
        axi_arvalid = 1'b0;
      end else if (!axi_arvalid) begin
        if (address_wait == 0) begin
          axi_arvalid = 1'b1;
          axi_araddr = address;
        end else begin
          address_wait--;
        end
      end
      if (address_sent) begin
        axi_rready = stall_percent == 0 || int'($urandom % 100) >= stall_percent;
      end

      edges++;
      if (edges > AXI_EDGES_MAX) begin
        fail($sformatf("read of %03h not answered after %0d control cycles", address, AXI_EDGES_MAX));
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        return;
      end
      control_edge(now, seen, response);
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit done;
    int unsigned taken;
    axi_read(address, 1'b0, data, done, taken);
    if (!done) begin
      fail($sformatf("read of %03h did not complete", address));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic flush_traffic();
    spill_queue.delete();
    fetch_queue.delete();
    status_queue.delete();
    answer_queue.delete();
    answer_beat = 0;
    latency_taken = 1'b0;
    tiles_closed = statuses_taken;
    spill_held = 1'b0;
    resume_request = 1'b0;
    force_ret_ready = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      stored_tag[s] = 'x;
    end
  endtask

  // Starts at a falling edge; the flags set there are seen by every process
  // at the next rising edge, just after which the reset pins fall.
  task automatic run_reset(input logic [7:0] kind, input int length, input int delay);
    reset_running = 1'b1;
    repeat (delay) @(negedge clk);
    if (kind[RESET_CORE]) begin
      core_abort = 1'b1;
      flush_traffic();
    end
    control_abort = 1'b1;
    @(posedge clk);
    #(drive_delay);
    if (kind[RESET_CORE]) begin
      rst_n = 1'b0;
      sp_spill_valid = 1'b0;
      sp_fetch_valid = 1'b0;
    end
    if (kind[RESET_CONTROL]) begin
      axi_aresetn = 1'b0;
    end
    axi_drop();
    repeat (length - 1) @(posedge clk);
    @(negedge clk);
    core_abort = 1'b0;
    control_abort = 1'b0;
    reset_running = 1'b0;
    @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
  endtask

  // ==========================================================================
  // Port and reset checks on every edge
  // ==========================================================================

  int          core_low = 0;
  int          core_high = 0;
  int          control_low = 0;
  int          control_high = 0;
  bit          phase_running = 1'b0;
  logic        phase_previous = 1'b0;
  logic [40:0] axi_out_previous = '0;
  bit          done_waiting = 1'b0;
  logic [12:0] done_previous = '0;
  bit          ret_waiting = 1'b0;
  logic [BEAT_BITS+12:0] ret_previous = '0;
  bit          bvalid_waiting = 1'b0;
  logic [1:0]  bresp_previous = '0;
  bit          rvalid_waiting = 1'b0;
  logic [33:0] rdata_previous = '0;
  bit          write_open = 1'b0;
  bit          read_open = 1'b0;

  always @(posedge clk) begin : port_checks
    logic [40:0] axi_out;
    bit core_window;
    bit control_window;
    bit core_quiet;

    // reset sample counts, taken from the pins as driven
    if (rst_n === 1'b0) begin
      core_low++;
      core_high = 0;
      phase_running = 1'b0;
    end else begin
      core_high++;
      core_low = 0;
      if (core_high == 1 && initial_reset) begin
        initial_reset = 1'b0;
        armed = 1'b1;
      end
    end
    if (axi_aresetn === 1'b0) begin
      control_low++;
      control_high = 0;
    end else begin
      control_high++;
      control_low = 0;
    end

    // ready and valid outputs stay low in reset
    core_window = !initial_reset && (core_low >= CORE_RESET_GRACE || (core_high >= 1 && core_high <= 2));
    control_window = !initial_reset && (control_low >= CONTROL_RESET_GRACE || (control_high >= 1 && control_high <= 2));
    if (core_window && {sp_spill_ready, sp_fetch_ready, sp_done_valid, sp_ret_valid} !== 4'b0000) begin
      fail($sformatf("scratchpad ready/valid high in core reset: spill_ready %b fetch_ready %b done_valid %b ret_valid %b",
                     sp_spill_ready, sp_fetch_ready, sp_done_valid, sp_ret_valid));
    end
    if ((core_window || control_window)
        && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b00000) begin
      fail($sformatf("AXI ready/valid high in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end

    if (armed) begin
      // known control outputs
      if ($isunknown({sp_spill_ready, sp_fetch_ready, sp_done_valid, sp_ret_valid, ctrl_phase,
                      axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        fail($sformatf("unknown control output: spill_ready %b fetch_ready %b done_valid %b ret_valid %b phase %b awready %b wready %b arready %b bvalid %b rvalid %b",
                       sp_spill_ready, sp_fetch_ready, sp_done_valid, sp_ret_valid, ctrl_phase,
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      if (sp_done_valid === 1'b1 && $isunknown({sp_done_tag, sp_done_status})) begin
        fail("unknown spill status payload");
      end
      if (sp_ret_valid === 1'b1 && $isunknown({sp_ret_tag, sp_ret_last, sp_ret_error, sp_ret_data})) begin
        fail("unknown return payload");
      end
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) begin
        fail("unknown write response");
      end
      if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata})) begin
        fail("unknown read data");
      end

      // control phase low in a core reset from its ninth cycle on, while the
      // divider is held (datasheet, Section 8.1)
      if (!initial_reset && rst_n === 1'b0 && core_low >= CORE_RESET_GRACE && ctrl_phase !== 1'b0) begin
        fail($sformatf("ctrl_phase %b in cycle %0d of a core reset", ctrl_phase, core_low));
      end

      // control phase alternates once running
      if (rst_n === 1'b1) begin
        if (phase_running) begin
          if (ctrl_phase === phase_previous) begin
            fail($sformatf("ctrl_phase stayed %b for two cycles", ctrl_phase));
          end
        end else if (ctrl_phase === 1'b1) begin
          phase_running = 1'b1;
        end else if (core_high > PHASE_RESTART_MAX) begin
          fail($sformatf("ctrl_phase not running %0d cycles after reset", core_high));
          phase_running = 1'b1;
        end
      end

      // AXI outputs change only at an edge that ends a ctrl_phase cycle and
      // starts one without, so the master's next sample is two cycles later.
      // This holds in reset too, except at an edge with ctrl_phase low on both
      // sides while the phase is stopped in a core reset, where the control
      // domain may run at the core rate and the master samples at neither edge.
      axi_out = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata};
      if (axi_out !== axi_out_previous && !(phase_previous === 1'b1 && ctrl_phase === 1'b0)
          && !(!phase_running && phase_previous === 1'b0 && ctrl_phase === 1'b0)) begin
        fail($sformatf("AXI outputs changed at an edge that ends a cycle with ctrl_phase %b and starts one with %b",
                       phase_previous, ctrl_phase));
      end
      if (axi_awready !== axi_wready) begin
        fail($sformatf("axi_awready %b and axi_wready %b differ", axi_awready, axi_wready));
      end

      // valid holds with its payload until ready
      core_quiet = rst_n === 1'b1 && core_high > 2;
      if (core_quiet && done_waiting
          && (sp_done_valid !== 1'b1 || {sp_done_tag, sp_done_status} !== done_previous)) begin
        fail("sp_done_valid or its payload changed before sp_done_ready");
      end
      if (core_quiet && ret_waiting
          && (sp_ret_valid !== 1'b1 || {sp_ret_tag, sp_ret_last, sp_ret_error, sp_ret_data} !== ret_previous)) begin
        fail("sp_ret_valid or its payload changed before sp_ret_ready");
      end
      done_waiting = sp_done_valid === 1'b1 && !sp_done_ready;
      done_previous = {sp_done_tag, sp_done_status};
      ret_waiting = sp_ret_valid === 1'b1 && !sp_ret_ready;
      ret_previous = {sp_ret_tag, sp_ret_last, sp_ret_error, sp_ret_data};

      // AXI handshakes, judged at control edges
      if (ctrl_phase === 1'b1) begin
        if (control_abort || rst_n !== 1'b1 || axi_aresetn !== 1'b1) begin
          bvalid_waiting = 1'b0;
          rvalid_waiting = 1'b0;
          write_open = 1'b0;
          read_open = 1'b0;
        end else begin
          if (axi_awready === 1'b1 && !(axi_awvalid && axi_wvalid)) begin
            fail($sformatf("axi_awready before both valids (awvalid %b wvalid %b)", axi_awvalid, axi_wvalid));
          end
          if (bvalid_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== bresp_previous)) begin
            fail("axi_bvalid or axi_bresp changed before axi_bready");
          end
          if (rvalid_waiting && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== rdata_previous)) begin
            fail("axi_rvalid or its data changed before axi_rready");
          end
          if (axi_bvalid === 1'b1 && !write_open) begin
            fail("axi_bvalid without a write");
          end
          if (axi_rvalid === 1'b1 && !read_open) begin
            fail("axi_rvalid without a read");
          end
          if (axi_awvalid && axi_awready === 1'b1) begin
            write_open = 1'b1;
          end
          if (axi_bvalid === 1'b1 && axi_bready) begin
            write_open = 1'b0;
          end
          if (axi_arvalid && axi_arready === 1'b1) begin
            read_open = 1'b1;
          end
          if (axi_rvalid === 1'b1 && axi_rready) begin
            read_open = 1'b0;
          end
          bvalid_waiting = axi_bvalid === 1'b1 && !axi_bready;
          bresp_previous = axi_bresp;
          rvalid_waiting = axi_rvalid === 1'b1 && !axi_rready;
          rdata_previous = {axi_rresp, axi_rdata};
        end
      end
    end
    axi_out_previous = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata};
    phase_previous = ctrl_phase;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  int hang_count = 0;

  always @(posedge clk) begin : watchdog
    bit busy;
    bit moved;
    busy = spill_busy && !spill_held || status_queue.size() != 0 || answer_queue.size() != 0 || fetch_busy;
    moved = (sp_spill_valid && sp_spill_ready === 1'b1) || (sp_done_valid === 1'b1 && sp_done_ready)
            || (sp_fetch_valid && sp_fetch_ready === 1'b1) || (sp_ret_valid === 1'b1 && sp_ret_ready);
    if (!busy || moved || core_abort) begin
      hang_count = 0;
    end else begin
      hang_count++;
    end
    if (hang_count > HANG_CYCLES) begin
      fail($sformatf("no transfer for %0d cycles with %0d statuses and %0d answers outstanding",
                     HANG_CYCLES, status_queue.size(), answer_queue.size()));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("run exceeded %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // ==========================================================================
  // Interpreter
  // ==========================================================================

  task automatic sync_ports(input bit fetch_only, input int settle);
    logic [31:0] status;
    bit done;
    int unsigned taken;
    int polls;
    forever begin
      @(negedge clk);
      if (fetch_queue.size() == 0 && !fetch_busy && answer_queue.size() == 0
          && (fetch_only || (spill_queue.size() == 0 && !spill_busy && status_queue.size() == 0))) begin
        break;
      end
    end
    if (fetch_only) begin
      return;
    end
    repeat (settle) @(negedge clk);
    polls = 0;
    forever begin
      axi_read(REG_STATUS, 1'b0, status, done, taken);
      polls++;
      if (done && status[0] === 1'b1) begin
        break;
      end
      if (polls >= 64) begin
        fail($sformatf("STATUS never showed idle (last %08h)", status));
        break;
      end
      repeat (8) @(posedge clk);
    end

    // LANE_FREE follows a pop or a tile end within eight cycles
    repeat (16) @(posedge clk);
  endtask

  task automatic report_rate(input logic [7:0] flags);
    longint spill_bits;
    longint fetch_bits;
    spill_bits = 0;
    fetch_bits = 0;
    if (flags[RATE_FIGURE] && !lanes_printed) begin
      $display("FIGURE lanes %0d", lanes);
      lanes_printed = 1'b1;
    end
    if (flags[RATE_SPILL] && spill_rate_beats > 0) begin
      spill_bits = spill_rate_beats * BEAT_BITS / (longint'(spill_rate_last) - longint'(spill_rate_first) + 1);
      if (flags[RATE_FIGURE]) begin
        $display("FIGURE spill_bits_per_cycle %0d", spill_bits);
      end else begin
        $display("RATE spill_bits_per_cycle %0d", spill_bits);
      end
      $display("  %0d beats from cycle %0d to %0d", spill_rate_beats, spill_rate_first, spill_rate_last);
    end
    if (flags[RATE_FETCH] && fetch_rate_beats > 0) begin
      fetch_bits = fetch_rate_beats * BEAT_BITS / (longint'(fetch_rate_last) - longint'(fetch_rate_first) + 1);
      if (flags[RATE_FIGURE]) begin
        $display("FIGURE fetch_bits_per_cycle %0d", fetch_bits);
      end else begin
        $display("RATE fetch_bits_per_cycle %0d", fetch_bits);
      end
      $display("  %0d beats from cycle %0d to %0d", fetch_rate_beats, fetch_rate_first, fetch_rate_last);
    end

    // A shortfall is judged at the end of the run, so the simulator's stop
    // at the first error does not hide the checks that follow.
    if (flags[RATE_SPILL] && spill_bits / longint'(lanes) < longint'(BITS_PER_LANE_MIN)) begin
      shortfalls.push_back($sformatf("spill rate %0d bits a cycle, %0d a lane, below %0d", spill_bits,
                                     spill_bits / longint'(lanes), BITS_PER_LANE_MIN));
    end
    if (flags[RATE_FETCH] && fetch_bits / longint'(lanes) < longint'(BITS_PER_LANE_MIN)) begin
      shortfalls.push_back($sformatf("fetch rate %0d bits a cycle, %0d a lane, below %0d", fetch_bits,
                                     fetch_bits / longint'(lanes), BITS_PER_LANE_MIN));
    end
  endtask

  task automatic read_and_write(input logic [255:0] record);
    logic [31:0] data;
    bit write_done;
    bit read_done;
    int unsigned write_taken;
    int unsigned read_taken;
    fork
      axi_write(record[171:160], record[159:128], record[243:240], 1'b1, write_done, write_taken);
      begin
        axi_read(record[75:64], 1'b1, data, read_done, read_taken);
      end
    join
    if (!write_done || !read_done) begin
      fail("read and write in one cycle did not both complete");
    end else begin
      if (read_taken <= write_taken) begin
        fail($sformatf("read taken at cycle %0d, not after the write at cycle %0d", read_taken, write_taken));
      end
      if ((data & record[31:0]) !== (record[63:32] & record[31:0])) begin
        fail($sformatf("register %03h reads %08h beside a write, expected %08h", record[75:64], data, record[63:32]));
      end
    end
  endtask

  task automatic run_case();
    logic [255:0] record;
    logic [7:0] op;
    logic [7:0] flags;
    logic [31:0] arg0;
    logic [31:0] arg1;
    bit aligned;
    bit done;
    int unsigned taken;
    logic [31:0] data;
    int skip_at;
    int skip_count;
    aligned = 1'b1;
    skip_at = 0;
    skip_count = 0;
    for (int index = 1; index < OPS_MAX; index++) begin
      if (skip_count != 0 && index == skip_at) begin
        index += skip_count;
        skip_count = 0;
      end
      record = ops[index];
      record_index = index;
      op = record[255:248];
      flags = record[247:240];
      arg0 = record[191:160];
      arg1 = record[159:128];

      // Every operation starts at a falling edge, so jobs queued there are
      // seen by the drivers at the next rising edge.
      if (!aligned) begin
        @(negedge clk);
      end
      aligned = 1'b1;

      case (op)
        OP_END: begin
          return;
        end
        OP_SPILL: begin
          spill_queue.push_back('{tag: record[202:192], beats: record[239:232], status: record[225:224],
                                  flags: flags, arg: arg0, offset: arg1, widths: record[127:0]});
        end
        OP_FETCH: begin
          fetch_queue.push_back('{tag: record[202:192], beats: record[239:232], hit: record[224],
                                  flags: flags});
          fetches_queued++;
        end
        OP_SYNC: begin
          sync_ports(flags[SYNC_FETCH_ONLY], int'(arg0));
          aligned = 1'b0;
        end
        OP_READ: begin
          read_check(arg0[11:0], arg1, record[31:0]);
          aligned = 1'b0;
        end
        OP_WRITE: begin
          axi_write(arg0[11:0], arg1, flags[3:0], 1'b0, done, taken);
          if (!done && !reset_running) begin
            fail($sformatf("write to %03h did not complete", arg0[11:0]));
          end
          aligned = 1'b0;
        end
        OP_RESUME: begin
          resume_request = 1'b1;
        end
        OP_WAIT: begin
          repeat (arg0) @(negedge clk);
        end
        OP_WAIT_HELD: begin
          while (!spill_held) begin
            @(negedge clk);
          end
        end
        OP_MARK: begin
          spill_rate_open = 1'b0;
          spill_rate_beats = 0;
          fetch_rate_open = 1'b0;
          fetch_rate_beats = 0;
        end
        OP_RATE: begin
          report_rate(flags);
        end
        OP_RESET: begin
          fork
            run_reset(flags, int'(arg0), int'(arg1));
          join_none
          #0;
        end
        OP_RESET_WAIT: begin
          wait (!reset_running);
        end
        OP_STALLS: begin
          stall_percent = int'(arg0);
        end
        OP_READ_WRITE: begin
          read_and_write(record);
          aligned = 1'b0;
        end
        OP_HOLD: begin
          if (flags[HOLD_DONE]) begin
            done_hold_end = cycle + arg0;
          end
          if (flags[HOLD_RETURN]) begin
            return_hold_end = cycle + arg0;
          end
        end
        OP_CHOOSE: begin
          // one of two allowed outcomes, told apart by one register
          axi_read(arg0[11:0], 1'b0, data, done, taken);
          if (!done) begin
            fail($sformatf("read of %03h did not complete", arg0[11:0]));
          end
          if ((data & arg1) == record[31:0]) begin
            $display("OUTCOME record %0d: first branch, %03h reads %08h", index, arg0[11:0], data);
            skip_at = index + 1 + int'(record[47:32]);
            skip_count = int'(record[63:48]);
          end else begin
            $display("OUTCOME record %0d: second branch, %03h reads %08h", index, arg0[11:0], data);
            index += int'(record[47:32]);
          end
          aligned = 1'b0;
        end
        OP_WAIT_RETURN: begin
          while (answers_started < fetches_queued) begin
            @(negedge clk);
          end
        end
        default: begin
          fail($sformatf("unknown case record %0d: %064h", index, record));
          return;
        end
      endcase
    end
    fail("case file has no end record");
  endtask

  initial begin : main
    logic [31:0] config_word;
    bit done;
    int unsigned taken;
    string path;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(run_seed(5)));
    for (int i = 0; i < OPS_MAX; i++) begin
      ops[i] = '0;
    end

    // both resets together at their minimum length
    repeat (CORE_RESET_MIN) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    @(negedge clk);

    axi_read(REG_CONFIG, 1'b0, config_word, done, taken);
    if (!done) begin
      fail("CONFIG read did not complete");
      finish_run();
    end
    lanes = int'(config_word[3:0]);
    $display("CONFIG %08h: %0d lanes, %0d words a lane, %0d slots", config_word, lanes,
             config_word[19:8], config_word[31:20]);
    if (lanes < 6 || lanes > 8 || config_word[19:8] != 12'd1024 || config_word[31:20] != 12'd256) begin
      fail($sformatf("CONFIG reads %08h", config_word));
      finish_run();
    end

    path = $sformatf("tests/cases/%s_l%0d.hex", test_name, lanes);
    $readmemh(path, ops);
    if (ops[0][255:248] !== OP_HEADER || ops[0][191:160] !== ID_VALUE || ops[0][159:128] != lanes) begin
      fail($sformatf("no case file %s for +test=%s", path, test_name));
      finish_run();
    end
    if (ops[0][31:0] != 0) begin
      cycle_limit = ops[0][31:0];
    end
    $display("RUN %s seed %0d period %0.3f ns from %s", test_name, seed, period_ns, path);

    run_case();

    // every job answered
    sync_ports(1'b0, 8);
    if (latency_worst > 0) begin
      $display("LATENCY worst %0d cycles", latency_worst);
    end
    foreach (shortfalls[i]) begin
      fail(shortfalls[i]);
    end
    finish_run();
  end

endmodule
