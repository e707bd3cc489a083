// ============================================================================
// ckb_spill_ingress.sv   Spill capture, skid buffer and lane striping
// ============================================================================

module ckb_spill_ingress
  import ckb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  test_mode,

  // Scratchpad spill port
  input  logic                                  sp_spill_valid,
  output logic                                  sp_spill_ready,
  input  logic [BEAT_BITS-1:0]                  sp_spill_data,
  input  logic [TAG_BITS-1:0]                   sp_spill_tag,
  input  logic                                  sp_spill_last,

  // Head beat and its issue
  output logic                                  head_valid,
  output logic                                  head_first,
  output logic                                  head_last,
  output logic [TAG_BITS-1:0]                   head_tag,
  output logic                                  beat_issue,
  output logic                                  beat_store,
  output logic [$clog2(NUM_LANES)-1:0]          start_lane,
  output logic                                  stream_idle,

  // Allocator control
  input  logic                                  first_allow,
  input  logic                                  admit,
  input  logic                                  spill_hold,
  input  logic                                  op_valid,
  input  logic [1:0]                            op_code,
  input  logic [SLOT_BITS-1:0]                  op_slot,
  output logic                                  op_issue,

  // Lane write streams
  output logic [NUM_LANES-1:0]                  wr_valid,
  output logic [NUM_LANES-1:0][1:0]             wr_op,
  output logic [NUM_LANES-1:0]                  wr_first,
  output logic [NUM_LANES-1:0]                  wr_last,
  output logic [NUM_LANES-1:0][SLOT_BITS-1:0]   wr_slot,
  output logic [NUM_LANES-1:0][TAG_BITS-1:0]    wr_tag,
  output logic [NUM_LANES-1:0][GROUP_BITS-1:0]  wr_data,
  input  logic [NUM_LANES-1:0]                  wr_credit
);

  localparam int SKID_DEPTH = 2;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic                 in_valid_raw;
  logic                 ready_seen;
  logic [BEAT_BITS-1:0] in_data;
  logic [TAG_BITS-1:0]  in_tag;
  logic                 in_last;
  logic                 in_valid;

  // Every input is captured without enable. A beat counts only if ready
  // was high with it.
  always_ff @(posedge clk) begin
    in_valid_raw <= sp_spill_valid;
    in_data <= sp_spill_data;
    in_tag <= sp_spill_tag;
    in_last <= sp_spill_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= sp_spill_ready;
    end
  end

  assign in_valid = in_valid_raw & ready_seen;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [SKID_DEPTH-1:0][BEAT_BITS-1:0] skid_data;
  logic [SKID_DEPTH-1:0][TAG_BITS-1:0]  skid_tag;
  logic [SKID_DEPTH-1:0]                skid_last;
  logic                                 skid_write_index;
  logic                                 skid_read_index;
  logic [1:0]                           skid_count;
  logic [1:0]                           skid_count_next;
  logic                                 skid_push;
  logic                                 skid_pop;
  logic                                 head_from_skid;
  logic [BEAT_BITS-1:0]                 head_data;

  // The head is the oldest skid entry, else the input register itself
  assign head_from_skid = skid_count != 2'd0;
  assign head_valid = head_from_skid | in_valid;
  assign head_data = head_from_skid ? skid_data[skid_read_index] : in_data;
  assign head_tag = head_from_skid ? skid_tag[skid_read_index] : in_tag;
  assign head_last = head_from_skid ? skid_last[skid_read_index] : in_last;

  assign skid_pop = beat_issue & head_from_skid;
  assign skid_push = in_valid & ~(beat_issue & ~head_from_skid);
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= 2'd0;
      skid_write_index <= 1'b0;
      skid_read_index <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write_index <= ~skid_write_index;
      end
      if (skid_pop) begin
        skid_read_index <= ~skid_read_index;
      end
    end
  end

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : gen_skid
    logic skid_enable;

    assign skid_enable = (skid_push && (skid_write_index == 1'(e))) || !reset_n;

    logic [TAG_BITS-1:0] entry_tag;
    logic                entry_last;

    always_ff @(posedge clk) begin
      if (skid_enable) begin
        entry_tag <= in_tag;
        entry_last <= in_last;
      end
    end

    assign skid_tag[e] = entry_tag;
    assign skid_last[e] = entry_last;

    // One gate for each group column
    for (genvar g = 0; g < GROUPS_PER_BEAT; g++) begin : gen_column
      logic skid_clk;

      ckb_clock_gate u_gate (
        .clk       (clk),
        .enable    (skid_enable),
        .test_mode (test_mode),
        .gated_clk (skid_clk)
      );

      logic [GROUP_BITS-1:0] column_data;

      always_ff @(posedge skid_clk) begin
        column_data <= in_data[g*GROUP_BITS +: GROUP_BITS];
      end

      assign skid_data[e][g*GROUP_BITS +: GROUP_BITS] = column_data;
    end
  end

  // A beat may be in flight for every cycle of ready, so ready is raised
  // only while the skid buffer will be empty
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sp_spill_ready <= 1'b0;
    end else begin
      sp_spill_ready <= (skid_count_next == 2'd0) && !spill_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Tile boundaries
  // --------------------------------------------------------------------------

  logic tile_store;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_first <= 1'b1;
      tile_store <= 1'b0;
    end else if (beat_issue) begin
      head_first <= head_last;
      if (head_first) begin
        tile_store <= admit;
      end
    end
  end

  assign beat_store = head_first ? admit : tile_store;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // Pops and clears go before beats, and the allocator holds a first beat
  // while one is due
  logic stream_ready;

  assign op_issue = op_valid & stream_ready;
  assign beat_issue = head_valid & stream_ready & ~op_valid & (~head_first | first_allow);

  // --------------------------------------------------------------------------
  // Striping
  // --------------------------------------------------------------------------

  if (NUM_LANES == GROUPS_PER_BEAT) begin : gen_direct

    logic                      group_write;
    logic [NUM_LANES-1:0][3:0] credits;

    assign group_write = beat_issue & beat_store;
    assign start_lane = '0;

    // Every entry takes one credit in every lane, and all credits are back
    // once every lane has taken its whole stream
    always_comb begin
      stream_ready = 1'b1;
      stream_idle = 1'b1;
      for (int l = 0; l < NUM_LANES; l++) begin
        stream_ready = stream_ready & (credits[l] != 4'd0);
        stream_idle = stream_idle & (credits[l] == 4'(LANE_WR_CREDITS));
      end
    end

    // Group g of every beat goes to lane g
    for (genvar l = 0; l < NUM_LANES; l++) begin : gen_lane
      logic data_clk;

      logic [3:0] credits_returned;

      // The late issue decision only picks between two ready sums
      assign credits_returned = credits[l] + 4'(wr_credit[l]);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          credits[l] <= 4'(LANE_WR_CREDITS);
        end else begin
          credits[l] <= (op_issue | group_write) ? credits_returned - 4'd1 : credits_returned;
        end
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          wr_valid[l] <= 1'b0;
        end else begin
          wr_valid[l] <= op_issue | group_write;
        end
      end

      always_ff @(posedge clk) begin
        wr_op[l] <= op_issue ? op_code : OP_GROUP;
        wr_first[l] <= head_first;
        wr_last[l] <= head_last;
        wr_slot[l] <= op_issue ? op_slot : head_tag[SLOT_BITS-1:0];
        wr_tag[l] <= head_tag;
      end

      ckb_clock_gate u_gate (
        .clk       (clk),
        .enable    (group_write || !reset_n),
        .test_mode (test_mode),
        .gated_clk (data_clk)
      );

      logic [GROUP_BITS-1:0] lane_data;

      always_ff @(posedge data_clk) begin
        lane_data <= head_data[l*GROUP_BITS +: GROUP_BITS];
      end

      assign wr_data[l] = lane_data;
    end

  end else begin : gen_rotated

    ckb_spill_rotator u_rotator (
      .clk          (clk),
      .reset_n      (reset_n),
      .test_mode    (test_mode),
      .beat_issue   (beat_issue),
      .beat_store   (beat_store),
      .head_first   (head_first),
      .head_last    (head_last),
      .head_tag     (head_tag),
      .head_data    (head_data),
      .op_issue     (op_issue),
      .op_code      (op_code),
      .op_slot      (op_slot),
      .start_lane   (start_lane),
      .stream_ready (stream_ready),
      .stream_idle  (stream_idle),
      .wr_credit    (wr_credit),
      .wr_valid     (wr_valid),
      .wr_op        (wr_op),
      .wr_first     (wr_first),
      .wr_last      (wr_last),
      .wr_slot      (wr_slot),
      .wr_tag       (wr_tag),
      .wr_data      (wr_data)
    );

  end

endmodule
