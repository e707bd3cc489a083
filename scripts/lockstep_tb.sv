// ============================================================================
// lockstep_tb.sv   Two builds of ckb_top compared every cycle
// ============================================================================

`timescale 1ns / 1ps

module lockstep_tb;

  // ==========================================================================
  // Sizes, registers and limits
  // ==========================================================================

  localparam int          BEAT_BITS         = 1024;
  localparam int          GROUP_BITS        = 128;
  localparam int          GROUPS_PER_BEAT   = 8;
  localparam int          TAG_BITS          = 11;
  localparam int          SLOT_BITS         = 8;
  localparam int          LANES             = 6;
  localparam int          SCAN_PORTS        = 4 * (LANES + 1);

  localparam logic [1:0]  STATUS_OK         = 2'd0;
  localparam logic [1:0]  STATUS_SLOT_BUSY  = 2'd1;
  localparam logic [1:0]  STATUS_NO_SPACE   = 2'd2;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONFIG        = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_COMMAND       = 12'h00C;
  localparam logic [11:0] REG_FREE          = 12'h010;
  localparam logic [11:0] REG_ERRORS        = 12'h014;
  localparam logic [11:0] REG_SPILLS        = 12'h018;
  localparam logic [11:0] REG_FETCHES       = 12'h01C;
  localparam logic [11:0] REG_EVENTS        = 12'h020;
  localparam logic [11:0] REG_LANE_FREE     = 12'h040;
  localparam logic [31:0] ERROR_CLEAR_REFUSED = 32'h10;

  localparam int          CORE_RESET_MIN    = 16;
  localparam int          CONTROL_RESET_MIN = 8;
  localparam int          TAGS_MAX          = 64;
  localparam int          HANG_CYCLES       = 5000;
  localparam int          TRAILING_CYCLES   = 16;

  // ==========================================================================
  // Ports
  // ==========================================================================

  typedef struct packed {
    logic                  sp_spill_ready;
    logic                  sp_done_valid;
    logic [TAG_BITS-1:0]   sp_done_tag;
    logic [1:0]            sp_done_status;
    logic                  sp_fetch_ready;
    logic                  sp_ret_valid;
    logic [BEAT_BITS-1:0]  sp_ret_data;
    logic [TAG_BITS-1:0]   sp_ret_tag;
    logic                  sp_ret_last;
    logic                  sp_ret_error;
    logic                  axi_awready;
    logic                  axi_wready;
    logic                  axi_bvalid;
    logic [1:0]            axi_bresp;
    logic                  axi_arready;
    logic                  axi_rvalid;
    logic [31:0]           axi_rdata;
    logic [1:0]            axi_rresp;
    logic                  ctrl_phase;
    logic [SCAN_PORTS-1:0] scan_out;
  } outputs_t;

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

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  axi_aresetn = 1'b0;

  logic                  sp_spill_valid = 1'b0;
  logic [BEAT_BITS-1:0]  sp_spill_data = '0;
  logic [TAG_BITS-1:0]   sp_spill_tag = '0;
  logic                  sp_spill_last = 1'b0;
  logic                  sp_done_ready = 1'b0;
  logic                  sp_fetch_valid = 1'b0;
  logic [TAG_BITS-1:0]   sp_fetch_tag = '0;
  logic                  sp_fetch_release = 1'b0;
  logic                  sp_ret_ready = 1'b0;

  axi_inputs_t           axi_held = '0;
  axi_inputs_t           axi_pins = '0;

  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;

  outputs_t              reference_out;
  outputs_t              candidate_out;

  // ==========================================================================
  // Designs
  // ==========================================================================

  ref_ckb_top reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .sp_spill_valid   (sp_spill_valid),
    .sp_spill_ready   (reference_out.sp_spill_ready),
    .sp_spill_data    (sp_spill_data),
    .sp_spill_tag     (sp_spill_tag),
    .sp_spill_last    (sp_spill_last),
    .sp_done_valid    (reference_out.sp_done_valid),
    .sp_done_ready    (sp_done_ready),
    .sp_done_tag      (reference_out.sp_done_tag),
    .sp_done_status   (reference_out.sp_done_status),
    .sp_fetch_valid   (sp_fetch_valid),
    .sp_fetch_ready   (reference_out.sp_fetch_ready),
    .sp_fetch_tag     (sp_fetch_tag),
    .sp_fetch_release (sp_fetch_release),
    .sp_ret_valid     (reference_out.sp_ret_valid),
    .sp_ret_ready     (sp_ret_ready),
    .sp_ret_data      (reference_out.sp_ret_data),
    .sp_ret_tag       (reference_out.sp_ret_tag),
    .sp_ret_last      (reference_out.sp_ret_last),
    .sp_ret_error     (reference_out.sp_ret_error),
    .axi_awvalid      (axi_pins.awvalid),
    .axi_awready      (reference_out.axi_awready),
    .axi_awaddr       (axi_pins.awaddr),
    .axi_wvalid       (axi_pins.wvalid),
    .axi_wready       (reference_out.axi_wready),
    .axi_wdata        (axi_pins.wdata),
    .axi_wstrb        (axi_pins.wstrb),
    .axi_bvalid       (reference_out.axi_bvalid),
    .axi_bready       (axi_pins.bready),
    .axi_bresp        (reference_out.axi_bresp),
    .axi_arvalid      (axi_pins.arvalid),
    .axi_arready      (reference_out.axi_arready),
    .axi_araddr       (axi_pins.araddr),
    .axi_rvalid       (reference_out.axi_rvalid),
    .axi_rready       (axi_pins.rready),
    .axi_rdata        (reference_out.axi_rdata),
    .axi_rresp        (reference_out.axi_rresp),
    .axi_aresetn      (axi_aresetn),
    .ctrl_phase       (reference_out.ctrl_phase),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (reference_out.scan_out)
  );

  ckb_top candidate (
    .clk              (clk),
    .rst_n            (rst_n),
    .sp_spill_valid   (sp_spill_valid),
    .sp_spill_ready   (candidate_out.sp_spill_ready),
    .sp_spill_data    (sp_spill_data),
    .sp_spill_tag     (sp_spill_tag),
    .sp_spill_last    (sp_spill_last),
    .sp_done_valid    (candidate_out.sp_done_valid),
    .sp_done_ready    (sp_done_ready),
    .sp_done_tag      (candidate_out.sp_done_tag),
    .sp_done_status   (candidate_out.sp_done_status),
    .sp_fetch_valid   (sp_fetch_valid),
    .sp_fetch_ready   (candidate_out.sp_fetch_ready),
    .sp_fetch_tag     (sp_fetch_tag),
    .sp_fetch_release (sp_fetch_release),
    .sp_ret_valid     (candidate_out.sp_ret_valid),
    .sp_ret_ready     (sp_ret_ready),
    .sp_ret_data      (candidate_out.sp_ret_data),
    .sp_ret_tag       (candidate_out.sp_ret_tag),
    .sp_ret_last      (candidate_out.sp_ret_last),
    .sp_ret_error     (candidate_out.sp_ret_error),
    .axi_awvalid      (axi_pins.awvalid),
    .axi_awready      (candidate_out.axi_awready),
    .axi_awaddr       (axi_pins.awaddr),
    .axi_wvalid       (axi_pins.wvalid),
    .axi_wready       (candidate_out.axi_wready),
    .axi_wdata        (axi_pins.wdata),
    .axi_wstrb        (axi_pins.wstrb),
    .axi_bvalid       (candidate_out.axi_bvalid),
    .axi_bready       (axi_pins.bready),
    .axi_bresp        (candidate_out.axi_bresp),
    .axi_arvalid      (axi_pins.arvalid),
    .axi_arready      (candidate_out.axi_arready),
    .axi_araddr       (axi_pins.araddr),
    .axi_rvalid       (candidate_out.axi_rvalid),
    .axi_rready       (axi_pins.rready),
    .axi_rdata        (candidate_out.axi_rdata),
    .axi_rresp        (candidate_out.axi_rresp),
    .axi_aresetn      (axi_aresetn),
    .ctrl_phase       (candidate_out.ctrl_phase),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (candidate_out.scan_out)
  );

  // ==========================================================================
  // Run options and clock
  // ==========================================================================

  int unsigned seed = 1;
  int unsigned cycle_target = 40000;
  int unsigned tag_count = 24;
  int unsigned mismatch_lines = 12;
  int unsigned cycle = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_target));
    void'($value$plusargs("tags=%d", tag_count));
    void'($value$plusargs("mismatch_lines=%d", mismatch_lines));
    if (tag_count < 2 || tag_count > TAGS_MAX) begin
      $fatal(1, "tags=%0d lies outside 2 to %0d", tag_count, TAGS_MAX);
    end
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // One generator for every draw, so a seed gives the same stimulus in
  // every simulator. Each draw is a statement of its own, because the order
  // in which an expression evaluates its calls is not defined.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random_next();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned random_below(input int unsigned bound);
    logic [63:0] value;
    value = random_next();
    return (bound == 0) ? 0 : int'(value[63:32] % bound);
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_bits();
    logic [BEAT_BITS-1:0] bits;
    for (int i = 0; i < BEAT_BITS / 64; i++) begin
      bits[64*i +: 64] = random_next();
    end
    return bits;
  endfunction

  // A group of coded width 0 to 7, or one of random values, which codes to
  // 132 bits almost always
  function automatic logic [GROUP_BITS-1:0] random_group(input int unsigned raw_percent);
    logic [GROUP_BITS-1:0] group;
    logic [7:0] base;
    logic       sign;
    logic [6:0] mantissa;
    int width;
    int delta;
    if (chance(raw_percent)) begin
      group[127:64] = random_next();
      group[63:0] = random_next();
      return group;
    end
    width = int'(random_below(8));
    base = 8'(random_next());
    for (int i = 0; i < 8; i++) begin
      delta = 0;
      if (i != 0 && width != 0) begin
        delta = int'(random_below(32'd1 << width)) - (1 << (width - 1));
      end
      sign = 1'(random_next());
      mantissa = 7'(random_next());
      group[16*i +: 16] = {sign, base + 8'(delta), mantissa};
    end
    return group;
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat(input int unsigned raw_percent);
    logic [BEAT_BITS-1:0] beat;
    for (int g = 0; g < GROUPS_PER_BEAT; g++) begin
      beat[GROUP_BITS*g +: GROUP_BITS] = random_group(raw_percent);
    end
    return beat;
  endfunction

  // ==========================================================================
  // Tags
  // ==========================================================================

  // A small pool over fewer slots, so that tags meet on slots
  logic [TAG_BITS-1:0] tags [TAGS_MAX];
  bit                  resident_guess [TAGS_MAX];

  task automatic make_tags();
    logic [SLOT_BITS-1:0] slots [TAGS_MAX];
    int slot_count;
    bit fresh;
    slot_count = (3 * tag_count + 3) / 4;
    for (int s = 0; s < slot_count; s++) begin
      do begin
        slots[s] = SLOT_BITS'(random_next());
        fresh = 1'b1;
        for (int t = 0; t < s; t++) begin
          fresh = fresh && (slots[t] != slots[s]);
        end
      end while (!fresh);
    end
    for (int i = 0; i < int'(tag_count); i++) begin
      do begin
        tags[i][TAG_BITS-1:SLOT_BITS] = 3'(random_next());
        tags[i][SLOT_BITS-1:0] = slots[random_below(slot_count)];
        fresh = 1'b1;
        for (int t = 0; t < i; t++) begin
          fresh = fresh && (tags[t] != tags[i]);
        end
      end while (!fresh);
      resident_guess[i] = 1'b0;
    end
  endtask

  function automatic int tag_index(input logic [TAG_BITS-1:0] tag);
    for (int i = 0; i < int'(tag_count); i++) begin
      if (tags[i] == tag) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Tags whose last status was ok, others of the pool, and a few from
  // outside it. Spills keep to the pool, because a tile of an outside tag
  // would hold every freed tile below it until a clear or reset.
  function automatic logic [TAG_BITS-1:0] pick_tag(input int unsigned resident_percent,
                                                   input int unsigned outside_percent);
    int candidates [$];
    for (int i = 0; i < int'(tag_count); i++) begin
      if (resident_guess[i]) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() > 0) begin
      if (chance(resident_percent)) begin
        return tags[candidates[random_below(candidates.size())]];
      end
    end
    if (chance(outside_percent)) begin
      return TAG_BITS'(random_next());
    end
    return tags[random_below(tag_count)];
  endfunction

  task automatic forget_tag(input logic [TAG_BITS-1:0] tag);
    int index;
    index = tag_index(tag);
    if (index >= 0) begin
      resident_guess[index] = 1'b0;
    end
  endtask

  task automatic forget_all_tags();
    for (int i = 0; i < TAGS_MAX; i++) begin
      resident_guess[i] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Counts
  // ==========================================================================

  int unsigned tiles_started = 0;
  int unsigned beats_spilled = 0;
  int unsigned status_ok = 0;
  int unsigned status_slot_busy = 0;
  int unsigned status_no_space = 0;
  int unsigned fetches_sent = 0;
  int unsigned releases_sent = 0;
  int unsigned beats_returned = 0;
  int unsigned answers_hit = 0;
  int unsigned answers_missed = 0;
  int unsigned frees_written = 0;
  int unsigned clears_written = 0;
  int unsigned clears_accepted = 0;
  int unsigned clears_refused = 0;
  int unsigned control_writes = 0;
  int unsigned control_reads = 0;
  int unsigned core_resets = 0;
  int unsigned control_resets = 0;
  int unsigned last_progress = 0;

  // ==========================================================================
  // Traffic modes
  // ==========================================================================

  typedef enum int {
    MODE_MIXED,
    MODE_STREAM,
    MODE_BACKPRESSURE,
    MODE_FILL,
    MODE_FETCH,
    MODE_QUIET
  } mode_t;

  mode_t       mode = MODE_MIXED;
  int unsigned mode_end = 0;
  int unsigned spill_gap = 0;
  int unsigned fetch_gap = 0;
  int unsigned done_ready_percent = 100;
  int unsigned ret_ready_percent = 100;
  int unsigned done_hold_percent = 0;
  int unsigned ret_hold_percent = 0;
  int unsigned long_tile_percent = 0;
  int unsigned long_tile_min = 9;
  int unsigned long_tile_max = 16;
  int unsigned raw_percent = 50;
  int unsigned release_percent = 30;
  int unsigned control_percent = 20;
  int unsigned free_percent = 40;
  int unsigned clear_percent = 4;
  bit          paused = 1'b0;
  int unsigned quiet_since = 0;
  bit          quiet_sequence_sent = 1'b0;

  // Modes are drawn from a shuffled round, so every run meets each of them
  mode_t       mode_round [$];

  // Freed tiles under a resident one keep their slots, so a fill frees the
  // resident tiles first, and once more for tiles that ended meanwhile
  int unsigned fill_sweeps = 0;
  int unsigned next_sweep = 0;

  task automatic pick_mode();
    int unsigned draw;
    if (mode_round.size() == 0) begin
      mode_round = '{MODE_MIXED, MODE_MIXED, MODE_STREAM, MODE_BACKPRESSURE, MODE_FILL, MODE_FETCH, MODE_QUIET};
    end
    draw = random_below(mode_round.size());
    mode = mode_round[draw];
    mode_round.delete(draw);
    mode_end = cycle + random_range(300, 3000);
    paused = 1'b0;
    quiet_sequence_sent = 1'b0;
    fill_sweeps = 0;
    done_hold_percent = 0;
    ret_hold_percent = 0;
    long_tile_min = 9;
    long_tile_max = 16;
    raw_percent = random_below(3) * 50;
    case (mode)
      MODE_STREAM: begin
        spill_gap = 0;
        fetch_gap = 0;
        done_ready_percent = 100;
        ret_ready_percent = 100;
        long_tile_percent = 10;
        release_percent = 50;
        control_percent = 10;
        free_percent = 40;
        clear_percent = 2;
        raw_percent = chance(50) ? 0 : raw_percent;
      end
      MODE_BACKPRESSURE: begin
        spill_gap = random_below(20);
        fetch_gap = random_below(20);
        done_ready_percent = random_range(5, 40);
        ret_ready_percent = random_range(10, 50);
        done_hold_percent = 2;
        ret_hold_percent = 2;
        long_tile_percent = 5;
        release_percent = 30;
        control_percent = 20;
        free_percent = 40;
        clear_percent = 4;
      end
      MODE_FILL: begin
        mode_end = cycle + random_range(1500, 4000);
        spill_gap = random_below(10);
        fetch_gap = random_range(70, 95);
        done_ready_percent = random_range(70, 100);
        ret_ready_percent = random_range(70, 100);
        long_tile_percent = 90;
        long_tile_min = 40;
        long_tile_max = 64;
        raw_percent = 100;
        release_percent = 0;
        control_percent = 10;
        free_percent = 0;
        clear_percent = 0;
        fill_sweeps = 2;
        next_sweep = cycle;
      end
      MODE_FETCH: begin
        spill_gap = random_range(60, 90);
        fetch_gap = random_below(10);
        done_ready_percent = random_range(50, 100);
        ret_ready_percent = random_range(40, 100);
        ret_hold_percent = 1;
        long_tile_percent = 5;
        release_percent = random_range(10, 60);
        control_percent = 20;
        free_percent = 50;
        clear_percent = 2;
      end
      MODE_QUIET: begin
        paused = 1'b1;
        quiet_since = cycle;
        mode_end = cycle + 5000;
        done_ready_percent = 100;
        ret_ready_percent = 100;
        control_percent = 0;
        clear_percent = 0;
      end
      default: begin
        spill_gap = random_range(5, 50);
        fetch_gap = random_range(20, 70);
        done_ready_percent = random_range(60, 100);
        ret_ready_percent = random_range(60, 100);
        done_hold_percent = 1;
        ret_hold_percent = 1;
        long_tile_percent = 5;
        release_percent = 30;
        control_percent = 20;
        free_percent = 40;
        clear_percent = 4;
      end
    endcase
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The first core reset starts the run and is not counted. Later ones fall
  // in mid-traffic, some at the minimum length and some with the control
  // reset beside them.
  int unsigned core_reset_left = 24;
  int unsigned control_reset_left = 20;
  int unsigned core_reset_at [$];
  int unsigned control_reset_at [$];

  task automatic plan_resets();
    int unsigned count;
    count = random_range(1, 3);
    for (int i = 0; i < int'(count); i++) begin
      core_reset_at.push_back(random_range(cycle_target / 10, cycle_target - cycle_target / 10));
    end
    count = random_range(1, 3);
    for (int i = 0; i < int'(count); i++) begin
      control_reset_at.push_back(random_range(cycle_target / 10, cycle_target - cycle_target / 10));
    end
  endtask

  function automatic bit core_reset_due();
    foreach (core_reset_at[i]) begin
      if (core_reset_at[i] == cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit control_reset_due();
    foreach (control_reset_at[i]) begin
      if (control_reset_at[i] == cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int unsigned reset_length(input int unsigned minimum);
    if (chance(40)) begin
      return minimum;
    end
    return random_range(minimum, 3 * minimum);
  endfunction

  task automatic run_resets();
    if (core_reset_due()) begin
      core_reset_left = reset_length(CORE_RESET_MIN);
      core_resets++;
      if (chance(40)) begin
        control_reset_left = reset_length(CONTROL_RESET_MIN);
        control_resets++;
      end
      abort_scratchpad();
      abort_control();
      forget_all_tags();
    end
    if (control_reset_due() && control_reset_left == 0) begin
      control_reset_left = reset_length(CONTROL_RESET_MIN);
      control_resets++;
      abort_control();
    end

    rst_n = (core_reset_left == 0);
    axi_aresetn = (control_reset_left == 0);
    if (core_reset_left > 0) begin
      core_reset_left--;
    end
    if (control_reset_left > 0) begin
      control_reset_left--;
    end
  endtask

  // ==========================================================================
  // Scratchpad ports
  // ==========================================================================

  bit                  spill_transfer = 1'b0;
  bit                  done_transfer = 1'b0;
  bit                  fetch_transfer = 1'b0;
  bit                  return_transfer = 1'b0;
  bit                  spill_in_tile = 1'b0;
  int unsigned         spill_beats_left = 0;
  int unsigned         spill_raw_percent = 50;
  int unsigned         done_hold_left = 0;
  int unsigned         return_hold_left = 0;
  logic [TAG_BITS-1:0] done_tag_seen;
  logic [1:0]          done_status_seen;
  logic                return_last_seen;
  logic                return_error_seen;

  task automatic abort_scratchpad();
    sp_spill_valid = 1'b0;
    sp_fetch_valid = 1'b0;
    spill_in_tile = 1'b0;
    spill_beats_left = 0;
    spill_transfer = 1'b0;
    done_transfer = 1'b0;
    fetch_transfer = 1'b0;
    return_transfer = 1'b0;
  endtask

  task automatic drive_spill();
    bit gap;
    if (spill_transfer) begin
      beats_spilled++;
      spill_beats_left--;
      spill_in_tile = (spill_beats_left != 0);
      sp_spill_valid = 1'b0;
    end
    if (sp_spill_valid) begin
      return;
    end

    // Next beat, a new tile or an idle cycle with junk on the payload
    gap = chance(spill_in_tile ? spill_gap / 2 : spill_gap);
    if (spill_in_tile && gap) begin
      return;
    end
    if (!spill_in_tile && !paused && !gap) begin
      spill_in_tile = 1'b1;
      if (chance(long_tile_percent)) begin
        spill_beats_left = random_range(long_tile_min, long_tile_max);
      end else begin
        spill_beats_left = random_range(1, 8);
      end
      spill_raw_percent = raw_percent;
      sp_spill_tag = pick_tag(10, 0);
      tiles_started++;
    end
    if (spill_in_tile) begin
      sp_spill_valid = 1'b1;
      sp_spill_data = random_beat(spill_raw_percent);
      sp_spill_last = (spill_beats_left == 1);
    end else if (chance(30)) begin
      sp_spill_data = random_bits();
      sp_spill_tag = TAG_BITS'(random_next());
      sp_spill_last = 1'(random_next());
    end
  endtask

  task automatic drive_done();
    if (done_transfer) begin
      case (done_status_seen)
        STATUS_OK: begin
          status_ok++;
          if (tag_index(done_tag_seen) >= 0) begin
            resident_guess[tag_index(done_tag_seen)] = 1'b1;
          end
        end
        STATUS_SLOT_BUSY: begin
          status_slot_busy++;
        end
        default: begin
          status_no_space++;
          forget_tag(done_tag_seen);
        end
      endcase
    end
    if (done_hold_left > 0) begin
      done_hold_left--;
      sp_done_ready = 1'b0;
    end else if (chance(done_hold_percent)) begin
      done_hold_left = random_range(10, 200);
      sp_done_ready = 1'b0;
    end else begin
      sp_done_ready = chance(done_ready_percent);
    end
  endtask

  task automatic drive_fetch();
    bit gap;
    if (fetch_transfer) begin
      fetches_sent++;
      if (sp_fetch_release) begin
        releases_sent++;
        forget_tag(sp_fetch_tag);
      end
      sp_fetch_valid = 1'b0;
    end
    if (sp_fetch_valid) begin
      return;
    end
    gap = chance(fetch_gap);
    if (!paused && !gap) begin
      sp_fetch_valid = 1'b1;
      sp_fetch_tag = pick_tag(65, 5);
      sp_fetch_release = chance(release_percent);
    end else if (chance(30)) begin
      sp_fetch_tag = TAG_BITS'(random_next());
      sp_fetch_release = 1'(random_next());
    end
  endtask

  task automatic drive_return();
    if (return_transfer) begin
      beats_returned++;
      if (return_error_seen) begin
        answers_missed++;
      end else if (return_last_seen) begin
        answers_hit++;
      end
    end
    if (return_hold_left > 0) begin
      return_hold_left--;
      sp_ret_ready = 1'b0;
    end else if (chance(ret_hold_percent)) begin
      return_hold_left = random_range(10, 200);
      sp_ret_ready = 1'b0;
    end else begin
      sp_ret_ready = chance(ret_ready_percent);
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // The master changes its signals only after a control edge. In the cycles
  // that end without one the pins carry random values, which the slave must
  // not sample.
  typedef enum int {
    PURPOSE_NONE,
    PURPOSE_CLEAR_CHECK
  } purpose_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    bit          ordered;
    purpose_t    purpose;
  } axi_op_t;

  axi_op_t     control_ops [$];
  axi_op_t     write_op;
  axi_op_t     read_op;
  bit          write_busy = 1'b0;
  bit          read_busy = 1'b0;
  bit          address_sent = 1'b0;
  bit          data_sent = 1'b0;
  bit          read_address_sent = 1'b0;
  int unsigned address_wait = 0;
  int unsigned data_wait = 0;
  int unsigned read_address_wait = 0;
  bit          control_edge_seen = 1'b0;
  bit          aw_transfer = 1'b0;
  bit          w_transfer = 1'b0;
  bit          b_transfer = 1'b0;
  bit          ar_transfer = 1'b0;
  bit          r_transfer = 1'b0;
  logic [31:0] read_data_seen;
  int unsigned control_junk_percent = 50;

  task automatic abort_control();
    axi_held = '0;
    control_ops.delete();
    write_busy = 1'b0;
    read_busy = 1'b0;
    control_edge_seen = 1'b0;
    aw_transfer = 1'b0;
    w_transfer = 1'b0;
    b_transfer = 1'b0;
    ar_transfer = 1'b0;
    r_transfer = 1'b0;
    if (mode == MODE_QUIET) begin
      quiet_sequence_sent = 1'b0;
      quiet_since = cycle;
    end
  endtask

  function automatic axi_op_t make_op(input bit write, input logic [11:0] address, input logic [31:0] data,
                                      input bit ordered, input purpose_t purpose);
    axi_op_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    op.strobes = 4'hF;
    op.ordered = ordered;
    op.purpose = purpose;
    return op;
  endfunction

  // Frees of every tile believed resident
  task automatic sweep_resident();
    for (int i = 0; i < int'(tag_count); i++) begin
      if (resident_guess[i]) begin
        control_ops.push_back(make_op(1'b1, REG_FREE, {21'd0, tags[i]}, 1'b0, PURPOSE_NONE));
      end
    end
  endtask

  // Clear, with the refused bit cleared before and read after
  task automatic queue_clear(input logic [31:0] command);
    control_ops.push_back(make_op(1'b1, REG_ERRORS, ERROR_CLEAR_REFUSED, 1'b1, PURPOSE_NONE));
    control_ops.push_back(make_op(1'b1, REG_COMMAND, command, 1'b1, PURPOSE_NONE));
    control_ops.push_back(make_op(1'b0, REG_ERRORS, '0, 1'b1, PURPOSE_CLEAR_CHECK));
    control_ops.push_back(make_op(1'b0, REG_STATUS, '0, 1'b1, PURPOSE_NONE));
  endtask

  // Any register, a lane's free words, or any address, with the low bits
  // that the slave ignores
  function automatic logic [11:0] random_register();
    logic [11:0] map [10];
    logic [11:0] address;
    int unsigned draw;
    map = '{REG_ID, REG_CONFIG, REG_STATUS, REG_COMMAND, REG_FREE, REG_ERRORS, REG_SPILLS, REG_FETCHES,
            REG_EVENTS, REG_LANE_FREE};
    draw = random_below(12);
    if (draw < 10) begin
      address = map[draw];
    end else if (draw == 10) begin
      address = REG_LANE_FREE + 12'h4 * 12'(random_below(8));
    end else begin
      address = 12'(random_next());
    end
    address[1:0] = 2'(random_below(4));
    return address;
  endfunction

  function automatic int unsigned random_wait();
    if (chance(50)) begin
      return 0;
    end
    return random_below(3);
  endfunction

  task automatic queue_random_control();
    int unsigned draw;
    axi_op_t op;
    logic [31:0] data;
    draw = random_below(100);
    if (draw < free_percent) begin
      data = 32'(random_next());
      data[TAG_BITS-1:0] = pick_tag(60, 5);
      control_ops.push_back(make_op(1'b1, REG_FREE, data, 1'b0, PURPOSE_NONE));
    end else if (draw < free_percent + clear_percent) begin
      queue_clear(chance(25) ? 32'd3 : 32'd1);
    end else if (draw < 70) begin
      control_ops.push_back(make_op(1'b0, random_register(), '0, 1'b0, PURPOSE_NONE));
    end else if (draw < 78) begin
      control_ops.push_back(make_op(1'b1, REG_ERRORS, 32'(random_next()), 1'b0, PURPOSE_NONE));
    end else if (draw < 82) begin
      control_ops.push_back(make_op(1'b1, REG_COMMAND, 32'd2, 1'b0, PURPOSE_NONE));
    end else if (draw < 90) begin
      op = make_op(1'b1, REG_COMMAND, '0, 1'b0, PURPOSE_NONE);
      if (chance(50)) begin
        op.address = REG_FREE;
      end
      op.data = 32'(random_next());
      op.strobes = 4'(random_below(15));
      control_ops.push_back(op);
    end else begin
      op = make_op(1'b1, random_register(), '0, 1'b0, PURPOSE_NONE);
      op.data = 32'(random_next());
      control_ops.push_back(op);
    end
  endtask

  task automatic finish_write();
    control_writes++;
    if (write_op.address[11:2] == REG_FREE[11:2] && write_op.strobes == 4'hF) begin
      frees_written++;
    end
    if (write_op.address[11:2] == REG_COMMAND[11:2] && write_op.strobes == 4'hF && write_op.data[0]) begin
      clears_written++;
    end
  endtask

  task automatic finish_read();
    control_reads++;
    if (read_op.purpose == PURPOSE_CLEAR_CHECK) begin
      if (read_data_seen[4]) begin
        clears_refused++;
      end else begin
        clears_accepted++;
        forget_all_tags();
      end
      if (mode == MODE_QUIET) begin
        mode_end = cycle;
      end
    end
  endtask

  // Runs in the cycle after a control edge
  task automatic advance_control();
    if (aw_transfer) begin
      address_sent = 1'b1;
      axi_held.awvalid = 1'b0;
    end
    if (w_transfer) begin
      data_sent = 1'b1;
      axi_held.wvalid = 1'b0;
    end
    if (b_transfer) begin
      finish_write();
      write_busy = 1'b0;
      axi_held.bready = 1'b0;
    end
    if (ar_transfer) begin
      read_address_sent = 1'b1;
      axi_held.arvalid = 1'b0;
    end
    if (r_transfer) begin
      finish_read();
      read_busy = 1'b0;
      axi_held.rready = 1'b0;
    end

    // Next operation
    if (rst_n && axi_aresetn && control_ops.size() > 0) begin
      if (control_ops[0].ordered ? (!write_busy && !read_busy) :
          (control_ops[0].write ? !write_busy : !read_busy)) begin
        if (control_ops[0].write) begin
          write_op = control_ops.pop_front();
          write_busy = 1'b1;

          // A free can act before the response, and before the status of
          // a tile that ends meanwhile, so the tag is forgotten now
          if (write_op.address[11:2] == REG_FREE[11:2] && write_op.strobes == 4'hF) begin
            forget_tag(write_op.data[TAG_BITS-1:0]);
          end
          address_sent = 1'b0;
          data_sent = 1'b0;
          address_wait = random_wait();
          data_wait = random_wait();
        end else begin
          read_op = control_ops.pop_front();
          read_busy = 1'b1;
          read_address_sent = 1'b0;
          read_address_wait = random_wait();
        end
      end
    end

    // Write channels
    if (write_busy) begin
      if (!address_sent && !axi_held.awvalid) begin
        if (address_wait == 0) begin
          axi_held.awvalid = 1'b1;
          axi_held.awaddr = write_op.address;
        end else begin
          address_wait--;
        end
      end
      if (!data_sent && !axi_held.wvalid) begin
        if (data_wait == 0) begin
          axi_held.wvalid = 1'b1;
          axi_held.wdata = write_op.data;
          axi_held.wstrb = write_op.strobes;
        end else begin
          data_wait--;
        end
      end
      axi_held.bready = chance(70);
    end

    // Read channels
    if (read_busy) begin
      if (!read_address_sent && !axi_held.arvalid) begin
        if (read_address_wait == 0) begin
          axi_held.arvalid = 1'b1;
          axi_held.araddr = read_op.address;
        end else begin
          read_address_wait--;
        end
      end
      axi_held.rready = chance(70);
    end
  endtask

  task automatic drive_control();
    logic [127:0] junk;
    bit junk_on;
    if (control_edge_seen) begin
      advance_control();
    end
    control_edge_seen = 1'b0;

    if (rst_n && axi_aresetn && control_ops.size() == 0 && !write_busy && !read_busy) begin
      if (fill_sweeps > 0 && cycle >= next_sweep) begin
        sweep_resident();
        fill_sweeps--;
        next_sweep = cycle + 300;
      end else if (mode == MODE_QUIET) begin
        if (!quiet_sequence_sent && cycle - quiet_since > 300 && !spill_in_tile && !sp_fetch_valid) begin
          queue_clear(chance(30) ? 32'd3 : 32'd1);
          quiet_sequence_sent = 1'b1;
        end
      end else if (chance(control_percent)) begin
        queue_random_control();
      end
    end

    // Pins, and the handshakes of the control edge that ends this cycle.
    // The draws do not depend on the phase, so that a phase still unknown
    // before the first reset leaves the stimulus as it is.
    junk[127:64] = random_next();
    junk[63:0] = random_next();
    junk_on = chance(control_junk_percent);
    if (reference_out.ctrl_phase === 1'b1) begin
      axi_pins = axi_held;
      aw_transfer = axi_held.awvalid && reference_out.axi_awready === 1'b1;
      w_transfer = axi_held.wvalid && reference_out.axi_wready === 1'b1;
      b_transfer = axi_held.bready && reference_out.axi_bvalid === 1'b1;
      ar_transfer = axi_held.arvalid && reference_out.axi_arready === 1'b1;
      r_transfer = axi_held.rready && reference_out.axi_rvalid === 1'b1;
      read_data_seen = reference_out.axi_rdata;
      control_edge_seen = 1'b1;
    end else if (junk_on) begin
      axi_pins = junk[$bits(axi_inputs_t)-1:0];
    end else begin
      axi_pins = axi_held;
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change at the falling edge. Every output comes from a flip-flop,
  // so what is read here is what the next rising edge samples, and the
  // transfers of that edge are known now.
  bit started = 1'b0;

  always @(negedge clk) begin
    if (!started) begin
      random_state ^= {32'h0, seed} * 64'h0000_0001_0000_01B3;
      void'(random_next());
      make_tags();
      plan_resets();
      pick_mode();
      started = 1'b1;
    end

    if (cycle >= mode_end) begin
      pick_mode();
    end
    run_resets();

    drive_spill();
    drive_done();
    drive_fetch();
    drive_return();
    drive_control();
    scan_in = SCAN_PORTS'(random_next());

    if (!rst_n) begin
      abort_scratchpad();
      last_progress = cycle;
    end

    // Transfers at the coming edge
    spill_transfer = sp_spill_valid && reference_out.sp_spill_ready === 1'b1;
    done_transfer = sp_done_ready && reference_out.sp_done_valid === 1'b1;
    done_tag_seen = reference_out.sp_done_tag;
    done_status_seen = reference_out.sp_done_status;
    fetch_transfer = sp_fetch_valid && reference_out.sp_fetch_ready === 1'b1;
    return_transfer = sp_ret_ready && reference_out.sp_ret_valid === 1'b1;
    return_last_seen = reference_out.sp_ret_last;
    return_error_seen = reference_out.sp_ret_error;

    if (spill_transfer || done_transfer || fetch_transfer || return_transfer) begin
      last_progress = cycle;
    end else if (!(sp_spill_valid || sp_fetch_valid || reference_out.sp_ret_valid === 1'b1
                   || reference_out.sp_done_valid === 1'b1)) begin
      last_progress = cycle;
    end
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int unsigned mismatches = 0;
  int unsigned first_mismatch_cycle = 0;
  string       first_mismatch_port = "";

  task automatic report_mismatch(input string port, input logic [BEAT_BITS-1:0] reference_value,
                                 input logic [BEAT_BITS-1:0] candidate_value);
    if (mismatches == 0) begin
      first_mismatch_cycle = cycle;
      first_mismatch_port = port;
    end
    mismatches++;
    if (mismatches <= mismatch_lines) begin
      $display("MISMATCH cycle %0d port %s reference %0h candidate %0h", cycle, port, reference_value,
               candidate_value);
    end
  endtask

  task automatic compare_port(input string port, input logic [BEAT_BITS-1:0] reference_value,
                              input logic [BEAT_BITS-1:0] candidate_value);
    if (reference_value !== candidate_value) begin
      report_mismatch(port, reference_value, candidate_value);
    end
  endtask

  task automatic compare_outputs();
    compare_port("sp_spill_ready", reference_out.sp_spill_ready, candidate_out.sp_spill_ready);
    compare_port("sp_done_valid", reference_out.sp_done_valid, candidate_out.sp_done_valid);
    compare_port("sp_done_tag", reference_out.sp_done_tag, candidate_out.sp_done_tag);
    compare_port("sp_done_status", reference_out.sp_done_status, candidate_out.sp_done_status);
    compare_port("sp_fetch_ready", reference_out.sp_fetch_ready, candidate_out.sp_fetch_ready);
    compare_port("sp_ret_valid", reference_out.sp_ret_valid, candidate_out.sp_ret_valid);
    for (int g = 0; g < GROUPS_PER_BEAT; g++) begin
      compare_port($sformatf("sp_ret_data[%0d:%0d]", GROUP_BITS * g + GROUP_BITS - 1, GROUP_BITS * g),
                   reference_out.sp_ret_data[GROUP_BITS*g +: GROUP_BITS],
                   candidate_out.sp_ret_data[GROUP_BITS*g +: GROUP_BITS]);
    end
    compare_port("sp_ret_tag", reference_out.sp_ret_tag, candidate_out.sp_ret_tag);
    compare_port("sp_ret_last", reference_out.sp_ret_last, candidate_out.sp_ret_last);
    compare_port("sp_ret_error", reference_out.sp_ret_error, candidate_out.sp_ret_error);
    compare_port("axi_awready", reference_out.axi_awready, candidate_out.axi_awready);
    compare_port("axi_wready", reference_out.axi_wready, candidate_out.axi_wready);
    compare_port("axi_bvalid", reference_out.axi_bvalid, candidate_out.axi_bvalid);
    compare_port("axi_bresp", reference_out.axi_bresp, candidate_out.axi_bresp);
    compare_port("axi_arready", reference_out.axi_arready, candidate_out.axi_arready);
    compare_port("axi_rvalid", reference_out.axi_rvalid, candidate_out.axi_rvalid);
    compare_port("axi_rdata", reference_out.axi_rdata, candidate_out.axi_rdata);
    compare_port("axi_rresp", reference_out.axi_rresp, candidate_out.axi_rresp);
    compare_port("ctrl_phase", reference_out.ctrl_phase, candidate_out.ctrl_phase);
    compare_port("scan_out", reference_out.scan_out, candidate_out.scan_out);
  endtask

  // ==========================================================================
  // Activity of the rotated-select logic
  // ==========================================================================

  // Counts of the cases that the candidate's registered selects must get
  // right, read inside the candidate at six lanes
`ifdef CKB_LOCKSTEP_PROBES
  logic [LANES-1:0] probe_second_op;
  logic [LANES-1:0] probe_second_write;
  logic [LANES-1:0] probe_return_both;

  for (genvar l = 0; l < LANES; l++) begin : gen_probe_lane
    assign probe_second_op[l] = candidate.u_spill_ingress.gen_rotated.u_rotator.op_issue &&
                                candidate.u_spill_ingress.gen_rotated.u_rotator.gen_lane[l].second;
    assign probe_second_write[l] = candidate.u_spill_ingress.gen_rotated.u_rotator.gen_lane[l].enqueue_count == 2'd2;
    assign probe_return_both[l] = candidate.u_return_aligner.ret_valid[l] &&
                                  candidate.u_return_aligner.gen_rotated.u_rotator.gen_lane[l].pop_count != 2'd0;
  end

  int unsigned probe_push_head = 0;
  int unsigned probe_pop_push_following = 0;
  int unsigned probe_pop_to_empty = 0;
  int unsigned probe_lanes_waiting = 0;
  int unsigned probe_return_push_pop = 0;
  int unsigned probe_skid_full = 0;
  int unsigned probe_skid_pop = 0;
  int unsigned probe_skid_pop_push = 0;
  int unsigned probe_op_second = 0;
  int unsigned probe_write_second = 0;

  task automatic count_probes();
    if (candidate.u_return_aligner.gen_head_register.push_head === 1'b1) probe_push_head++;
    if (candidate.u_return_aligner.answer_pop === 1'b1) begin
      if (candidate.u_return_aligner.gen_head_register.push_following === 1'b1) probe_pop_push_following++;
      if (candidate.u_return_aligner.gen_head_register.push_following === 1'b0
          && candidate.u_return_aligner.answer_valid[candidate.u_return_aligner.gen_head_register.following_index]
             === 1'b0) probe_pop_to_empty++;
    end
    if (candidate.u_return_aligner.head_answer_valid === 1'b1 && candidate.u_return_aligner.head_answer_hit === 1'b1
        && candidate.u_return_aligner.groups_ready === 1'b0) probe_lanes_waiting++;
    if (|probe_return_both === 1'b1) probe_return_push_pop++;
    if (candidate.u_spill_ingress.skid_count === 2'd2) probe_skid_full++;
    if (candidate.u_spill_ingress.skid_pop === 1'b1) begin
      probe_skid_pop++;
      if (candidate.u_spill_ingress.skid_push === 1'b1) probe_skid_pop_push++;
    end
    if (|probe_second_op === 1'b1) probe_op_second++;
    if (|probe_second_write === 1'b1) probe_write_second++;
  endtask

  function automatic string probe_counts();
    string text;
    text = $sformatf("push_head=%0d pop_push_following=%0d pop_to_empty=%0d lanes_waiting=%0d ",
                     probe_push_head, probe_pop_push_following, probe_pop_to_empty, probe_lanes_waiting);
    text = {text, $sformatf("return_push_pop=%0d skid_full=%0d skid_pop=%0d skid_pop_push=%0d ",
                            probe_return_push_pop, probe_skid_full, probe_skid_pop, probe_skid_pop_push)};
    text = {text, $sformatf("op_with_second=%0d second_writes=%0d", probe_op_second, probe_write_second)};
    return text;
  endfunction
`endif

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic string counts();
    string text;
    text = $sformatf("tiles=%0d beats=%0d ok=%0d slot_busy=%0d no_space=%0d ", tiles_started, beats_spilled,
                     status_ok, status_slot_busy, status_no_space);
    text = {text, $sformatf("fetches=%0d releases=%0d returned=%0d hits=%0d misses=%0d ", fetches_sent,
                            releases_sent, beats_returned, answers_hit, answers_missed)};
    text = {text, $sformatf("frees=%0d clears=%0d accepted=%0d refused=%0d axi_writes=%0d axi_reads=%0d ",
                            frees_written, clears_written, clears_accepted, clears_refused, control_writes,
                            control_reads)};
    text = {text, $sformatf("core_resets=%0d control_resets=%0d", core_resets, control_resets)};
    return text;
  endfunction

  // A pass needs the stimulus to have reached every case it aims at
  function automatic string cases_missed();
    string missed;
    missed = "";
    if (status_ok == 0) missed = {missed, " ok"};
    if (status_slot_busy == 0) missed = {missed, " slot_busy"};
    if (status_no_space == 0) missed = {missed, " no_space"};
    if (answers_hit == 0) missed = {missed, " hit"};
    if (answers_missed == 0) missed = {missed, " miss"};
    if (releases_sent == 0) missed = {missed, " release"};
    if (frees_written == 0) missed = {missed, " free"};
    if (clears_accepted == 0) missed = {missed, " clear_accepted"};
    if (clears_refused == 0) missed = {missed, " clear_refused"};
    if (core_resets == 0) missed = {missed, " core_reset"};
    if (control_resets == 0) missed = {missed, " control_reset"};
    return missed;
  endfunction

  task automatic finish_fail(input string reason);
    $display("LOCKSTEP COUNTS %s", counts());
`ifdef CKB_LOCKSTEP_PROBES
    $display("LOCKSTEP PROBES %s", probe_counts());
`endif
    $display("LOCKSTEP FAIL cycles=%0d seed=%0d %s", cycle, seed, reason);
    $fatal(1, "lockstep failed: %s", reason);
  endtask

  always @(negedge clk) begin
    #0.25;
    if (started) begin
      compare_outputs();
`ifdef CKB_LOCKSTEP_PROBES
      count_probes();
`endif
    end

    if (mismatches > 0 && cycle >= first_mismatch_cycle + TRAILING_CYCLES) begin
      finish_fail($sformatf("mismatches=%0d first_cycle=%0d first_port=%s", mismatches, first_mismatch_cycle,
                            first_mismatch_port));
    end else if (mismatches == 0 && cycle > last_progress + HANG_CYCLES) begin
      finish_fail($sformatf("no transfer on a waiting scratchpad port since cycle %0d", last_progress));
    end else if (mismatches == 0 && cycle >= cycle_target) begin
      if (cases_missed() != "") begin
        finish_fail({"stimulus missed:", cases_missed()});
      end
      $display("LOCKSTEP COUNTS %s", counts());
`ifdef CKB_LOCKSTEP_PROBES
      $display("LOCKSTEP PROBES %s", probe_counts());
`endif
      $display("LOCKSTEP PASS cycles=%0d", cycle);
      $finish;
    end
  end

endmodule
