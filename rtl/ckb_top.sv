// ============================================================================
// ckb_top.sv   Dalian-CKB checkpoint buffer top level
// ============================================================================

module ckb_top
  import ckb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Spill
  input  logic                  sp_spill_valid,
  output logic                  sp_spill_ready,
  input  logic [BEAT_BITS-1:0]  sp_spill_data,
  input  logic [TAG_BITS-1:0]   sp_spill_tag,
  input  logic                  sp_spill_last,

  // Spill status
  output logic                  sp_done_valid,
  input  logic                  sp_done_ready,
  output logic [TAG_BITS-1:0]   sp_done_tag,
  output logic [1:0]            sp_done_status,

  // Fetch request
  input  logic                  sp_fetch_valid,
  output logic                  sp_fetch_ready,
  input  logic [TAG_BITS-1:0]   sp_fetch_tag,
  input  logic                  sp_fetch_release,

  // Fetch return
  output logic                  sp_ret_valid,
  input  logic                  sp_ret_ready,
  output logic [BEAT_BITS-1:0]  sp_ret_data,
  output logic [TAG_BITS-1:0]   sp_ret_tag,
  output logic                  sp_ret_last,
  output logic                  sp_ret_error,

  // Control
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]           axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]           axi_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]           axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,
  input  logic                  axi_aresetn,
  output logic                  ctrl_phase,

  // Test
  input  logic                  test_mode,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_PORTS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_PORTS-1:0] scan_out
);

  localparam int LANE_INDEX_BITS = $clog2(NUM_LANES);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_ctrl;
  logic lane_reset_n;
  logic core_reset_n;
  logic ctrl_reset_n;

  ckb_clock_reset u_clock_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_aresetn  (axi_aresetn),
    .test_mode    (test_mode),
    .clk_ctrl     (clk_ctrl),
    .ctrl_phase   (ctrl_phase),
    .lane_reset_n (lane_reset_n),
    .core_reset_n (core_reset_n),
    .ctrl_reset_n (ctrl_reset_n)
  );

  // ==========================================================================
  // Lane boundary
  // ==========================================================================

  logic [NUM_LANES-1:0]                 wr_valid;
  logic [NUM_LANES-1:0][1:0]            wr_op;
  logic [NUM_LANES-1:0]                 wr_first;
  logic [NUM_LANES-1:0]                 wr_last;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0]  wr_slot;
  logic [NUM_LANES-1:0][TAG_BITS-1:0]   wr_tag;
  logic [NUM_LANES-1:0][GROUP_BITS-1:0] wr_data;
  logic [NUM_LANES-1:0]                 wr_credit;
  logic [NUM_LANES-1:0]                 done_valid;
  logic [NUM_LANES-1:0]                 done_nospace;
  logic [NUM_LANES-1:0]                 rd_valid;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0]  rd_slot;
  logic [NUM_LANES-1:0]                 rd_credit;
  logic [NUM_LANES-1:0]                 ret_valid;
  logic [NUM_LANES-1:0][GROUP_BITS-1:0] ret_data;
  logic [NUM_LANES-1:0]                 ret_last;
  logic [NUM_LANES-1:0]                 ret_credit;
  logic [NUM_LANES-1:0][LEN_BITS-1:0]   free_words;

  for (genvar l = 0; l < NUM_LANES; l++) begin : gen_lane
    ckb_lane u_lane (
      .clk          (clk),
      .rst_n        (lane_reset_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .scan_in      (scan_in[CHAINS_PER_LEVEL*l +: CHAINS_PER_LEVEL]),
      .scan_out     (scan_out[CHAINS_PER_LEVEL*l +: CHAINS_PER_LEVEL]),
      .wr_valid     (wr_valid[l]),
      .wr_op        (wr_op[l]),
      .wr_first     (wr_first[l]),
      .wr_last      (wr_last[l]),
      .wr_slot      (wr_slot[l]),
      .wr_tag       (wr_tag[l]),
      .wr_data      (wr_data[l]),
      .wr_credit    (wr_credit[l]),
      .done_valid   (done_valid[l]),
      .done_nospace (done_nospace[l]),
      .rd_valid     (rd_valid[l]),
      .rd_slot      (rd_slot[l]),
      .rd_credit    (rd_credit[l]),
      .ret_valid    (ret_valid[l]),
      .ret_data     (ret_data[l]),
      .ret_last     (ret_last[l]),
      .ret_credit   (ret_credit[l]),
      .free_words   (free_words[l])
    );
  end

  // The spine's own chains are stitched in the netlist
  assign scan_out[SCAN_PORTS-1 -: CHAINS_PER_LEVEL] = '0;

  // ==========================================================================
  // Spill ingress
  // ==========================================================================

  logic                       head_valid;
  logic                       head_first;
  logic                       head_last;
  logic [TAG_BITS-1:0]        head_tag;
  logic                       beat_issue;
  logic                       beat_store;
  logic [LANE_INDEX_BITS-1:0] start_lane;
  logic                       stream_idle;
  logic                       first_allow;
  logic                       admit;
  logic                       spill_hold;
  logic                       op_valid;
  logic [1:0]                 op_code;
  logic [SLOT_BITS-1:0]       op_slot;
  logic                       op_issue;

  ckb_spill_ingress u_spill_ingress (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_mode      (test_mode),
    .sp_spill_valid (sp_spill_valid),
    .sp_spill_ready (sp_spill_ready),
    .sp_spill_data  (sp_spill_data),
    .sp_spill_tag   (sp_spill_tag),
    .sp_spill_last  (sp_spill_last),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .head_last      (head_last),
    .head_tag       (head_tag),
    .beat_issue     (beat_issue),
    .beat_store     (beat_store),
    .start_lane     (start_lane),
    .stream_idle    (stream_idle),
    .first_allow    (first_allow),
    .admit          (admit),
    .spill_hold     (spill_hold),
    .op_valid       (op_valid),
    .op_code        (op_code),
    .op_slot        (op_slot),
    .op_issue       (op_issue),
    .wr_valid       (wr_valid),
    .wr_op          (wr_op),
    .wr_first       (wr_first),
    .wr_last        (wr_last),
    .wr_slot        (wr_slot),
    .wr_tag         (wr_tag),
    .wr_data        (wr_data),
    .wr_credit      (wr_credit)
  );

  // ==========================================================================
  // Tile allocator
  // ==========================================================================

  logic                       answer_push;
  logic                       answer_hit;
  logic [TAG_BITS-1:0]        answer_tag;
  logic [LANE_INDEX_BITS-1:0] answer_start_lane;
  logic                       answer_ready;
  logic [SLOT_BITS-1:0]       query_slot;
  logic                       query_fetched;
  logic                       fetch_hit_done;
  logic                       return_idle;
  logic                       clear_tiles;
  logic                       free_valid;
  logic [TAG_BITS-1:0]        free_tag;
  logic                       event_spill_ok;
  logic                       event_slot_busy;
  logic                       event_no_space;
  logic                       event_fetch_miss;
  logic                       event_free_miss;
  logic                       event_clear_refused;
  logic                       idle;
  logic [8:0]                 stack_count;

  ckb_tile_allocator u_tile_allocator (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .test_mode           (test_mode),
    .head_valid          (head_valid),
    .head_first          (head_first),
    .head_last           (head_last),
    .head_tag            (head_tag),
    .beat_issue          (beat_issue),
    .beat_store          (beat_store),
    .start_lane          (start_lane),
    .stream_idle         (stream_idle),
    .first_allow         (first_allow),
    .admit               (admit),
    .spill_hold          (spill_hold),
    .op_valid            (op_valid),
    .op_code             (op_code),
    .op_slot             (op_slot),
    .op_issue            (op_issue),
    .done_valid          (done_valid),
    .done_nospace        (done_nospace),
    .rd_valid            (rd_valid),
    .rd_slot             (rd_slot),
    .rd_credit           (rd_credit),
    .sp_done_valid       (sp_done_valid),
    .sp_done_ready       (sp_done_ready),
    .sp_done_tag         (sp_done_tag),
    .sp_done_status      (sp_done_status),
    .sp_fetch_valid      (sp_fetch_valid),
    .sp_fetch_ready      (sp_fetch_ready),
    .sp_fetch_tag        (sp_fetch_tag),
    .sp_fetch_release    (sp_fetch_release),
    .answer_push         (answer_push),
    .answer_hit          (answer_hit),
    .answer_tag          (answer_tag),
    .answer_start_lane   (answer_start_lane),
    .answer_ready        (answer_ready),
    .query_slot          (query_slot),
    .query_fetched       (query_fetched),
    .return_idle         (return_idle),
    .clear_tiles         (clear_tiles),
    .free_valid          (free_valid),
    .free_tag            (free_tag),
    .event_spill_ok      (event_spill_ok),
    .event_slot_busy     (event_slot_busy),
    .event_no_space      (event_no_space),
    .event_fetch_miss    (event_fetch_miss),
    .event_free_miss     (event_free_miss),
    .event_clear_refused (event_clear_refused),
    .idle                (idle),
    .stack_count         (stack_count)
  );

  // ==========================================================================
  // Return aligner
  // ==========================================================================

  ckb_return_aligner u_return_aligner (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .test_mode         (test_mode),
    .answer_push       (answer_push),
    .answer_hit        (answer_hit),
    .answer_tag        (answer_tag),
    .answer_start_lane (answer_start_lane),
    .answer_ready      (answer_ready),
    .query_slot        (query_slot),
    .query_fetched     (query_fetched),
    .fetch_hit_done    (fetch_hit_done),
    .return_idle       (return_idle),
    .ret_valid         (ret_valid),
    .ret_data          (ret_data),
    .ret_last          (ret_last),
    .ret_credit        (ret_credit),
    .sp_ret_valid      (sp_ret_valid),
    .sp_ret_ready      (sp_ret_ready),
    .sp_ret_data       (sp_ret_data),
    .sp_ret_tag        (sp_ret_tag),
    .sp_ret_last       (sp_ret_last),
    .sp_ret_error      (sp_ret_error)
  );

  // ==========================================================================
  // Control registers
  // ==========================================================================

  ckb_ctrl_regs u_ctrl_regs (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .clk_ctrl            (clk_ctrl),
    .ctrl_reset_n        (ctrl_reset_n),
    .ctrl_phase          (ctrl_phase),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr[11:2]),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata[TAG_BITS-1:0]),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr[11:2]),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .clear_tiles         (clear_tiles),
    .free_valid          (free_valid),
    .free_tag            (free_tag),
    .event_spill_ok      (event_spill_ok),
    .event_fetch_hit     (fetch_hit_done),
    .event_slot_busy     (event_slot_busy),
    .event_no_space      (event_no_space),
    .event_fetch_miss    (event_fetch_miss),
    .event_free_miss     (event_free_miss),
    .event_clear_refused (event_clear_refused),
    .idle                (idle),
    .stack_count         (stack_count),
    .lane_free_words     (free_words)
  );

endmodule
