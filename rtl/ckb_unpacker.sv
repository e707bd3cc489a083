// ============================================================================
// ckb_unpacker.sv   Tile word reader and coded group extractor
// ============================================================================

module ckb_unpacker
  import ckb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_mode,

  // Table entries of fetched tiles: start word [20:11], length [10:0]
  input  logic                      fetch_return,
  input  logic [20:0]               read_entry,
  output logic                      fetch_ready,

  // Bank reads
  output logic                      read_request,
  output logic [1:0]                read_bank,
  output logic [7:0]                read_row,
  output logic [7:0]                read_row_next,
  output logic                      read_pair,
  input  logic [WORD_BITS-1:0]      read_low_data,
  input  logic [WORD_BITS-1:0]      read_high_data,

  // Oldest word of the write buffer
  input  logic                      write_pending,
  input  logic [1:0]                write_bank,

  // Return credits from the spine
  input  logic                      ret_credit,

  // Extracted groups
  output logic                      group_valid,
  output logic                      group_last,
  output logic [CODED_MAX_BITS-1:0] group_bits
);

  localparam int DEPTH = 8;
  localparam int SPARE = 2;

  // Words that cover the next three groups of up to 128 bits from any
  // pointer, so a read can wait one cycle without starving the extractor
  localparam int AHEAD = 7;

  // ==========================================================================
  // Word reader
  // ==========================================================================

  // One table entry may wait here while the previous tile is still read,
  // so the next tile's first read follows its last without a gap
  logic                      entry_held;
  logic [WORD_ADDR_BITS-1:0] entry_start;
  logic [7:0]                entry_row_next;
  logic [LEN_BITS-1:0]       entry_length;
  logic [LEN_BITS-1:0]       remaining;
  logic [WORD_ADDR_BITS-1:0] next_address;
  logic [7:0]                next_row_next;
  logic [WORD_ADDR_BITS-1:0] read_address;
  logic [WORD_ADDR_BITS-1:0] following;
  logic [7:0]                table_row_next;
  logic [1:0]                arriving;
  logic                      arriving_low_last;
  logic                      arriving_high_last;
  logic [3:0]                count;
  logic [1:0]                spare_count;
  logic [4:0]                buffered;

  logic                      have_entry;
  logic                      room;
  logic                      ahead;
  logic [1:0]                next_bank;
  logic                      next_pair;
  logic                      write_blocked;
  logic                      wait_read;
  logic                      start_tile;
  logic [LEN_BITS-1:0]       words_left;

  // A read needs room for its two words beside those in the window, in the
  // spare register and still on their way
  assign have_entry = entry_held | fetch_return;
  assign buffered = {1'b0, count} + {3'd0, spare_count} + {3'd0, arriving};
  assign room = buffered <= 5'(DEPTH + SPARE - 2);

  // A read that the window does not need yet waits while it would take the
  // bank of the oldest buffered write. Otherwise every pause of the reads
  // lets the writes drain two words and meet the next read pair head on,
  // which holds the writes to the read rate. A tile start straight from the
  // table never waits, which keeps the macro-to-macro path as it is.
  assign ahead = buffered >= 5'(AHEAD);
  assign next_bank = (remaining != '0) ? next_address[1:0] : entry_start[1:0];
  assign next_pair = (remaining != '0) ? (remaining[LEN_BITS-1:1] != '0) : (entry_length[LEN_BITS-1:1] != '0);
  assign write_blocked = write_pending & ((write_bank == next_bank) | (next_pair & (write_bank == next_bank + 2'd1)));
  assign wait_read = ahead & write_blocked & ((remaining != '0) | entry_held);
  assign start_tile = (remaining == '0) & have_entry & room & !wait_read;
  assign read_request = start_tile | ((remaining != '0) & room & !wait_read);
  assign fetch_ready = !have_entry | start_tile;

  // A table entry arriving this cycle goes straight to the banks. The row
  // after each start is worked out beside the select, because this path
  // runs from the table macro to the bank macros.
  assign table_row_next = read_entry[20:13] + 8'd1;

  always_comb begin
    if (!start_tile) begin
      read_address = next_address;
      read_row_next = next_row_next;
      words_left = remaining;
    end else if (entry_held) begin
      read_address = entry_start;
      read_row_next = entry_row_next;
      words_left = entry_length;
    end else begin
      read_address = read_entry[20:11];
      read_row_next = table_row_next;
      words_left = read_entry[10:0];
    end
  end

  assign read_bank = read_address[1:0];
  assign read_row = read_address[9:2];
  assign read_pair = (words_left[LEN_BITS-1:1] != '0);
  assign following = read_address + WORD_ADDR_BITS'(2);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_held <= 1'b0;
      remaining <= '0;
      arriving <= '0;
    end else begin
      entry_held <= have_entry & !start_tile;
      if (read_request) begin
        remaining <= words_left - (read_pair ? LEN_BITS'(2) : LEN_BITS'(1));
      end
      arriving <= read_request ? (read_pair ? 2'd2 : 2'd1) : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      next_address <= following;
      next_row_next <= following[9:2] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_return & !start_tile) begin
      entry_start <= read_entry[20:11];
      entry_row_next <= table_row_next;
      entry_length <= read_entry[10:0];
    end
  end

  always_ff @(posedge clk) begin
    arriving_low_last <= (words_left == LEN_BITS'(1));
    arriving_high_last <= (words_left == LEN_BITS'(2));
  end

  // ==========================================================================
  // Word window
  // ==========================================================================

  // Eight words in a ring. Each word carries a flag that marks the last word
  // of its tile, which is how the extractor finds where a tile ends.
  logic [WORD_BITS-1:0] window [DEPTH];
  logic                 tile_last [DEPTH];
  logic [2:0]           head;
  logic [2:0]           tail;
  logic [2:0]           tail_next;

  assign tail_next = tail + 3'd1;

  // Words in arrival order: spare words first, then the bank words
  logic [WORD_BITS-1:0] spare_word [SPARE];
  logic                 spare_last [SPARE];
  logic [WORD_BITS-1:0] source_word [4];
  logic                 source_last [4];
  logic [2:0]           offered;
  logic [3:0]           space;
  logic [1:0]           entering;

  always_comb begin
    case (spare_count)
      2'd0: begin
        source_word = '{read_low_data, read_high_data, read_high_data, read_high_data};
        source_last = '{arriving_low_last, arriving_high_last, arriving_high_last, arriving_high_last};
      end
      2'd1: begin
        source_word = '{spare_word[0], read_low_data, read_high_data, read_high_data};
        source_last = '{spare_last[0], arriving_low_last, arriving_high_last, arriving_high_last};
      end
      default: begin
        source_word = '{spare_word[0], spare_word[1], read_low_data, read_high_data};
        source_last = '{spare_last[0], spare_last[1], arriving_low_last, arriving_high_last};
      end
    endcase
  end

  // At most two words enter a cycle, up to the space left before this
  // cycle's extraction
  assign offered = {1'b0, spare_count} + {1'b0, arriving};
  assign space = 4'(DEPTH) - count;

  always_comb begin
    if ((space == 4'd0) | (offered == 3'd0)) begin
      entering = 2'd0;
    end else if ((space == 4'd1) | (offered == 3'd1)) begin
      entering = 2'd1;
    end else begin
      entering = 2'd2;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_window
    logic                 load_low;
    logic                 load_high;
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word;
    logic                 word_last;

    assign load_low = (entering != 2'd0) & (tail == 3'(k));
    assign load_high = entering[1] & (tail_next == 3'(k));

    ckb_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_low | load_high | reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= (tail == 3'(k)) ? source_word[0] : source_word[1];
      word_last <= (tail == 3'(k)) ? source_last[0] : source_last[1];
    end

    assign window[k] = word;
    assign tile_last[k] = word_last;
  end

  // Spare register. The read limit keeps at most two words outside the
  // window.
  logic spare_clk;

  ckb_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    ((offered != 3'd0) | reset),
    .test_mode (test_mode),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    case (entering)
      2'd0: begin
        spare_word <= '{source_word[0], source_word[1]};
        spare_last <= '{source_last[0], source_last[1]};
      end
      2'd1: begin
        spare_word <= '{source_word[1], source_word[2]};
        spare_last <= '{source_last[1], source_last[2]};
      end
      default: begin
        spare_word <= '{source_word[2], source_word[3]};
        spare_last <= '{source_last[2], source_last[3]};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_count <= '0;
    end else begin
      spare_count <= 2'(offered - {1'b0, entering});
    end
  end

  // ==========================================================================
  // Group extraction
  // ==========================================================================

  logic [5:0]   bit_pointer;
  logic [255:0] gathered;
  logic [CODED_MAX_BITS-1:0] shifted;
  logic [3:0]   header;
  logic [3:1]   last_seen;
  logic         last_at_1;
  logic         last_at_2;
  logic         last_at_3;
  logic [3:0]   credits;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      gathered[64*j +: 64] = window[head + 3'(j)];
    end
    for (int j = 1; j < 4; j++) begin
      last_seen[j] = tile_last[head + 3'(j)] & (count > 4'(j));
    end
  end

  assign shifted = CODED_MAX_BITS'(gathered >> bit_pointer);
  assign header = shifted[3:0];
  assign last_at_1 = last_seen[1];
  assign last_at_2 = !last_seen[1] & last_seen[2];
  assign last_at_3 = !last_seen[1] & !last_seen[2] & last_seen[3];

  // Every outcome is worked out for each width from the state alone, and the
  // header only selects one, which keeps the pointer loop short. A tile ends
  // when fewer than 76 of its bits remain after the group. What remains is
  // then padding, under 64 bits, so the group ends in the tile's last word
  // and the test is on the top bits of the span alone.
  logic [7:0] span_by_width [9];
  logic [8:0] fit_by_width;
  logic [8:0] done_by_width;
  logic [2:0] used_by_width [9];
  logic [5:0] pointer_by_width [9];

  always_comb begin
    for (int w = 0; w <= 8; w++) begin
      span_by_width[w] = {2'd0, bit_pointer} + 8'(76 + 7 * w);
      fit_by_width[w] = {2'd0, span_by_width[w]} <= {count, 6'd0};
      done_by_width[w] = last_at_1 | (last_at_2 & span_by_width[w][7]) | (last_at_3 & span_by_width[w][7] & span_by_width[w][6]);
      if (!done_by_width[w]) begin
        used_by_width[w] = {1'b0, span_by_width[w][7:6]};
        pointer_by_width[w] = span_by_width[w][5:0];
      end else begin
        used_by_width[w] = last_at_1 ? 3'd2 : (last_at_2 ? 3'd3 : 3'd4);
        pointer_by_width[w] = 6'd0;
      end
    end
  end

  logic       fit;
  logic       done;
  logic [2:0] used;
  logic [5:0] pointer;
  logic       extract;

  always_comb begin
    case (header)
      4'd0: begin
        fit = fit_by_width[0];
        done = done_by_width[0];
        used = used_by_width[0];
        pointer = pointer_by_width[0];
      end
      4'd1: begin
        fit = fit_by_width[1];
        done = done_by_width[1];
        used = used_by_width[1];
        pointer = pointer_by_width[1];
      end
      4'd2: begin
        fit = fit_by_width[2];
        done = done_by_width[2];
        used = used_by_width[2];
        pointer = pointer_by_width[2];
      end
      4'd3: begin
        fit = fit_by_width[3];
        done = done_by_width[3];
        used = used_by_width[3];
        pointer = pointer_by_width[3];
      end
      4'd4: begin
        fit = fit_by_width[4];
        done = done_by_width[4];
        used = used_by_width[4];
        pointer = pointer_by_width[4];
      end
      4'd5: begin
        fit = fit_by_width[5];
        done = done_by_width[5];
        used = used_by_width[5];
        pointer = pointer_by_width[5];
      end
      4'd6: begin
        fit = fit_by_width[6];
        done = done_by_width[6];
        used = used_by_width[6];
        pointer = pointer_by_width[6];
      end
      4'd7: begin
        fit = fit_by_width[7];
        done = done_by_width[7];
        used = used_by_width[7];
        pointer = pointer_by_width[7];
      end
      default: begin
        fit = fit_by_width[8];
        done = done_by_width[8];
        used = used_by_width[8];
        pointer = pointer_by_width[8];
      end
    endcase
  end

  // A group leaves only with a return credit, so nothing behind the
  // extractor ever stalls
  assign extract = fit & (credits != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      bit_pointer <= '0;
      credits <= 4'(LANE_RET_CREDITS);
    end else begin
      head <= head + (extract ? used : 3'd0);
      tail <= tail + 3'(entering);
      count <= count - (extract ? {1'b0, used} : 4'd0) + {2'd0, entering};
      if (extract) begin
        bit_pointer <= pointer;
      end
      credits <= credits - 4'(extract) + 4'(ret_credit);
    end
  end

  // Extracted group register. Its gate opens whenever a group could leave,
  // which keeps the pointer loop off the gate's enable; the valid bit alone
  // says whether one did.
  logic group_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= extract;
    end
  end

  ckb_clock_gate u_group_gate (
    .clk       (clk),
    .enable    ((credits != 4'd0) | reset),
    .test_mode (test_mode),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_last <= done;
    group_bits <= shifted;
  end

endmodule
