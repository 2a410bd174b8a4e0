// ============================================================
// gdec_reset.sv : core reset synchronizer and distribution
// ============================================================
module gdec_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  output logic       axi_rst_n,
  output logic       vertex_rst_n,
  output logic       status_rst_n,
  output logic [3:0] station_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       core_ready,

  // Port gating
  input  logic       arvalid,
  input  logic       rready,
  input  logic       vertex_valid,
  output logic       axi_arvalid,
  output logic       axi_rready,
  output logic       vtx_valid
);

  localparam int READY_STAGES = 4;

  logic                    synchronized;
  logic                    source;
  logic                    root_rst_n;
  logic [READY_STAGES-1:0] ready_chain;

  // Synchronizer, bypassed in scan mode
  gdec_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (synchronized)
  );

  assign source = scan_mode ? rst_n : synchronized;

  // Distribution, one register for each group of spine units and each slice
  always_ff @(posedge clk) begin
    root_rst_n    <= source;
    axi_rst_n     <= root_rst_n;
    vertex_rst_n  <= root_rst_n;
    status_rst_n  <= root_rst_n;
    station_rst_n <= {4{root_rst_n}};
    slice_rst_n   <= {4{root_rst_n}};
  end

  // CORE_STATUS rises four cycles after the slices leave reset. A START that
  // the register file accepted just before it saw the reset then reaches
  // the core while this is still low, and is dropped.
  always_ff @(posedge clk) begin
    if (!status_rst_n)
      ready_chain <= '0;
    else
      ready_chain <= {ready_chain[READY_STAGES-2:0], 1'b1};
  end

  assign core_ready = ready_chain[READY_STAGES-1];

  // AXI wants ARVALID and RREADY low while ARESETn is low, so these three
  // outputs fall with the raw reset instead of waiting for the pipeline.
  assign axi_arvalid = arvalid & rst_n;
  assign axi_rready  = rready & rst_n;
  assign vtx_valid   = vertex_valid & rst_n;

endmodule
