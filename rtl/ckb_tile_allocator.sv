// ============================================================================
// ckb_tile_allocator.sv   Slot table, tile stack, status and fetch dispatch
// ============================================================================

module ckb_tile_allocator
  import ckb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  test_mode,

  // Spill ingress
  input  logic                                  head_valid,
  input  logic                                  head_first,
  input  logic                                  head_last,
  input  logic [TAG_BITS-1:0]                   head_tag,
  input  logic                                  beat_issue,
  input  logic                                  beat_store,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [$clog2(NUM_LANES)-1:0]          start_lane,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                  stream_idle,
  output logic                                  first_allow,
  output logic                                  admit,
  output logic                                  spill_hold,
  output logic                                  op_valid,
  output logic [1:0]                            op_code,
  output logic [SLOT_BITS-1:0]                  op_slot,
  input  logic                                  op_issue,

  // Lanes
  input  logic [NUM_LANES-1:0]                  done_valid,
  input  logic [NUM_LANES-1:0]                  done_nospace,
  output logic [NUM_LANES-1:0]                  rd_valid,
  output logic [NUM_LANES-1:0][SLOT_BITS-1:0]   rd_slot,
  input  logic [NUM_LANES-1:0]                  rd_credit,

  // Scratchpad status port
  output logic                                  sp_done_valid,
  input  logic                                  sp_done_ready,
  output logic [TAG_BITS-1:0]                   sp_done_tag,
  output logic [1:0]                            sp_done_status,

  // Scratchpad fetch request port
  input  logic                                  sp_fetch_valid,
  output logic                                  sp_fetch_ready,
  input  logic [TAG_BITS-1:0]                   sp_fetch_tag,
  input  logic                                  sp_fetch_release,

  // Return aligner
  output logic                                  answer_push,
  output logic                                  answer_hit,
  output logic [TAG_BITS-1:0]                   answer_tag,
  output logic [$clog2(NUM_LANES)-1:0]          answer_start_lane,
  input  logic                                  answer_ready,
  output logic [SLOT_BITS-1:0]                  query_slot,
  input  logic                                  query_fetched,
  input  logic                                  return_idle,

  // Control registers
  input  logic                                  clear_tiles,
  input  logic                                  free_valid,
  input  logic [TAG_BITS-1:0]                   free_tag,
  output logic                                  event_spill_ok,
  output logic                                  event_slot_busy,
  output logic                                  event_no_space,
  output logic                                  event_fetch_miss,
  output logic                                  event_free_miss,
  output logic                                  event_clear_refused,
  output logic                                  idle,
  output logic [8:0]                            stack_count
);

  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int HIGH_BITS = TAG_BITS - SLOT_BITS;
  localparam int STATUS_DEPTH = 4;
  localparam int FETCH_DEPTH = 4;
  localparam int REPORT_DEPTH = STATUS_DEPTH;

  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_SPILLING = 2'd1;
  localparam logic [1:0] SLOT_RESIDENT = 2'd2;
  localparam logic [1:0] SLOT_MARKED = 2'd3;

  // ==========================================================================
  // Slot table
  // ==========================================================================

  logic [NUM_SLOTS-1:0][1:0]           slot_state;
  logic [NUM_SLOTS-1:0][HIGH_BITS-1:0] slot_high;
  logic [NUM_SLOTS-1:0][LANE_BITS-1:0] slot_start;

  // Writes of one cycle never meet on one slot, because admission takes
  // only an empty slot, completion a spilling one, a mark a resident one and
  // a pop a marked one
  logic                 admit_write;
  logic [SLOT_BITS-1:0] admit_slot;
  logic                 complete_write;
  logic [SLOT_BITS-1:0] complete_slot;
  logic                 complete_nospace;
  logic                 mark_write;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic                 pop_write;
  logic                 clear_write;

  assign admit_slot = head_tag[SLOT_BITS-1:0];
  assign pop_write = op_issue & (op_code == OP_POP);

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (!reset_n || clear_write) begin
        slot_state[s] <= SLOT_EMPTY;
      end else if (pop_write && (op_slot == SLOT_BITS'(s))) begin
        slot_state[s] <= SLOT_EMPTY;
      end else if (admit_write && (admit_slot == SLOT_BITS'(s))) begin
        slot_state[s] <= SLOT_SPILLING;
      end else if (complete_write && (complete_slot == SLOT_BITS'(s))) begin
        slot_state[s] <= complete_nospace ? SLOT_MARKED : SLOT_RESIDENT;
      end else if (mark_write && (lookup_slot == SLOT_BITS'(s))) begin
        slot_state[s] <= SLOT_MARKED;
      end
    end

    // The tag and start lane of a slot are written only at admission, one
    // gate a slot in place of an enable on every bit
    logic                 slot_clk;
    logic [HIGH_BITS-1:0] slot_tag_high;

    ckb_clock_gate u_gate (
      .clk       (clk),
      .enable    ((admit_write && (admit_slot == SLOT_BITS'(s))) || !reset_n),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_tag_high <= head_tag[TAG_BITS-1:SLOT_BITS];
    end

    assign slot_high[s] = slot_tag_high;

    // Start lanes matter only when groups rotate over fewer lanes than a beat
    if (NUM_LANES == GROUPS_PER_BEAT) begin : gen_no_start
      assign slot_start[s] = '0;
    end else begin : gen_start
      logic [LANE_BITS-1:0] slot_start_lane;

      always_ff @(posedge slot_clk) begin
        slot_start_lane <= start_lane;
      end

      assign slot_start[s] = slot_start_lane;
    end
  end

  logic [LANE_BITS-1:0] lookup_start_lane;

  assign lookup_start_lane = slot_start[lookup_slot];

  // ==========================================================================
  // Tile stack
  // ==========================================================================

  logic [NUM_SLOTS-1:0][SLOT_BITS-1:0] stack_slots;
  logic [8:0]                          stack_depth;
  logic [SLOT_BITS-1:0]                top_slot;
  logic [7:0]                          below_index;

  assign below_index = 8'(stack_depth - 9'd2);

  always_ff @(posedge clk) begin
    if (!reset_n || clear_write) begin
      stack_depth <= '0;
    end else if (admit_write) begin
      stack_depth <= stack_depth + 9'd1;
    end else if (pop_write) begin
      stack_depth <= stack_depth - 9'd1;
    end
  end

  // The top slot is kept apart so that the pop check reads no stack entry
  always_ff @(posedge clk) begin
    if (admit_write) begin
      top_slot <= admit_slot;
    end else if (pop_write) begin
      top_slot <= stack_slots[below_index];
    end
  end

  for (genvar d = 0; d < NUM_SLOTS; d++) begin : gen_stack
    logic                 entry_clk;
    logic [SLOT_BITS-1:0] entry_slot;

    ckb_clock_gate u_gate (
      .clk       (clk),
      .enable    ((admit_write && (stack_depth[7:0] == 8'(d))) || !reset_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot <= admit_slot;
    end

    assign stack_slots[d] = entry_slot;
  end

  assign stack_count = stack_depth;

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic                free_pending;
  logic [TAG_BITS-1:0] free_pending_tag;
  logic                clear_pending;
  logic                idle_now;
  logic                clear_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      free_pending <= free_valid;
      clear_pending <= clear_tiles;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      free_pending_tag <= free_tag;
    end
  end

  assign clear_take = clear_pending & idle_now;
  assign clear_write = clear_take;

  // ==========================================================================
  // Pops and clears into the write streams
  // ==========================================================================

  logic [1:0] top_state;
  logic       top_marked;
  logic       pop_due;

  assign query_slot = top_slot;
  assign top_state = slot_state[top_slot];
  assign top_marked = (stack_depth != 9'd0) && (top_state == SLOT_MARKED);
  assign pop_due = top_marked & ~query_fetched & ~op_valid;

  // One operation waits at a time. A clear empties the stack, so a pop due
  // in its cycle is dropped.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
      op_code <= OP_POP;
    end else if (clear_take) begin
      op_valid <= 1'b1;
      op_code <= OP_CLEAR;
    end else if (pop_due) begin
      op_valid <= 1'b1;
      op_code <= OP_POP;
    end else if (op_issue) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_due) begin
      op_slot <= top_slot;
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  // Each lane reports its tiles in order, and a report waits here until
  // every lane has reported the same tile
  logic [NUM_LANES-1:0] lane_reported;
  logic [NUM_LANES-1:0] lane_nospace;
  logic                 complete;

  for (genvar l = 0; l < NUM_LANES; l++) begin : gen_report
    logic [REPORT_DEPTH-1:0] nospace_queue;
    logic [2:0]              report_count;
    logic [2:0]              count_after_pop;
    logic [REPORT_DEPTH-1:0] queue_after_pop;

    assign count_after_pop = report_count - 3'(complete);
    assign queue_after_pop = complete ? {1'b0, nospace_queue[REPORT_DEPTH-1:1]} : nospace_queue;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        report_count <= '0;
        nospace_queue <= '0;
      end else begin
        report_count <= count_after_pop + 3'(done_valid[l]);
        nospace_queue <= queue_after_pop;
        if (done_valid[l]) begin
          nospace_queue[count_after_pop[1:0]] <= done_nospace[l];
        end
      end
    end

    assign lane_reported[l] = report_count != 3'd0;
    assign lane_nospace[l] = nospace_queue[0];
  end

  assign complete = &lane_reported;
  assign complete_nospace = |lane_nospace;
  assign complete_write = complete;

  // ==========================================================================
  // Status queue
  // ==========================================================================

  logic [STATUS_DEPTH-1:0][TAG_BITS-1:0] status_tag;
  logic [STATUS_DEPTH-1:0]               status_pushed;
  logic [STATUS_DEPTH-1:0]               status_final;
  logic [STATUS_DEPTH-1:0]               status_nospace;
  logic [1:0]                            status_write_index;
  logic [1:0]                            status_read_index;
  logic [2:0]                            status_count;
  logic                                  status_allocate;
  logic                                  status_close_busy;
  logic                                  status_pop;
  logic [1:0]                            complete_index;

  assign status_allocate = beat_issue & head_first;

  // A slot-busy tile is final at its last beat
  assign status_close_busy = beat_issue & head_last & ~beat_store;

  // Stored tiles complete in order. Their slots and status entries wait in
  // a queue of their own, which keeps a search of the status queue off the
  // admission path.
  logic [STATUS_DEPTH-1:0][SLOT_BITS-1:0] pending_slot;
  logic [STATUS_DEPTH-1:0][1:0]           pending_status;
  logic [1:0]                             pending_write_index;
  logic [1:0]                             pending_read_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_write_index <= '0;
      pending_read_index <= '0;
    end else begin
      pending_write_index <= pending_write_index + 2'(admit_write);
      pending_read_index <= pending_read_index + 2'(complete);
    end
  end

  always_ff @(posedge clk) begin
    if (admit_write) begin
      pending_slot[pending_write_index] <= admit_slot;
      pending_status[pending_write_index] <= status_write_index;
    end
  end

  assign complete_slot = pending_slot[pending_read_index];
  assign complete_index = pending_status[pending_read_index];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_write_index <= '0;
      status_read_index <= '0;
      status_count <= '0;
      status_final <= '0;
    end else begin
      if (status_allocate) begin
        status_write_index <= status_write_index + 2'd1;
        status_final[status_write_index] <= head_last & ~admit;
      end else if (status_close_busy) begin
        status_final[status_write_index - 2'd1] <= 1'b1;
      end
      if (complete) begin
        status_final[complete_index] <= 1'b1;
      end
      if (status_pop) begin
        status_read_index <= status_read_index + 2'd1;
      end
      status_count <= status_count + 3'(status_allocate) - 3'(status_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (status_allocate) begin
      status_tag[status_write_index] <= head_tag;
      status_pushed[status_write_index] <= admit;
    end
    if (complete) begin
      status_nospace[complete_index] <= complete_nospace;
    end
  end

  assign spill_hold = status_count == 3'(STATUS_DEPTH);

  // Status output register
  assign status_pop = (status_count != 3'd0) && status_final[status_read_index] &&
                      (!sp_done_valid || sp_done_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sp_done_valid <= 1'b0;
    end else if (!sp_done_valid || sp_done_ready) begin
      sp_done_valid <= status_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (status_pop) begin
      sp_done_tag <= status_tag[status_read_index];
      sp_done_status <= !status_pushed[status_read_index] ? STATUS_SLOT_BUSY :
                        status_nospace[status_read_index] ? STATUS_NO_SPACE : STATUS_OK;
    end
  end

  // ==========================================================================
  // Fetch requests
  // ==========================================================================

  logic                                fetch_valid_raw;
  logic                                fetch_ready_seen;
  logic [TAG_BITS-1:0]                 fetch_in_tag;
  logic                                fetch_in_release;
  logic                                fetch_in_valid;
  logic [FETCH_DEPTH-1:0][TAG_BITS-1:0] fetch_queue_tag;
  logic [FETCH_DEPTH-1:0]              fetch_queue_release;
  logic [1:0]                          fetch_write_index;
  logic [1:0]                          fetch_read_index;
  logic [2:0]                          fetch_count;
  logic [2:0]                          fetch_count_next;
  logic                                fetch_from_queue;
  logic                                fetch_head_valid;
  logic [TAG_BITS-1:0]                 fetch_head_tag;
  logic                                fetch_head_release;
  logic                                fetch_push;
  logic                                fetch_pop;
  logic                                dispatch;

  // Inputs are captured without enable
  always_ff @(posedge clk) begin
    fetch_valid_raw <= sp_fetch_valid;
    fetch_in_tag <= sp_fetch_tag;
    fetch_in_release <= sp_fetch_release;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_ready_seen <= 1'b0;
    end else begin
      fetch_ready_seen <= sp_fetch_ready;
    end
  end

  assign fetch_in_valid = fetch_valid_raw & fetch_ready_seen;
  assign fetch_from_queue = fetch_count != 3'd0;
  assign fetch_head_valid = fetch_from_queue | fetch_in_valid;
  assign fetch_head_tag = fetch_from_queue ? fetch_queue_tag[fetch_read_index] : fetch_in_tag;
  assign fetch_head_release = fetch_from_queue ? fetch_queue_release[fetch_read_index] : fetch_in_release;

  assign fetch_pop = dispatch & fetch_from_queue;
  assign fetch_push = fetch_in_valid & ~(dispatch & ~fetch_from_queue);
  assign fetch_count_next = fetch_count + 3'(fetch_push) - 3'(fetch_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_count <= '0;
      fetch_write_index <= '0;
      fetch_read_index <= '0;
      sp_fetch_ready <= 1'b0;
    end else begin
      fetch_count <= fetch_count_next;
      fetch_write_index <= fetch_write_index + 2'(fetch_push);
      fetch_read_index <= fetch_read_index + 2'(fetch_pop);
      // Two requests can still arrive after ready falls
      sp_fetch_ready <= fetch_count_next <= 3'(FETCH_DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_push) begin
      fetch_queue_tag[fetch_write_index] <= fetch_in_tag;
      fetch_queue_release[fetch_write_index] <= fetch_in_release;
    end
  end

  // ==========================================================================
  // Hit check and dispatch
  // ==========================================================================

  logic [NUM_LANES-1:0][2:0] read_credits;
  logic                      read_ready;
  logic [TAG_BITS-1:0]       lookup_tag;
  logic                      lookup_resident;

  always_comb begin
    read_ready = 1'b1;
    for (int l = 0; l < NUM_LANES; l++) begin
      read_ready = read_ready & (read_credits[l] != 3'd0);
    end
  end

  // FREE and the hit check share one read of the slot table, FREE first
  assign lookup_tag = free_pending ? free_pending_tag : fetch_head_tag;
  assign lookup_slot = lookup_tag[SLOT_BITS-1:0];
  assign lookup_resident = (slot_state[lookup_slot] == SLOT_RESIDENT) &&
                           (slot_high[lookup_slot] == lookup_tag[TAG_BITS-1:SLOT_BITS]);

  assign dispatch = fetch_head_valid & ~free_pending & answer_ready & read_ready;
  assign mark_write = free_pending ? lookup_resident : (dispatch & lookup_resident & fetch_head_release);

  assign answer_push = dispatch;
  assign answer_hit = lookup_resident;
  assign answer_tag = fetch_head_tag;
  assign answer_start_lane = lookup_start_lane;

  for (genvar l = 0; l < NUM_LANES; l++) begin : gen_dispatch
    logic [2:0] read_credits_returned;

    assign read_credits_returned = read_credits[l] + 3'(rd_credit[l]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        rd_valid[l] <= 1'b0;
        read_credits[l] <= 3'(LANE_RD_CREDITS);
      end else begin
        rd_valid[l] <= dispatch & lookup_resident;
        read_credits[l] <= (dispatch & lookup_resident) ? read_credits_returned - 3'd1 : read_credits_returned;
      end
    end

    always_ff @(posedge clk) begin
      rd_slot[l] <= lookup_slot;
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  logic mark_top_now;

  // A mark of the top in this cycle holds the first beat as a registered
  // mark does. The fetch side is judged on the request alone, which keeps
  // the slot table read off this path.
  assign mark_top_now = (free_pending && (free_pending_tag[SLOT_BITS-1:0] == top_slot)) ||
                        (dispatch && fetch_head_release && (fetch_head_tag[SLOT_BITS-1:0] == top_slot)) ||
                        (complete && complete_nospace && (complete_slot == top_slot));

  assign first_allow = ~op_valid & ~top_marked & ~(mark_top_now & (stack_depth != 9'd0)) &
                       (status_count != 3'(STATUS_DEPTH));
  assign admit = slot_state[admit_slot] == SLOT_EMPTY;
  assign admit_write = beat_issue & head_first & admit;

  // ==========================================================================
  // Idle, events
  // ==========================================================================

  assign idle_now = ~head_valid & head_first & (status_count == 3'd0) & ~sp_done_valid &
                    ~fetch_head_valid & return_idle & stream_idle & ~op_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
      event_spill_ok <= 1'b0;
      event_slot_busy <= 1'b0;
      event_no_space <= 1'b0;
      event_fetch_miss <= 1'b0;
      event_free_miss <= 1'b0;
      event_clear_refused <= 1'b0;
    end else begin
      idle <= idle_now;
      event_spill_ok <= complete & ~complete_nospace;
      event_slot_busy <= status_close_busy;
      event_no_space <= complete & complete_nospace;
      event_fetch_miss <= dispatch & ~lookup_resident;
      event_free_miss <= free_pending & ~lookup_resident;
      event_clear_refused <= clear_pending & ~idle_now;
    end
  end

endmodule
