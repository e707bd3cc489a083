// ============================================================================
// scan_shift_tb.sv   Shift harness for the scan chains of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 5.0;

  logic                   clk = 1'b0;
  logic [`SCAN_WIDTH-1:0] scan_in = '0;
  logic [`SCAN_WIDTH-1:0] scan_out;
  logic [`SCAN_WIDTH-1:0] pattern [`SCAN_CYCLES];

  string pattern_file;
  string result_file;
  int    result;

  // The level, its scan width and the cycle count come as defines. Inputs
  // other than these are left open, since shift mode selects SI everywhere.
  `SCAN_DUT u_dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file)) begin
      $fatal(1, "scan_shift_tb: +pattern= and +result= are required");
    end
    $readmemb(pattern_file, pattern);
    result = $fopen(result_file, "w");
    if (result == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", result_file);
    end

    // One pattern line a cycle in, scan_out after each rising edge out
    for (int cycle = 0; cycle < `SCAN_CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      $fdisplay(result, "%b", scan_out);
    end

    $fclose(result);
    $finish;
  end

endmodule
