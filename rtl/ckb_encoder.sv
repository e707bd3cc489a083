// ============================================================================
// ckb_encoder.sv   Group encoder, deltas then compaction
// ============================================================================

module ckb_encoder
  import ckb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_mode,

  // Raw groups
  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic                      in_first,
  input  logic                      in_last,
  input  logic [SLOT_BITS-1:0]      in_slot,
  input  logic [TAG_BITS-1:0]       in_tag,
  input  logic [GROUP_BITS-1:0]     in_data,

  // Coded groups
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic                      out_first,
  output logic                      out_last,
  output logic [SLOT_BITS-1:0]      out_slot,
  output logic [TAG_BITS-1:0]       out_tag,
  output logic [CODED_MAX_BITS-1:0] out_coded,
  output logic [CODED_LEN_BITS-1:0] out_span
);

  // ==========================================================================
  // Stage 1: deltas and width
  // ==========================================================================

  logic [7:0] exponent [8];
  logic [7:0] sign_mantissa [8];
  logic [7:0] delta [7];
  logic [8:0] fits;
  logic [3:0] width;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      exponent[i] = in_data[16*i+7 +: 8];
      sign_mantissa[i] = {in_data[16*i+15], in_data[16*i +: 7]};
    end
    for (int i = 0; i < 7; i++) begin
      delta[i] = exponent[i+1] - exponent[0];
    end
  end

  // A delta fits w bits (w > 0) when its bits from w-1 upward all match
  always_comb begin
    fits[0] = 1'b1;
    for (int i = 0; i < 7; i++) begin
      fits[0] = fits[0] & (delta[i] == 8'd0);
    end
    for (int w = 1; w < 8; w++) begin
      fits[w] = 1'b1;
      for (int i = 0; i < 7; i++) begin
        fits[w] = fits[w] & (((delta[i] >> (w - 1)) == (8'hff >> (w - 1))) | ((delta[i] >> (w - 1)) == 8'd0));
      end
    end
    fits[8] = 1'b1;
  end

  always_comb begin
    width = 4'd8;
    for (int w = 7; w >= 0; w--) begin
      if (fits[w]) begin
        width = 4'(w);
      end
    end
  end

  // Stage 1 registers
  logic       s1_valid;
  logic       s1_first;
  logic       s1_last;
  logic [SLOT_BITS-1:0] s1_slot;
  logic [TAG_BITS-1:0]  s1_tag;
  logic [3:0] s1_width;
  logic [7:0] s1_base;
  logic [7:0] s1_delta [7];
  logic [7:0] s1_sign_mantissa [8];

  logic s2_valid;
  logic s2_take;
  logic s1_take;
  logic s1_clk;

  assign s2_take = !s2_valid | out_ready;
  assign in_ready = !s1_valid | s2_take;
  assign s1_take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (in_ready) begin
      s1_valid <= in_valid;
    end
  end

  ckb_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (s1_take | reset),
    .test_mode (test_mode),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_first <= in_first;
    s1_last <= in_last;
    s1_slot <= in_slot;
    s1_tag <= in_tag;
    s1_width <= width;
    s1_base <= exponent[0];
    s1_delta <= delta;
    s1_sign_mantissa <= sign_mantissa;
  end

  // ==========================================================================
  // Stage 2: compaction
  // ==========================================================================

  // One layout for every width, then a select by the width
  logic [CODED_MAX_BITS-1:0] layout [9];
  logic [CODED_MAX_BITS-1:0] coded;

  always_comb begin
    for (int w = 0; w <= 8; w++) begin
      layout[w] = '0;
      layout[w][3:0] = 4'(w);
      layout[w][11:4] = s1_base;
      for (int i = 0; i < 7; i++) begin
        for (int k = 0; k < w; k++) begin
          layout[w][12+i*w+k] = s1_delta[i][k];
        end
      end
      for (int i = 0; i < 8; i++) begin
        layout[w][12+7*w+8*i +: 8] = s1_sign_mantissa[i];
      end
    end
  end

  always_comb begin
    case (s1_width)
      4'd0:    coded = layout[0];
      4'd1:    coded = layout[1];
      4'd2:    coded = layout[2];
      4'd3:    coded = layout[3];
      4'd4:    coded = layout[4];
      4'd5:    coded = layout[5];
      4'd6:    coded = layout[6];
      4'd7:    coded = layout[7];
      default: coded = layout[8];
    endcase
  end

  // Length, and the span that the packer adds: the last group of a tile
  // also carries the padding to the next word boundary
  logic [CODED_LEN_BITS-1:0] length;
  logic [CODED_LEN_BITS-1:0] span;

  assign length = 8'd76 + 8'd7 * {4'd0, s1_width};
  assign span = s1_last ? length + 8'd63 : length;

  // Stage 2 registers
  logic s2_load;
  logic s2_clk;

  assign s2_load = s1_valid & s2_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else if (s2_take) begin
      s2_valid <= s1_valid;
    end
  end

  ckb_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s2_load | reset),
    .test_mode (test_mode),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    out_first <= s1_first;
    out_last <= s1_last;
    out_slot <= s1_slot;
    out_tag <= s1_tag;
    out_coded <= coded;
    out_span <= span;
  end

  assign out_valid = s2_valid;

endmodule
