// ============================================================================
// ckb_bank_ctrl.sv   Write buffer and four interleaved data banks
// ============================================================================

module ckb_bank_ctrl
  import ckb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_mode,

  // Words from the packer, in address order
  input  logic                      push_low,
  input  logic                      push_high,
  input  logic [WORD_BITS-1:0]      push_low_data,
  input  logic [WORD_BITS-1:0]      push_high_data,
  output logic                      buffer_room,

  // Bank of the oldest buffered word
  output logic                      write_pending,
  output logic [1:0]                write_bank,

  // Next word address to write
  input  logic                      head_load,
  input  logic [LEN_BITS-1:0]       head_value,
  output logic [LEN_BITS-1:0]       written_words,

  // Reads of one word or two consecutive words, by bank and row of the
  // first word, with the next row for a pair that wraps to bank 0
  input  logic                      read_request,
  input  logic [1:0]                read_bank,
  input  logic [7:0]                read_row,
  input  logic [7:0]                read_row_next,
  input  logic                      read_pair,
  output logic [WORD_BITS-1:0]      read_low_data,
  output logic [WORD_BITS-1:0]      read_high_data
);

  localparam int DEPTH = 8;

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  logic [WORD_BITS-1:0] entry [DEPTH];
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [3:0]           count;
  logic [2:0]           write_next;
  logic [1:0]           pushed;
  logic [1:0]           issued;

  assign write_next = write_pointer + 3'd1;
  assign pushed = {1'b0, push_low} + {1'b0, push_high};

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                 load_low;
    logic                 load_high;
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word;

    assign load_low = push_low & (write_pointer == 3'(k));
    assign load_high = push_high & (write_next == 3'(k));

    ckb_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_low | load_high | reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= (write_pointer == 3'(k)) ? push_low_data : push_high_data;
    end

    assign entry[k] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(pushed);
      read_pointer <= read_pointer + 3'(issued);
      count <= count + 4'(pushed) - 4'(issued);
    end
  end

  // Room for two more words whatever drains this cycle
  assign buffer_room = (count <= 4'(DEPTH - 2));

  // ==========================================================================
  // Bank schedule
  // ==========================================================================

  // Reads take their banks first. The two oldest words then go, oldest
  // first, each to its own bank if that bank is free.
  logic [LEN_BITS-1:0]  drain;
  logic [1:0]           drain_bank;
  logic [1:0]           drain_bank_next;
  logic [7:0]           drain_row;
  logic [7:0]           drain_row_next;
  logic [1:0]           read_bank_next;
  logic [3:0]           read_busy;
  logic                 issue_oldest;
  logic                 issue_second;
  logic [WORD_BITS-1:0] oldest;
  logic [WORD_BITS-1:0] second;

  assign drain_bank = drain[1:0];
  assign drain_bank_next = drain_bank + 2'd1;
  assign drain_row = drain[9:2];
  assign drain_row_next = drain_row + 8'd1;
  assign read_bank_next = read_bank + 2'd1;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_busy[b] = read_request & ((read_bank == 2'(b)) | (read_pair & (read_bank_next == 2'(b))));
    end
  end

  assign oldest = entry[read_pointer];
  assign second = entry[read_pointer + 3'd1];
  assign issue_oldest = (count != 4'd0) & !read_busy[drain_bank];
  assign issue_second = issue_oldest & (count >= 4'd2) & !read_busy[drain_bank_next];
  assign issued = {1'b0, issue_oldest} + {1'b0, issue_second};

  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= '0;
    end else if (head_load) begin
      drain <= head_value;
    end else begin
      drain <= drain + LEN_BITS'(issued);
    end
  end

  assign written_words = drain;
  assign write_pending = (count != 4'd0);
  assign write_bank = drain_bank;

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Only bank 0 can hold the second word of a pair in the next row
  logic [WORD_BITS-1:0] bank_read_data [NUM_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic                 write;
    logic [7:0]           address;
    logic [WORD_BITS-1:0] write_data;

    assign write = (issue_oldest & (drain_bank == 2'(b))) | (issue_second & (drain_bank_next == 2'(b)));
    assign write_data = (drain_bank == 2'(b)) ? oldest : second;

    always_comb begin
      if (read_busy[b]) begin
        address = ((b == 0) & (read_bank == 2'd3)) ? read_row_next : read_row;
      end else begin
        address = ((b == 0) & (drain_bank == 2'd3)) ? drain_row_next : drain_row;
      end
    end

    ckb_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (read_busy[b] | write),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_read_data[b])
    );
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  logic [1:0] return_bank;

  always_ff @(posedge clk) begin
    if (read_request) begin
      return_bank <= read_bank;
    end
  end

  assign read_low_data = bank_read_data[return_bank];
  assign read_high_data = bank_read_data[return_bank + 2'd1];

endmodule
