// ============================================================================
// ckb_alloc_table.sv   Allocation table, fetch queue and port arbiter
// ============================================================================

// Entry layout: tag [31:21], start word [20:11], length in words [10:0]
module ckb_alloc_table
  import ckb_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Fetch requests from the input register
  input  logic                 fetch_valid,
  input  logic [SLOT_BITS-1:0] fetch_slot,
  output logic                 rd_credit,

  // Fetch reads, taken only while the unpacker can hold the entry
  input  logic                 fetch_ready,
  output logic                 fetch_return,

  // Tile end writes
  input  logic                 commit_request,
  input  logic [SLOT_BITS-1:0] commit_slot,
  input  logic [31:0]          commit_entry,
  output logic                 commit_grant,

  // Pop reads
  input  logic                 pop_request,
  input  logic [SLOT_BITS-1:0] pop_slot,
  output logic                 pop_return,

  output logic [31:0]          read_entry
);

  localparam int DEPTH = LANE_RD_CREDITS;

  // ==========================================================================
  // Fetch queue
  // ==========================================================================

  // An empty queue passes the input register straight to the table
  logic [SLOT_BITS-1:0] queue [DEPTH];
  logic [1:0]           queue_write;
  logic [1:0]           queue_read;
  logic [2:0]           queue_count;
  logic                 queue_empty;
  logic                 fetch_pending;
  logic [SLOT_BITS-1:0] fetch_head;
  logic                 fetch_grant;
  logic                 enqueue;
  logic                 dequeue;

  assign queue_empty = (queue_count == 3'd0);
  assign fetch_pending = !queue_empty | fetch_valid;
  assign fetch_head = queue_empty ? fetch_slot : queue[queue_read];
  assign enqueue = fetch_valid & !(queue_empty & fetch_grant);
  assign dequeue = !queue_empty & fetch_grant;

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue[queue_write] <= fetch_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(enqueue);
      queue_read <= queue_read + 2'(dequeue);
      queue_count <= queue_count + 3'(enqueue) - 3'(dequeue);
    end
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // Pops come first. Tile end writes and fetch reads take turns when both wait.
  logic pop_grant;
  logic fetch_request;
  logic fetch_last;

  assign fetch_request = fetch_pending & fetch_ready;
  assign pop_grant = pop_request;
  assign commit_grant = !pop_request & commit_request & !(fetch_request & !fetch_last);
  assign fetch_grant = !pop_request & fetch_request & !commit_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_last <= 1'b0;
    end else if (commit_grant | fetch_grant) begin
      fetch_last <= fetch_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_return <= 1'b0;
      pop_return <= 1'b0;
    end else begin
      fetch_return <= fetch_grant;
      pop_return <= pop_grant;
    end
  end

  // A fetch entry leaves the queue with its table read
  assign rd_credit = fetch_return;

  // ==========================================================================
  // Table
  // ==========================================================================

  logic [SLOT_BITS-1:0] address;

  always_comb begin
    if (pop_request) begin
      address = pop_slot;
    end else if (commit_grant) begin
      address = commit_slot;
    end else begin
      address = fetch_head;
    end
  end

  ckb_sram_256x32 u_sram (
    .clk        (clk),
    .enable     (pop_grant | commit_grant | fetch_grant),
    .write      (commit_grant),
    .address    (address),
    .write_data (commit_entry),
    .read_data  (read_entry)
  );

endmodule
