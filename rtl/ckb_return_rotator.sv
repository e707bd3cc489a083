// ============================================================================
// ckb_return_rotator.sv   Beat assembly for six or seven lanes
// ============================================================================

module ckb_return_rotator
  import ckb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  test_mode,

  // Head answer and its beats
  input  logic [$clog2(NUM_LANES)-1:0]          start_lane,
  input  logic                                  select_hit,
  input  logic                                  groups_pop,
  output logic                                  groups_ready,
  output logic                                  groups_last,
  output logic [BEAT_BITS-1:0]                  groups_data,

  // Lane returns
  input  logic [NUM_LANES-1:0]                  ret_valid,
  input  logic [NUM_LANES-1:0][GROUP_BITS-1:0]  ret_data,
  input  logic [NUM_LANES-1:0]                  ret_last,
  output logic [NUM_LANES-1:0]                  ret_credit
);

  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int EXTRA_GROUPS = GROUPS_PER_BEAT - NUM_LANES;
  localparam int FIFO_DEPTH = LANE_RET_CREDITS;
  localparam int FIFO_INDEX_BITS = $clog2(FIFO_DEPTH);

  // --------------------------------------------------------------------------
  // Beat phase
  // --------------------------------------------------------------------------

  logic                 continuing;
  logic [LANE_BITS-1:0] phase_saved;
  logic [LANE_BITS-1:0] phase;

  // Beat b of a tile starts at lane (start + 8b) mod N
  assign phase = continuing ? phase_saved : start_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      continuing <= 1'b0;
      phase_saved <= '0;
    end else if (groups_pop) begin
      continuing <= ~groups_last;
      phase_saved <= (phase >= LANE_BITS'(NUM_LANES - EXTRA_GROUPS)) ?
                     phase - LANE_BITS'(NUM_LANES - EXTRA_GROUPS) :
                     phase + LANE_BITS'(EXTRA_GROUPS);
    end
  end

  // --------------------------------------------------------------------------
  // Lane FIFOs
  // --------------------------------------------------------------------------

  logic [NUM_LANES-1:0]                 lane_ready;
  logic [NUM_LANES-1:0][GROUP_BITS-1:0] lane_first_data;
  logic [NUM_LANES-1:0][GROUP_BITS-1:0] lane_second_data;
  logic [NUM_LANES-1:0]                 lane_second_last;

  for (genvar l = 0; l < NUM_LANES; l++) begin : gen_lane
    logic [FIFO_DEPTH-1:0][GROUP_BITS-1:0] fifo_data;
    logic [FIFO_DEPTH-1:0]                 fifo_last;
    logic [FIFO_INDEX_BITS:0]              write_pointer;
    logic [FIFO_INDEX_BITS:0]              read_pointer;
    logic [FIFO_INDEX_BITS-1:0]            write_index;
    logic [FIFO_INDEX_BITS-1:0]            read_index;
    logic [FIFO_INDEX_BITS-1:0]            read_index_second;
    logic [FIFO_INDEX_BITS:0]              fill;
    logic [LANE_BITS-1:0]                  offset;
    logic [1:0]                            need;
    logic [1:0]                            pop_count;
    logic [2:0]                            credits_owed;
    logic                                  credit_send;

    // A lane gives two groups to a beat when it is among the first
    // 8 - N lanes counted from the phase
    assign offset = (LANE_BITS'(l) >= phase) ? LANE_BITS'(l) - phase :
                    LANE_BITS'(l) + LANE_BITS'(NUM_LANES) - phase;
    assign need = 2'd1 + 2'(offset < LANE_BITS'(EXTRA_GROUPS));
    assign pop_count = groups_pop ? need : 2'd0;
    assign write_index = write_pointer[FIFO_INDEX_BITS-1:0];
    assign read_index = read_pointer[FIFO_INDEX_BITS-1:0];
    assign read_index_second = read_index + 1'b1;
    assign fill = write_pointer - read_pointer;
    assign lane_ready[l] = fill >= (FIFO_INDEX_BITS+1)'(need);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (ret_valid[l]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        read_pointer <= read_pointer + (FIFO_INDEX_BITS+1)'(pop_count);
      end
    end

    // Two entries can leave in one cycle, and credits go back one a cycle.
    // A pop sends its first credit in the next cycle and only the second of
    // a pair waits, because one more cycle in the credit loop stalls a lane
    // that runs ahead of the lanes giving two groups to a beat.
    assign credit_send = (pop_count != 2'd0) || (credits_owed != 3'd0);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credits_owed <= 3'd0;
        ret_credit[l] <= 1'b0;
      end else begin
        credits_owed <= credits_owed + 3'(pop_count) - 3'(credit_send);
        ret_credit[l] <= credit_send;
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

    // The selects include the hit, so a miss reads zero
    always_comb begin
      lane_first_data[l] = '0;
      lane_second_data[l] = '0;
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        if ((read_index == FIFO_INDEX_BITS'(e)) && select_hit) begin
          lane_first_data[l] = lane_first_data[l] | fifo_data[e];
        end
        if ((read_index_second == FIFO_INDEX_BITS'(e)) && select_hit) begin
          lane_second_data[l] = lane_second_data[l] | fifo_data[e];
        end
      end
    end

    assign lane_second_last[l] = fifo_last[read_index_second];
  end

  assign groups_ready = &lane_ready;

  // --------------------------------------------------------------------------
  // Group positions
  // --------------------------------------------------------------------------

  // Position k takes lane (phase + k) mod N, from its second entry when k
  // is N or more
  for (genvar k = 0; k < GROUPS_PER_BEAT; k++) begin : gen_position
    logic [LANE_BITS:0]    position_sum;
    logic [LANE_BITS-1:0]  position_lane;
    logic [GROUP_BITS-1:0] position_data;

    assign position_sum = {1'b0, phase} + (LANE_BITS+1)'(k % NUM_LANES);
    assign position_lane = (position_sum >= (LANE_BITS+1)'(NUM_LANES)) ?
                           LANE_BITS'(position_sum - (LANE_BITS+1)'(NUM_LANES)) :
                           LANE_BITS'(position_sum);

    always_comb begin
      position_data = '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        if (position_lane == LANE_BITS'(l)) begin
          position_data = (k < NUM_LANES) ? lane_first_data[l] : lane_second_data[l];
        end
      end
    end

    assign groups_data[k*GROUP_BITS +: GROUP_BITS] = position_data;
  end

  // Group 7 of a beat is the last group of its tile only in the last beat,
  // and it is the second entry of lane (phase + 7 - N)
  logic [LANE_BITS:0]   last_sum;
  logic [LANE_BITS-1:0] last_lane;

  assign last_sum = {1'b0, phase} + (LANE_BITS+1)'((GROUPS_PER_BEAT - 1) % NUM_LANES);
  assign last_lane = (last_sum >= (LANE_BITS+1)'(NUM_LANES)) ?
                     LANE_BITS'(last_sum - (LANE_BITS+1)'(NUM_LANES)) :
                     LANE_BITS'(last_sum);

  always_comb begin
    groups_last = 1'b0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (last_lane == LANE_BITS'(l)) begin
        groups_last = lane_second_last[l];
      end
    end
  end

endmodule
