// ============================================================================
// ckb_decoder.sv   Coded group decoder and lane return register
// ============================================================================

module ckb_decoder
  import ckb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_mode,

  input  logic                      group_valid,
  input  logic                      group_last,
  input  logic [CODED_MAX_BITS-1:0] group_bits,

  output logic                      ret_valid,
  output logic                      ret_last,
  output logic [GROUP_BITS-1:0]     ret_data
);

  // ==========================================================================
  // Fields for every width
  // ==========================================================================

  // Each delta is sign-extended from its top bit
  logic [7:0] delta_by_width [9][7];
  logic [7:0] sign_mantissa_by_width [9][8];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      delta_by_width[0][i] = 8'd0;
    end
    for (int w = 1; w <= 8; w++) begin
      for (int i = 0; i < 7; i++) begin
        for (int k = 0; k < 8; k++) begin
          delta_by_width[w][i][k] = group_bits[12+i*w+((k < w) ? k : w - 1)];
        end
      end
    end
    for (int w = 0; w <= 8; w++) begin
      for (int i = 0; i < 8; i++) begin
        sign_mantissa_by_width[w][i] = group_bits[12+7*w+8*i +: 8];
      end
    end
  end

  logic [3:0] width;
  logic [7:0] base;
  logic [7:0] delta [7];
  logic [7:0] sign_mantissa [8];

  assign width = group_bits[3:0];
  assign base = group_bits[11:4];

  always_comb begin
    case (width)
      4'd0: begin
        delta = delta_by_width[0];
        sign_mantissa = sign_mantissa_by_width[0];
      end
      4'd1: begin
        delta = delta_by_width[1];
        sign_mantissa = sign_mantissa_by_width[1];
      end
      4'd2: begin
        delta = delta_by_width[2];
        sign_mantissa = sign_mantissa_by_width[2];
      end
      4'd3: begin
        delta = delta_by_width[3];
        sign_mantissa = sign_mantissa_by_width[3];
      end
      4'd4: begin
        delta = delta_by_width[4];
        sign_mantissa = sign_mantissa_by_width[4];
      end
      4'd5: begin
        delta = delta_by_width[5];
        sign_mantissa = sign_mantissa_by_width[5];
      end
      4'd6: begin
        delta = delta_by_width[6];
        sign_mantissa = sign_mantissa_by_width[6];
      end
      4'd7: begin
        delta = delta_by_width[7];
        sign_mantissa = sign_mantissa_by_width[7];
      end
      default: begin
        delta = delta_by_width[8];
        sign_mantissa = sign_mantissa_by_width[8];
      end
    endcase
  end

  // ==========================================================================
  // Values
  // ==========================================================================

  logic [GROUP_BITS-1:0] values;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      values[16*i+15] = sign_mantissa[i][7];
      values[16*i +: 7] = sign_mantissa[i][6:0];
    end
    values[14:7] = base;
    for (int i = 1; i < 8; i++) begin
      values[16*i+7 +: 8] = base + delta[i-1];
    end
  end

  // ==========================================================================
  // Return register
  // ==========================================================================

  logic data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
      ret_last <= 1'b0;
    end else begin
      ret_valid <= group_valid;
      ret_last <= group_valid & group_last;
    end
  end

  ckb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (group_valid | reset),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ret_data <= values;
  end

endmodule
