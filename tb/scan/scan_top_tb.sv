// ============================================================
// scan_top_tb.sv : scan flush of the top netlist with its slices
// ============================================================

`timescale 1ns/1ps

// Release 1.x unless the level is named
`ifndef LEVEL_TOP
`define LEVEL_TOP gdec
`endif

module scan_top_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real HCLK_OFFSET_NS  = 3.0;
  localparam int  CORE_CHAINS     = 19;
  localparam int  FABRIC_CHAINS   = 1;

  logic        clk  = 1'b0;
  logic        hclk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        core_finished;
  logic        fabric_finished;
  int          core_failures;
  int          fabric_failures;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  // The two shift clocks run at the same rate with unrelated edges
  initial begin
    #(HCLK_OFFSET_NS);
    forever #(SHIFT_PERIOD_NS / 2) hclk = ~hclk;
  end

  // ------------------------------------------------------------
  // Block in shift mode, resets held inactive
  // ------------------------------------------------------------

  `LEVEL_TOP dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .axi_arvalid   (),
    .axi_arready   (1'b0),
    .axi_araddr    (),
    .axi_arid      (),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (1'b0),
    .axi_rready    (),
    .axi_rdata     (256'd0),
    .axi_rid       (2'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .vtx_valid     (),
    .vtx_ready     (1'b0),
    .vtx_data      (),
    .vtx_keep      (),
    .vtx_slice     (),
    .vtx_last      (),
    .vtx_abort     (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------
  // Chains 0 to 18 on clk, chain 19 on hclk
  // ------------------------------------------------------------

  scan_flush_check #(
    .CHAINS (CORE_CHAINS),
    .FIRST  (0)
  ) u_core_check (
    .clock    (clk),
    .scan_in  (scan_in[18:0]),
    .scan_out (scan_out[18:0]),
    .finished (core_finished),
    .failures (core_failures)
  );

  scan_flush_check #(
    .CHAINS (FABRIC_CHAINS),
    .FIRST  (19)
  ) u_fabric_check (
    .clock    (hclk),
    .scan_in  (scan_in[19]),
    .scan_out (scan_out[19]),
    .finished (fabric_finished),
    .failures (fabric_failures)
  );

  // ------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------

  initial begin
    wait (core_finished && fabric_finished);
    if (core_failures + fabric_failures > 0) begin
      $display("SCAN FLUSH FAIL  %0d of %0d chains", core_failures + fabric_failures, CORE_CHAINS + FABRIC_CHAINS);
      $fatal(1, "scan flush failed");
    end
    $display("SCAN FLUSH PASS  %0d chains", CORE_CHAINS + FABRIC_CHAINS);
    $finish;
  end

endmodule
