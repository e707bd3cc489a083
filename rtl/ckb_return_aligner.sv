// ============================================================================
// ckb_return_aligner.sv   Lane return FIFOs, beat assembly and output
// ============================================================================

module ckb_return_aligner
  import ckb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  test_mode,

  // Answers in request order
  input  logic                                  answer_push,
  input  logic                                  answer_hit,
  input  logic [TAG_BITS-1:0]                   answer_tag,
  input  logic [$clog2(NUM_LANES)-1:0]          answer_start_lane,
  output logic                                  answer_ready,
  input  logic [SLOT_BITS-1:0]                  query_slot,
  output logic                                  query_fetched,
  output logic                                  fetch_hit_done,
  output logic                                  return_idle,

  // Lane returns
  input  logic [NUM_LANES-1:0]                  ret_valid,
  input  logic [NUM_LANES-1:0][GROUP_BITS-1:0]  ret_data,
  input  logic [NUM_LANES-1:0]                  ret_last,
  output logic [NUM_LANES-1:0]                  ret_credit,

  // Scratchpad return port
  output logic                                  sp_ret_valid,
  input  logic                                  sp_ret_ready,
  output logic [BEAT_BITS-1:0]                  sp_ret_data,
  output logic [TAG_BITS-1:0]                   sp_ret_tag,
  output logic                                  sp_ret_last,
  output logic                                  sp_ret_error
);

  localparam int ANSWER_DEPTH = 8;
  localparam int ANSWER_INDEX_BITS = $clog2(ANSWER_DEPTH);
  localparam int LANE_INDEX_BITS = $clog2(NUM_LANES);

  // --------------------------------------------------------------------------
  // Answer queue
  // --------------------------------------------------------------------------

  logic [ANSWER_DEPTH-1:0]                      answer_valid;
  logic [ANSWER_DEPTH-1:0]                      answer_hits;
  logic [ANSWER_DEPTH-1:0][TAG_BITS-1:0]        answer_tags;
  logic [ANSWER_DEPTH-1:0][LANE_INDEX_BITS-1:0] answer_start_lanes;
  logic [ANSWER_INDEX_BITS-1:0]                 answer_write_index;
  logic [ANSWER_INDEX_BITS-1:0]                 answer_read_index;
  logic                                         answer_pop;
  logic                                         head_answer_valid;
  logic                                         head_answer_hit;
  logic [TAG_BITS-1:0]                          head_answer_tag;
  // verilator lint_off UNUSEDSIGNAL
  logic [LANE_INDEX_BITS-1:0]                   head_start_lane;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_valid <= '0;
      answer_write_index <= '0;
      answer_read_index <= '0;
    end else begin
      if (answer_push) begin
        answer_valid[answer_write_index] <= 1'b1;
        answer_write_index <= answer_write_index + 1'b1;
      end
      if (answer_pop) begin
        answer_valid[answer_read_index] <= 1'b0;
        answer_read_index <= answer_read_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_push) begin
      answer_hits[answer_write_index] <= answer_hit;
      answer_tags[answer_write_index] <= answer_tag;
      answer_start_lanes[answer_write_index] <= answer_start_lane;
    end
  end

  assign answer_ready = ~answer_valid[answer_write_index];
  assign return_idle = ~(|answer_valid) & ~sp_ret_valid;
  assign head_answer_valid = answer_valid[answer_read_index];
  assign head_answer_hit = answer_hits[answer_read_index];
  assign head_answer_tag = answer_tags[answer_read_index];
  assign head_start_lane = answer_start_lanes[answer_read_index];

  // A tile is in use while an answer that hit it is queued or its last
  // beat waits in the output register
  logic output_hit_last;

  always_comb begin
    query_fetched = output_hit_last && (sp_ret_tag[SLOT_BITS-1:0] == query_slot);
    for (int a = 0; a < ANSWER_DEPTH; a++) begin
      if (answer_valid[a] && answer_hits[a] && (answer_tags[a][SLOT_BITS-1:0] == query_slot)) begin
        query_fetched = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  logic                 output_load;
  logic                 beat_ready;
  logic                 beat_take;
  logic                 groups_pop;
  logic                 groups_ready;
  logic                 groups_last;
  logic [BEAT_BITS-1:0] groups_data;

  if (NUM_LANES == GROUPS_PER_BEAT) begin : gen_direct

    localparam int FIFO_DEPTH = LANE_RET_CREDITS;
    localparam int FIFO_INDEX_BITS = $clog2(FIFO_DEPTH);

    logic [NUM_LANES-1:0] lane_ready;
    logic [NUM_LANES-1:0] lane_last;

    // Lane l returns group l of every beat
    for (genvar l = 0; l < NUM_LANES; l++) begin : gen_lane
      logic [FIFO_DEPTH-1:0][GROUP_BITS-1:0] fifo_data;
      logic [FIFO_DEPTH-1:0]                 fifo_last;
      logic [FIFO_INDEX_BITS:0]              write_pointer;
      logic [FIFO_INDEX_BITS:0]              read_pointer;
      logic [FIFO_INDEX_BITS-1:0]            write_index;
      logic [FIFO_INDEX_BITS-1:0]            read_index;
      logic [GROUP_BITS-1:0]                 head_data;

      assign write_index = write_pointer[FIFO_INDEX_BITS-1:0];
      assign read_index = read_pointer[FIFO_INDEX_BITS-1:0];

      // Pointers with a wrap bit keep the ready input off any adder
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          write_pointer <= '0;
          read_pointer <= '0;
          ret_credit[l] <= 1'b0;
        end else begin
          if (ret_valid[l]) begin
            write_pointer <= write_pointer + 1'b1;
          end
          if (groups_pop) begin
            read_pointer <= read_pointer + 1'b1;
          end
          ret_credit[l] <= groups_pop;
        end
      end

      for (genvar e = 0; e < FIFO_DEPTH; e++) begin : gen_entry
        logic entry_enable;
        logic entry_clk;

        assign entry_enable = (ret_valid[l] && (write_index == FIFO_INDEX_BITS'(e))) || !reset_n;

        ckb_clock_gate u_gate (
          .clk       (clk),
          .enable    (entry_enable),
          .test_mode (test_mode),
          .gated_clk (entry_clk)
        );

        logic [GROUP_BITS-1:0] entry_data;
        logic                  entry_last;

        always_ff @(posedge entry_clk) begin
          entry_data <= ret_data[l];
          entry_last <= ret_last[l];
        end

        assign fifo_data[e] = entry_data;
        assign fifo_last[e] = entry_last;
      end

      // The select includes the hit, so a miss reads zero
      always_comb begin
        head_data = '0;
        for (int e = 0; e < FIFO_DEPTH; e++) begin
          if ((read_index == FIFO_INDEX_BITS'(e)) && head_answer_hit) begin
            head_data = head_data | fifo_data[e];
          end
        end
      end

      assign lane_ready[l] = write_pointer != read_pointer;
      assign lane_last[l] = fifo_last[read_index];
      assign groups_data[l*GROUP_BITS +: GROUP_BITS] = head_data;
    end

    assign groups_ready = &lane_ready;
    assign groups_last = lane_last[NUM_LANES-1];

  end else begin : gen_rotated

    ckb_return_rotator u_rotator (
      .clk          (clk),
      .reset_n      (reset_n),
      .test_mode    (test_mode),
      .start_lane   (head_start_lane),
      .select_hit   (head_answer_hit),
      .groups_pop   (groups_pop),
      .groups_ready (groups_ready),
      .groups_last  (groups_last),
      .groups_data  (groups_data),
      .ret_valid    (ret_valid),
      .ret_data     (ret_data),
      .ret_last     (ret_last),
      .ret_credit   (ret_credit)
    );

  end

  // A miss is answered by one error beat, a hit by its groups
  assign beat_ready = head_answer_valid & (~head_answer_hit | groups_ready);

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // The output register must change in the cycle after a transfer, so the
  // ready input reaches its clock gate enable and the few flip-flops that
  // advance the FIFOs, never the 1024 data enables
  assign output_load = ~sp_ret_valid | sp_ret_ready;
  assign beat_take = output_load & beat_ready;
  assign groups_pop = beat_take & head_answer_hit;
  assign answer_pop = beat_take & (~head_answer_hit | groups_last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sp_ret_valid <= 1'b0;
      output_hit_last <= 1'b0;
      fetch_hit_done <= 1'b0;
    end else begin
      if (output_load) begin
        sp_ret_valid <= beat_ready;
        output_hit_last <= beat_ready & head_answer_hit & groups_last;
      end
      fetch_hit_done <= output_hit_last & sp_ret_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      sp_ret_tag <= head_answer_tag;
      sp_ret_last <= ~head_answer_hit | groups_last;
      sp_ret_error <= ~head_answer_hit;
    end
  end

  for (genvar g = 0; g < GROUPS_PER_BEAT; g++) begin : gen_output
    logic output_clk;

    ckb_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_take || !reset_n),
      .test_mode (test_mode),
      .gated_clk (output_clk)
    );

    logic [GROUP_BITS-1:0] output_data;

    always_ff @(posedge output_clk) begin
      output_data <= groups_data[g*GROUP_BITS +: GROUP_BITS];
    end

    assign sp_ret_data[g*GROUP_BITS +: GROUP_BITS] = output_data;
  end

endmodule
