// ============================================================
// scan_slice_tb.sv : scan flush of the slice netlist
// ============================================================

`timescale 1ns/1ps

// Release 1.x unless the level is named
`ifndef LEVEL_SLICE
`define LEVEL_SLICE gdec_slice
`endif

module scan_slice_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  CHAINS          = 4;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              finished;
  int                failures;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  // ------------------------------------------------------------
  // Slice in shift mode
  // ------------------------------------------------------------

  `LEVEL_SLICE dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .str_valid    (1'b0),
    .str_data     (64'd0),
    .str_credit   (),
    .vtx_valid    (),
    .vtx_ready    (1'b0),
    .vtx_data     (),
    .vtx_last     (),
    .vtx_abort    (),
    .cfg_start    (1'b0),
    .cfg_abort    (1'b0),
    .cfg_layout   (2'd0),
    .cfg_lines    (20'd0),
    .sts_busy     (),
    .sts_done     (),
    .sts_error    (),
    .sts_vertices (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_flush_check #(
    .CHAINS (CHAINS),
    .FIRST  (0)
  ) u_check (
    .clock    (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .finished (finished),
    .failures (failures)
  );

  // ------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------

  initial begin
    wait (finished);
    if (failures > 0) begin
      $display("SCAN FLUSH FAIL  %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan flush failed");
    end
    $display("SCAN FLUSH PASS  %0d chains", CHAINS);
    $finish;
  end

endmodule
