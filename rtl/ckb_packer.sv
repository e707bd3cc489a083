// ============================================================================
// ckb_packer.sv   Coded group packer into 64-bit words
// ============================================================================

module ckb_packer
  import ckb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_mode,

  // Coded groups
  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic                      in_first,
  input  logic                      in_last,
  input  logic [SLOT_BITS-1:0]      in_slot,
  input  logic [TAG_BITS-1:0]       in_tag,
  input  logic [CODED_MAX_BITS-1:0] in_coded,
  input  logic [CODED_LEN_BITS-1:0] in_span,

  // Room downstream
  input  logic                      buffer_room,
  input  logic                      end_room,

  // Head after a pop or clear
  input  logic                      head_load,
  input  logic [LEN_BITS-1:0]       head_value,

  // Words to the write buffer
  output logic                      push_low,
  output logic                      push_high,
  output logic [WORD_BITS-1:0]      push_low_data,
  output logic [WORD_BITS-1:0]      push_high_data,

  // Tile end record
  output logic                      end_valid,
  output logic [SLOT_BITS-1:0]      end_slot,
  output logic [TAG_BITS-1:0]       end_tag,
  output logic [WORD_ADDR_BITS-1:0] end_start,
  output logic [LEN_BITS-1:0]       end_length,
  output logic [LEN_BITS-1:0]       end_word,
  output logic                      end_nospace
);

  // Word addresses stop at the lane size. Words from 1024 up are dropped,
  // and a tile that starts in a full lane has a start and end of 1024.
  function automatic logic [LEN_BITS-1:0] saturate(input logic [LEN_BITS:0] words);
    if (words > (LEN_BITS+1)'(LANE_WORDS)) begin
      return LEN_BITS'(LANE_WORDS);
    end
    return words[LEN_BITS-1:0];
  endfunction

  // ==========================================================================
  // Bit pointer loop
  // ==========================================================================

  // The fill counts the bits held and not yet emitted, 0 to 128. A group is
  // taken only at a fill of 64 or below, so the held bits and the group need
  // at most four words, of which two stay pending.
  logic [7:0]  fill;
  logic        fill_open;
  logic        accept;
  logic [8:0]  sum;
  logic [2:0]  words;
  logic [1:0]  emit;
  logic [7:0]  fill_next;

  assign fill_open = !fill[7] & !(fill[6] & (fill[5:0] != 6'd0));
  assign accept = in_valid & buffer_room & fill_open & (!in_last | end_room);
  assign in_ready = accept;

  assign sum = {1'b0, fill} + (accept ? {1'b0, in_span} : 9'd0);
  assign words = sum[8:6];

  always_comb begin
    if (!buffer_room) begin
      emit = 2'd0;
    end else if (words[2] | words[1]) begin
      emit = 2'd2;
    end else begin
      emit = words[1:0];
    end
  end

  // The last group of a tile pads out its final word
  assign fill_next[7:6] = 2'(words - {1'b0, emit});
  assign fill_next[5:0] = (accept & in_last) ? 6'd0 : sum[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 8'd0;
    end else begin
      fill <= fill_next;
    end
  end

  // ==========================================================================
  // Placement at the pointer
  // ==========================================================================

  logic [127:0] pending;
  logic [255:0] placed;
  logic [255:0] stream;
  logic [127:0] pending_next;
  logic         pending_clk;

  assign placed = accept ? ({124'd0, in_coded} << fill[6:0]) : 256'd0;
  assign stream = {128'd0, pending} | placed;

  always_comb begin
    case (emit)
      2'd1:    pending_next = stream[191:64];
      2'd2:    pending_next = stream[255:128];
      default: pending_next = stream[127:0];
    endcase
  end

  // Pending bits above the fill must be zero, so this register is reset
  ckb_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (accept | fill[7] | fill[6] | reset),
    .test_mode (test_mode),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // ==========================================================================
  // Word pointer and pushes
  // ==========================================================================

  logic [LEN_BITS-1:0] word_pointer;

  assign push_low_data = stream[63:0];
  assign push_high_data = stream[127:64];
  assign push_low = (emit != 2'd0) & !word_pointer[10];
  assign push_high = emit[1] & !word_pointer[10] & (word_pointer[9:0] != 10'h3ff);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_pointer <= '0;
    end else if (head_load) begin
      word_pointer <= head_value;
    end else begin
      word_pointer <= saturate({1'b0, word_pointer} + {10'd0, emit});
    end
  end

  // ==========================================================================
  // Tile start and end
  // ==========================================================================

  // At a tile boundary the fill is a whole number of words
  logic [LEN_BITS-1:0]  start_now;
  logic [LEN_BITS-1:0]  tile_start;
  logic [SLOT_BITS-1:0] tile_slot;
  logic [TAG_BITS-1:0]  tile_tag;
  logic                 tile_clk;

  assign start_now = saturate({1'b0, word_pointer} + {10'd0, fill[7:6]});

  ckb_clock_gate u_tile_gate (
    .clk       (clk),
    .enable    ((accept & in_first) | reset),
    .test_mode (test_mode),
    .gated_clk (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_start <= start_now;
    tile_slot <= in_slot;
    tile_tag <= in_tag;
  end

  logic [LEN_BITS-1:0] record_start;
  logic [LEN_BITS:0]   record_end;
  logic                record_nospace;
  logic [LEN_BITS-1:0] record_word;
  logic                record_load;
  logic                record_clk;

  assign record_start = in_first ? start_now : tile_start;
  assign record_end = {1'b0, word_pointer} + {9'd0, words};
  assign record_nospace = record_end > (LEN_BITS+1)'(LANE_WORDS);
  assign record_word = saturate(record_end);
  assign record_load = accept & in_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= record_load;
    end
  end

  ckb_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_load | reset),
    .test_mode (test_mode),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    end_slot <= in_first ? in_slot : tile_slot;
    end_tag <= in_first ? in_tag : tile_tag;
    end_start <= record_start[WORD_ADDR_BITS-1:0];
    end_length <= record_word - record_start;
    end_word <= record_word;
    end_nospace <= record_nospace;
  end

endmodule
