// ============================================================================
// ckb_lane_ctrl.sv   Write stream queue, head pointer, pops and tile ends
// ============================================================================

module ckb_lane_ctrl
  import ckb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_mode,

  // Write stream from the input register
  input  logic                      stream_valid,
  input  logic [1:0]                stream_op,
  input  logic                      stream_first,
  input  logic                      stream_last,
  input  logic [SLOT_BITS-1:0]      stream_slot,
  input  logic [TAG_BITS-1:0]       stream_tag,
  input  logic [GROUP_BITS-1:0]     stream_data,
  output logic                      wr_credit,

  // Groups to the encoder
  output logic                      group_valid,
  input  logic                      group_ready,
  output logic                      group_first,
  output logic                      group_last,
  output logic [SLOT_BITS-1:0]      group_slot,
  output logic [TAG_BITS-1:0]       group_tag,
  output logic [GROUP_BITS-1:0]     group_data,

  // Tile end records from the packer
  input  logic                      end_valid,
  input  logic [SLOT_BITS-1:0]      end_slot,
  input  logic [TAG_BITS-1:0]       end_tag,
  input  logic [WORD_ADDR_BITS-1:0] end_start,
  input  logic [LEN_BITS-1:0]       end_length,
  input  logic [LEN_BITS-1:0]       end_word,
  input  logic                      end_nospace,
  output logic                      end_room,
  input  logic [LEN_BITS-1:0]       written_words,

  // Head after a pop or clear
  output logic                      head_load,
  output logic [LEN_BITS-1:0]       head_value,

  // Allocation table
  output logic                      commit_request,
  output logic [SLOT_BITS-1:0]      commit_slot,
  output logic [31:0]               commit_entry,
  input  logic                      commit_grant,
  output logic                      pop_request,
  output logic [SLOT_BITS-1:0]      pop_slot,
  input  logic                      pop_return,
  input  logic [LEN_BITS-1:0]       pop_length,

  // Completion and space
  output logic                      done_valid,
  output logic                      done_nospace,
  output logic [LEN_BITS-1:0]       free_words
);

  // ==========================================================================
  // Write stream queue
  // ==========================================================================

  typedef struct packed {
    logic [1:0]            op;
    logic                  first;
    logic                  last;
    logic [SLOT_BITS-1:0]  slot;
    logic [TAG_BITS-1:0]   tag;
    logic [GROUP_BITS-1:0] data;
  } stream_entry_t;

  localparam int DEPTH = LANE_WR_CREDITS;

  // The spine never holds more than eight entries unanswered, so the queue
  // cannot overflow and needs no full flag
  stream_entry_t queue [DEPTH];
  stream_entry_t queue_head;
  logic [2:0]    queue_write;
  logic [2:0]    queue_read;
  logic [3:0]    queue_count;
  logic          dequeue;

  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic          entry_clk;
    stream_entry_t entry;

    ckb_clock_gate u_gate (
      .clk       (clk),
      .enable    ((stream_valid & (queue_write == 3'(k))) | reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{op: stream_op, first: stream_first, last: stream_last, slot: stream_slot, tag: stream_tag, data: stream_data};
    end

    assign queue[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 3'(stream_valid);
      queue_read <= queue_read + 3'(dequeue);
      queue_count <= queue_count + 4'(stream_valid) - 4'(dequeue);
    end
  end

  assign queue_head = queue[queue_read];

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  // A pop or clear reaches a lane only after every earlier tile has ended
  // there, so it is taken at once. It holds back the groups behind it until
  // the head has moved.
  typedef enum logic [1:0] {
    IDLE = 2'd0,
    READ = 2'd1,
    APPLY = 2'd2
  } state_t;

  state_t state;
  logic   queue_ready;
  logic   head_is_group;
  logic   operation_take;
  logic   clear_take;

  assign queue_ready = (queue_count != 4'd0) & (state == IDLE);
  assign head_is_group = (queue_head.op == OP_GROUP);
  assign group_valid = queue_ready & head_is_group;
  assign operation_take = queue_ready & !head_is_group;
  assign clear_take = operation_take & queue_head.op[1];
  assign dequeue = (group_valid & group_ready) | operation_take;

  assign group_first = queue_head.first;
  assign group_last = queue_head.last;
  assign group_slot = queue_head.slot;
  assign group_tag = queue_head.tag;
  assign group_data = queue_head.data;

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_credit <= 1'b0;
    end else begin
      wr_credit <= dequeue;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    state <= (operation_take & !queue_head.op[1]) ? READ : IDLE;
        READ:    state <= APPLY;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (operation_take) begin
      pop_slot <= queue_head.slot;
    end
  end

  assign pop_request = (state == READ);

  // ==========================================================================
  // Tile end queue
  // ==========================================================================

  typedef struct packed {
    logic [SLOT_BITS-1:0]      slot;
    logic [TAG_BITS-1:0]       tag;
    logic [WORD_ADDR_BITS-1:0] start;
    logic [LEN_BITS-1:0]       length;
    logic [LEN_BITS-1:0]       word;
    logic                      nospace;
  } tile_end_t;

  localparam int END_DEPTH = 4;

  tile_end_t ends [END_DEPTH];
  tile_end_t end_head;
  logic [1:0] end_write;
  logic [1:0] end_read;
  logic [2:0] end_count;

  for (genvar k = 0; k < END_DEPTH; k++) begin : g_end
    logic      entry_clk;
    tile_end_t entry;

    ckb_clock_gate u_gate (
      .clk       (clk),
      .enable    ((end_valid & (end_write == 2'(k))) | reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{slot: end_slot, tag: end_tag, start: end_start, length: end_length, word: end_word, nospace: end_nospace};
    end

    assign ends[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      end_write <= '0;
      end_read <= '0;
      end_count <= '0;
    end else begin
      end_write <= end_write + 2'(end_valid);
      end_read <= end_read + 2'(commit_grant);
      end_count <= end_count + 3'(end_valid) - 3'(commit_grant);
    end
  end

  // The packer takes a last group only while its record will find a place
  assign end_room = ({1'b0, end_count} + {3'd0, end_valid}) <= 4'(END_DEPTH - 1);
  assign end_head = ends[end_read];

  // A tile ends once its last word is in the banks
  assign commit_request = (end_count != 3'd0) & (written_words >= end_head.word);
  assign commit_slot = end_head.slot;
  assign commit_entry = {end_head.tag, end_head.start, end_head.length};

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
      done_nospace <= 1'b0;
    end else begin
      done_valid <= commit_grant;
      done_nospace <= commit_grant & end_head.nospace;
    end
  end

  // ==========================================================================
  // Head and free space
  // ==========================================================================

  logic [LEN_BITS-1:0] head;
  logic [LEN_BITS-1:0] head_next;

  always_comb begin
    if (commit_grant) begin
      head_next = end_head.word;
    end else if (pop_return) begin
      head_next = head - pop_length;
    end else if (clear_take) begin
      head_next = '0;
    end else begin
      head_next = head;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      free_words <= LEN_BITS'(LANE_WORDS);
      head_load <= 1'b0;
    end else begin
      head <= head_next;
      free_words <= LEN_BITS'(LANE_WORDS) - head_next;
      head_load <= pop_return | clear_take;
    end
  end

  assign head_value = head;

endmodule
