// ============================================================================
// ckb_ctrl_regs.sv   AXI4-Lite registers, counters and sticky errors
// ============================================================================

module ckb_ctrl_regs
  import ckb_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset_n,
  input  logic                 clk_ctrl,
  input  logic                 ctrl_reset_n,
  input  logic                 ctrl_phase,

  // AXI4-Lite slave
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [11:2]          axi_awaddr,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [TAG_BITS-1:0]  axi_wdata,
  input  logic [3:0]           axi_wstrb,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [11:2]          axi_araddr,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,

  // Commands to the allocator, one core cycle each
  output logic                 clear_tiles,
  output logic                 free_valid,
  output logic [TAG_BITS-1:0]  free_tag,

  // Events and state from the core
  input  logic                 event_spill_ok,
  input  logic                 event_fetch_hit,
  input  logic                 event_slot_busy,
  input  logic                 event_no_space,
  input  logic                 event_fetch_miss,
  input  logic                 event_free_miss,
  input  logic                 event_clear_refused,
  input  logic                 idle,
  input  logic [8:0]           stack_count,
  input  logic [NUM_LANES-1:0][LEN_BITS-1:0] lane_free_words
);

  localparam logic [31:0] ID_VALUE = 32'h434B_4231;
  localparam logic [31:0] CONFIG_VALUE = {12'(NUM_SLOTS), 12'(LANE_WORDS), 4'd0, 4'(NUM_LANES)};

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_COMMAND = 10'h003;
  localparam logic [9:0] ADDR_FREE = 10'h004;
  localparam logic [9:0] ADDR_ERRORS = 10'h005;
  localparam logic [9:0] ADDR_SPILLS = 10'h006;
  localparam logic [9:0] ADDR_FETCHES = 10'h007;
  localparam logic [9:0] ADDR_EVENTS = 10'h008;
  localparam logic [9:0] ADDR_LANE_FREE = 10'h010;

  localparam int ERROR_BITS = 5;

  // ==========================================================================
  // Control domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        aw_valid_q;
  logic [9:0]  aw_word_q;
  logic        w_valid_q;
  logic [TAG_BITS-1:0] w_data_q;
  logic        w_full_q;
  logic        ar_valid_q;
  logic [9:0]  ar_word_q;

  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_reset_n) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
      ar_valid_q <= 1'b0;
    end else begin
      aw_valid_q <= axi_awvalid;
      w_valid_q <= axi_wvalid;
      ar_valid_q <= axi_arvalid;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    aw_word_q <= axi_awaddr[11:2];
    w_data_q <= axi_wdata;
    w_full_q <= &axi_wstrb;
    ar_word_q <= axi_araddr[11:2];
  end

  // --------------------------------------------------------------------------
  // Transfer sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WRITE_ACCEPT,
    BUS_WRITE_RESPONSE,
    BUS_READ_ACCEPT,
    BUS_READ_RESPONSE
  } bus_state_t;

  bus_state_t  bus_state;
  logic        write_ready;
  logic        read_ready;
  logic        write_response;
  logic        read_response;
  logic [31:0] read_data;
  logic [31:0] read_value;

  // A write needs both address and data, and goes before a read
  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_reset_n) begin
      bus_state <= BUS_IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_response <= 1'b0;
      read_response <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (aw_valid_q && w_valid_q) begin
            bus_state <= BUS_WRITE_ACCEPT;
            write_ready <= 1'b1;
          end else if (ar_valid_q) begin
            bus_state <= BUS_READ_ACCEPT;
            read_ready <= 1'b1;
          end
        end
        BUS_WRITE_ACCEPT: begin
          bus_state <= BUS_WRITE_RESPONSE;
          write_ready <= 1'b0;
          write_response <= 1'b1;
        end
        BUS_WRITE_RESPONSE: begin
          if (axi_bready) begin
            bus_state <= BUS_IDLE;
            write_response <= 1'b0;
          end
        end
        BUS_READ_ACCEPT: begin
          bus_state <= BUS_READ_RESPONSE;
          read_ready <= 1'b0;
          read_response <= 1'b1;
        end
        BUS_READ_RESPONSE: begin
          if (axi_rready) begin
            bus_state <= BUS_IDLE;
            read_response <= 1'b0;
          end
        end
        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  logic [31:0] read_snapshot;

  always_ff @(posedge clk_ctrl) begin
    if (bus_state == BUS_READ_ACCEPT) begin
      read_data <= read_snapshot;
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign axi_bvalid = write_response;
  assign axi_bresp = 2'b00;
  assign axi_arready = read_ready;
  assign axi_rvalid = read_response;
  assign axi_rdata = read_data;
  assign axi_rresp = 2'b00;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  logic                  write_take;
  logic                  command_clear_tiles;
  logic                  command_clear_counters;
  logic                  command_free;
  logic [TAG_BITS-1:0]   command_free_tag;
  logic [ERROR_BITS-1:0] command_errors_clear;

  assign write_take = (bus_state == BUS_WRITE_ACCEPT) && w_full_q;

  // Each command lasts one control cycle, two core cycles
  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_reset_n) begin
      command_clear_tiles <= 1'b0;
      command_clear_counters <= 1'b0;
      command_free <= 1'b0;
      command_errors_clear <= '0;
    end else begin
      command_clear_tiles <= write_take && (aw_word_q == ADDR_COMMAND) && w_data_q[0];
      command_clear_counters <= write_take && (aw_word_q == ADDR_COMMAND) && w_data_q[1];
      command_free <= write_take && (aw_word_q == ADDR_FREE);
      command_errors_clear <= (write_take && (aw_word_q == ADDR_ERRORS)) ? w_data_q[ERROR_BITS-1:0] : '0;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (write_take && (aw_word_q == ADDR_FREE)) begin
      command_free_tag <= w_data_q[TAG_BITS-1:0];
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Command capture
  // --------------------------------------------------------------------------

  // A command is taken in the first of its two core cycles, in which the
  // phase is low, so the core acts on it once
  logic                  take_command;
  logic                  clear_counters;
  logic [ERROR_BITS-1:0] errors_clear;

  assign take_command = ~ctrl_phase;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      clear_tiles <= 1'b0;
      clear_counters <= 1'b0;
      free_valid <= 1'b0;
      errors_clear <= '0;
    end else begin
      clear_tiles <= command_clear_tiles & take_command;
      clear_counters <= command_clear_counters & take_command;
      free_valid <= command_free & take_command;
      errors_clear <= command_errors_clear & {ERROR_BITS{take_command}};
    end
  end

  always_ff @(posedge clk) begin
    free_tag <= command_free_tag;
  end

  // --------------------------------------------------------------------------
  // Sticky errors and counters
  // --------------------------------------------------------------------------

  logic [ERROR_BITS-1:0] error_events;
  logic [ERROR_BITS-1:0] errors;
  logic [31:0]           spills;
  logic [31:0]           fetches;
  logic [31:0]           events;
  logic [2:0]            event_count;

  assign error_events = {event_clear_refused, event_free_miss, event_fetch_miss, event_no_space,
                         event_slot_busy};

  always_comb begin
    event_count = 3'd0;
    for (int i = 0; i < ERROR_BITS; i++) begin
      event_count = event_count + 3'(error_events[i]);
    end
  end

  // A new error in the cycle of a clear stays set
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~errors_clear) | error_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n || clear_counters) begin
      spills <= '0;
      fetches <= '0;
      events <= '0;
    end else begin
      spills <= spills + 32'(event_spill_ok);
      fetches <= fetches + 32'(event_fetch_hit);
      events <= events + 32'(event_count);
    end
  end

  // Free words as levels for the register file
  logic [NUM_LANES-1:0][LEN_BITS-1:0] lane_free_q;

  always_ff @(posedge clk) begin
    lane_free_q <= lane_free_words;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The core copy of the read value changes only at core edges between
  // control edges, so the control register never samples it as it changes
  always_ff @(posedge clk) begin
    if (!ctrl_phase) begin
      read_snapshot <= read_value;
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (ar_word_q)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_CONFIG:  read_value = CONFIG_VALUE;
      ADDR_STATUS:  read_value = {15'd0, stack_count, 7'd0, idle};
      ADDR_ERRORS:  read_value = {27'd0, errors};
      ADDR_SPILLS:  read_value = spills;
      ADDR_FETCHES: read_value = fetches;
      ADDR_EVENTS:  read_value = events;
      default: begin
        for (int l = 0; l < NUM_LANES; l++) begin
          if (ar_word_q == ADDR_LANE_FREE + 10'(l)) begin
            read_value = {21'd0, lane_free_q[l]};
          end
        end
      end
    endcase
  end

endmodule
