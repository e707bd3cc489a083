// ============================================================================
// ckb_lane.sv   Lane partition: coding, storage and fetch of one lane
// ============================================================================

module ckb_lane
  import ckb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic [CHAINS_PER_LEVEL-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS_PER_LEVEL-1:0] scan_out,

  // Write stream
  input  logic                        wr_valid,
  input  logic [1:0]                  wr_op,
  input  logic                        wr_first,
  input  logic                        wr_last,
  input  logic [SLOT_BITS-1:0]        wr_slot,
  input  logic [TAG_BITS-1:0]         wr_tag,
  input  logic [GROUP_BITS-1:0]       wr_data,
  output logic                        wr_credit,

  // Completion
  output logic                        done_valid,
  output logic                        done_nospace,

  // Fetch
  input  logic                        rd_valid,
  input  logic [SLOT_BITS-1:0]        rd_slot,
  output logic                        rd_credit,

  // Return
  output logic                        ret_valid,
  output logic [GROUP_BITS-1:0]       ret_data,
  output logic                        ret_last,
  input  logic                        ret_credit,

  output logic [LEN_BITS-1:0]         free_words
);

  // Scan chains are stitched in the netlist
  assign scan_out = '0;

  // ==========================================================================
  // Reset and input registers
  // ==========================================================================

  logic reset_n;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = !reset_n;

  logic                  stream_valid;
  logic [1:0]            stream_op;
  logic                  stream_first;
  logic                  stream_last;
  logic [SLOT_BITS-1:0]  stream_slot;
  logic [TAG_BITS-1:0]   stream_tag;
  logic [GROUP_BITS-1:0] stream_data;
  logic                  fetch_valid;
  logic [SLOT_BITS-1:0]  fetch_slot;
  logic                  credit_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
      fetch_valid <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      stream_valid <= wr_valid;
      fetch_valid <= rd_valid;
      credit_in <= ret_credit;
    end
  end

  always_ff @(posedge clk) begin
    stream_op <= wr_op;
    stream_first <= wr_first;
    stream_last <= wr_last;
    stream_slot <= wr_slot;
    stream_tag <= wr_tag;
    stream_data <= wr_data;
    fetch_slot <= rd_slot;
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic                      group_valid;
  logic                      group_ready;
  logic                      group_first;
  logic                      group_last;
  logic [SLOT_BITS-1:0]      group_slot;
  logic [TAG_BITS-1:0]       group_tag;
  logic [GROUP_BITS-1:0]     group_data;

  logic                      coded_valid;
  logic                      coded_ready;
  logic                      coded_first;
  logic                      coded_last;
  logic [SLOT_BITS-1:0]      coded_slot;
  logic [TAG_BITS-1:0]       coded_tag;
  logic [CODED_MAX_BITS-1:0] coded_bits;
  logic [CODED_LEN_BITS-1:0] coded_span;

  logic                      push_low;
  logic                      push_high;
  logic [WORD_BITS-1:0]      push_low_data;
  logic [WORD_BITS-1:0]      push_high_data;
  logic                      buffer_room;

  logic                      end_valid;
  logic [SLOT_BITS-1:0]      end_slot;
  logic [TAG_BITS-1:0]       end_tag;
  logic [WORD_ADDR_BITS-1:0] end_start;
  logic [LEN_BITS-1:0]       end_length;
  logic [LEN_BITS-1:0]       end_word;
  logic                      end_nospace;
  logic                      end_room;
  logic [LEN_BITS-1:0]       written_words;

  logic                      head_load;
  logic [LEN_BITS-1:0]       head_value;

  logic                      commit_request;
  logic [SLOT_BITS-1:0]      commit_slot;
  logic [31:0]               commit_entry;
  logic                      commit_grant;
  logic                      pop_request;
  logic [SLOT_BITS-1:0]      pop_slot;
  logic                      pop_return;

  // The lane stores the tag of each tile but never reads it back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]               read_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  ckb_lane_ctrl u_ctrl (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .stream_valid   (stream_valid),
    .stream_op      (stream_op),
    .stream_first   (stream_first),
    .stream_last    (stream_last),
    .stream_slot    (stream_slot),
    .stream_tag     (stream_tag),
    .stream_data    (stream_data),
    .wr_credit      (wr_credit),
    .group_valid    (group_valid),
    .group_ready    (group_ready),
    .group_first    (group_first),
    .group_last     (group_last),
    .group_slot     (group_slot),
    .group_tag      (group_tag),
    .group_data     (group_data),
    .end_valid      (end_valid),
    .end_slot       (end_slot),
    .end_tag        (end_tag),
    .end_start      (end_start),
    .end_length     (end_length),
    .end_word       (end_word),
    .end_nospace    (end_nospace),
    .end_room       (end_room),
    .written_words  (written_words),
    .head_load      (head_load),
    .head_value     (head_value),
    .commit_request (commit_request),
    .commit_slot    (commit_slot),
    .commit_entry   (commit_entry),
    .commit_grant   (commit_grant),
    .pop_request    (pop_request),
    .pop_slot       (pop_slot),
    .pop_return     (pop_return),
    .pop_length     (read_entry[LEN_BITS-1:0]),
    .done_valid     (done_valid),
    .done_nospace   (done_nospace),
    .free_words     (free_words)
  );

  ckb_encoder u_encoder (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .in_valid   (group_valid),
    .in_ready   (group_ready),
    .in_first   (group_first),
    .in_last    (group_last),
    .in_slot    (group_slot),
    .in_tag     (group_tag),
    .in_data    (group_data),
    .out_valid  (coded_valid),
    .out_ready  (coded_ready),
    .out_first  (coded_first),
    .out_last   (coded_last),
    .out_slot   (coded_slot),
    .out_tag    (coded_tag),
    .out_coded  (coded_bits),
    .out_span   (coded_span)
  );

  ckb_packer u_packer (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .in_valid       (coded_valid),
    .in_ready       (coded_ready),
    .in_first       (coded_first),
    .in_last        (coded_last),
    .in_slot        (coded_slot),
    .in_tag         (coded_tag),
    .in_coded       (coded_bits),
    .in_span        (coded_span),
    .buffer_room    (buffer_room),
    .end_room       (end_room),
    .head_load      (head_load),
    .head_value     (head_value),
    .push_low       (push_low),
    .push_high      (push_high),
    .push_low_data  (push_low_data),
    .push_high_data (push_high_data),
    .end_valid      (end_valid),
    .end_slot       (end_slot),
    .end_tag        (end_tag),
    .end_start      (end_start),
    .end_length     (end_length),
    .end_word       (end_word),
    .end_nospace    (end_nospace)
  );

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic                      read_request;
  logic [1:0]                read_bank;
  logic [7:0]                read_row;
  logic [7:0]                read_row_next;
  logic                      read_pair;
  logic                      write_pending;
  logic [1:0]                write_bank;
  logic [WORD_BITS-1:0]      read_low_data;
  logic [WORD_BITS-1:0]      read_high_data;

  ckb_bank_ctrl u_banks (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .push_low       (push_low),
    .push_high      (push_high),
    .push_low_data  (push_low_data),
    .push_high_data (push_high_data),
    .buffer_room    (buffer_room),
    .write_pending  (write_pending),
    .write_bank     (write_bank),
    .head_load      (head_load),
    .head_value     (head_value),
    .written_words  (written_words),
    .read_request   (read_request),
    .read_bank      (read_bank),
    .read_row       (read_row),
    .read_row_next  (read_row_next),
    .read_pair      (read_pair),
    .read_low_data  (read_low_data),
    .read_high_data (read_high_data)
  );

  logic fetch_ready;
  logic fetch_return;

  ckb_alloc_table u_table (
    .clk            (clk),
    .reset          (reset),
    .fetch_valid    (fetch_valid),
    .fetch_slot     (fetch_slot),
    .rd_credit      (rd_credit),
    .fetch_ready    (fetch_ready),
    .fetch_return   (fetch_return),
    .commit_request (commit_request),
    .commit_slot    (commit_slot),
    .commit_entry   (commit_entry),
    .commit_grant   (commit_grant),
    .pop_request    (pop_request),
    .pop_slot       (pop_slot),
    .pop_return     (pop_return),
    .read_entry     (read_entry)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic                      extract_valid;
  logic                      extract_last;
  logic [CODED_MAX_BITS-1:0] extract_bits;

  ckb_unpacker u_unpacker (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .fetch_return   (fetch_return),
    .read_entry     (read_entry[WORD_ADDR_BITS+LEN_BITS-1:0]),
    .fetch_ready    (fetch_ready),
    .read_request   (read_request),
    .read_bank      (read_bank),
    .read_row       (read_row),
    .read_row_next  (read_row_next),
    .read_pair      (read_pair),
    .read_low_data  (read_low_data),
    .read_high_data (read_high_data),
    .write_pending  (write_pending),
    .write_bank     (write_bank),
    .ret_credit     (credit_in),
    .group_valid    (extract_valid),
    .group_last     (extract_last),
    .group_bits     (extract_bits)
  );

  ckb_decoder u_decoder (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .group_valid (extract_valid),
    .group_last  (extract_last),
    .group_bits  (extract_bits),
    .ret_valid   (ret_valid),
    .ret_last    (ret_last),
    .ret_data    (ret_data)
  );

endmodule
