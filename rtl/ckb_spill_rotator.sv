// ============================================================================
// ckb_spill_rotator.sv   Group rotator for six or seven lanes
// ============================================================================

module ckb_spill_rotator
  import ckb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  test_mode,

  // Beats and operations from the ingress
  input  logic                                  beat_issue,
  input  logic                                  beat_store,
  input  logic                                  head_first,
  input  logic                                  head_last,
  input  logic [TAG_BITS-1:0]                   head_tag,
  input  logic [BEAT_BITS-1:0]                  head_data,
  input  logic                                  op_issue,
  input  logic [1:0]                            op_code,
  input  logic [SLOT_BITS-1:0]                  op_slot,
  output logic [$clog2(NUM_LANES)-1:0]          start_lane,
  output logic                                  stream_ready,
  output logic                                  stream_idle,

  // Lane write streams
  input  logic [NUM_LANES-1:0]                  wr_credit,
  output logic [NUM_LANES-1:0]                  wr_valid,
  output logic [NUM_LANES-1:0][1:0]             wr_op,
  output logic [NUM_LANES-1:0]                  wr_first,
  output logic [NUM_LANES-1:0]                  wr_last,
  output logic [NUM_LANES-1:0][SLOT_BITS-1:0]   wr_slot,
  output logic [NUM_LANES-1:0][TAG_BITS-1:0]    wr_tag,
  output logic [NUM_LANES-1:0][GROUP_BITS-1:0]  wr_data
);

  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int EXTRA_GROUPS = GROUPS_PER_BEAT - NUM_LANES;
  localparam int QUEUE_DEPTH = 3;
  localparam int ENTRY_BITS = 2 + 1 + 1 + SLOT_BITS + TAG_BITS;

  // --------------------------------------------------------------------------
  // Lane pointer
  // --------------------------------------------------------------------------

  logic [LANE_BITS-1:0] pointer;
  logic                 group_write;

  assign group_write = beat_issue & beat_store;
  assign start_lane = pointer;

  // Stored tiles follow each other round the lanes, and a beat moves the
  // pointer by the groups it has beyond one a lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= '0;
    end else if (op_issue && (op_code == OP_CLEAR)) begin
      pointer <= '0;
    end else if (group_write) begin
      pointer <= (pointer >= LANE_BITS'(NUM_LANES - EXTRA_GROUPS)) ?
                 pointer - LANE_BITS'(NUM_LANES - EXTRA_GROUPS) :
                 pointer + LANE_BITS'(EXTRA_GROUPS);
    end
  end

  // --------------------------------------------------------------------------
  // Lane queues
  // --------------------------------------------------------------------------

  logic [NUM_LANES-1:0] lane_room;
  logic [NUM_LANES-1:0] lane_idle;

  assign stream_ready = &lane_room;
  assign stream_idle = &lane_idle;

  for (genvar l = 0; l < NUM_LANES; l++) begin : gen_lane
    logic [LANE_BITS-1:0]                    offset;
    logic                                    second;
    logic [GROUP_BITS-1:0]                   first_data;
    logic [GROUP_BITS-1:0]                   second_data;
    logic [ENTRY_BITS-1:0]                   first_entry;
    logic [ENTRY_BITS-1:0]                   second_entry;
    logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0]  queue_entry;
    logic [QUEUE_DEPTH-1:0][GROUP_BITS-1:0]  queue_data;
    logic [1:0]                              write_index;
    logic [1:0]                              write_index_second;
    logic [1:0]                              read_index;
    logic [1:0]                              fill;
    logic [1:0]                              enqueue_count;
    logic [1:0]                              need;
    logic                                    dequeue;
    logic [3:0]                              credits;
    logic                                    out_clk;

    // Group k of a beat goes to lane (pointer + k) mod N
    assign offset = (LANE_BITS'(l) >= pointer) ? LANE_BITS'(l) - pointer :
                    LANE_BITS'(l) + LANE_BITS'(NUM_LANES) - pointer;
    assign second = offset < LANE_BITS'(EXTRA_GROUPS);

    always_comb begin
      first_data = '0;
      second_data = '0;
      for (int k = 0; k < NUM_LANES; k++) begin
        if (offset == LANE_BITS'(k)) begin
          first_data = head_data[k*GROUP_BITS +: GROUP_BITS];
        end
      end
      for (int k = 0; k < EXTRA_GROUPS; k++) begin
        if (offset == LANE_BITS'(k)) begin
          second_data = head_data[(k+NUM_LANES)*GROUP_BITS +: GROUP_BITS];
        end
      end
    end

    assign first_entry = op_issue ? {op_code, 1'b0, 1'b0, op_slot, head_tag} :
                         {OP_GROUP, head_first, head_last & ~second, head_tag[SLOT_BITS-1:0], head_tag};
    assign second_entry = {OP_GROUP, 1'b0, head_last, head_tag[SLOT_BITS-1:0], head_tag};

    assign enqueue_count = op_issue ? 2'd1 : group_write ? (2'd1 + 2'(second)) : 2'd0;
    assign need = 2'd1 + 2'(second);
    assign dequeue = (fill != 2'd0) && (credits != 4'd0);
    assign lane_room[l] = {1'b0, fill} - 3'(dequeue) + 3'(need) <= 3'(QUEUE_DEPTH);
    assign write_index_second = (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
    assign lane_idle[l] = (fill == 2'd0) && (credits == 4'(LANE_WR_CREDITS));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fill <= 2'd0;
        write_index <= 2'd0;
        read_index <= 2'd0;
        credits <= 4'(LANE_WR_CREDITS);
      end else begin
        fill <= fill + enqueue_count - 2'(dequeue);
        if (enqueue_count == 2'd1) begin
          write_index <= write_index_second;
        end else if (enqueue_count == 2'd2) begin
          write_index <= (write_index_second == 2'd2) ? 2'd0 : write_index_second + 2'd1;
        end
        if (dequeue) begin
          read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
        end
        credits <= credits + 4'(wr_credit[l]) - 4'(dequeue);
      end
    end

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
      logic write_first;
      logic write_second;
      logic entry_clk;

      assign write_first = (enqueue_count != 2'd0) && (write_index == 2'(e));
      assign write_second = (enqueue_count == 2'd2) && (write_index_second == 2'(e));

      logic [ENTRY_BITS-1:0] entry_fields;
      logic [GROUP_BITS-1:0] entry_data;

      always_ff @(posedge clk) begin
        if (write_first) begin
          entry_fields <= first_entry;
        end else if (write_second) begin
          entry_fields <= second_entry;
        end
      end

      assign queue_entry[e] = entry_fields;

      ckb_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_first || write_second || !reset_n),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= write_second ? second_data : first_data;
      end

      assign queue_data[e] = entry_data;
    end

    // Lane output register
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        wr_valid[l] <= 1'b0;
      end else begin
        wr_valid[l] <= dequeue;
      end
    end

    always_ff @(posedge clk) begin
      if (dequeue) begin
        {wr_op[l], wr_first[l], wr_last[l], wr_slot[l], wr_tag[l]} <= queue_entry[read_index];
      end
    end

    ckb_clock_gate u_gate (
      .clk       (clk),
      .enable    (dequeue || !reset_n),
      .test_mode (test_mode),
      .gated_clk (out_clk)
    );

    logic [GROUP_BITS-1:0] lane_data;

    always_ff @(posedge out_clk) begin
      lane_data <= queue_data[read_index];
    end

    assign wr_data[l] = lane_data;
  end

endmodule
