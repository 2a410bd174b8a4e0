// ============================================================
// gdec_lane_select.sv : window compares and symbol select
// ============================================================

module gdec_lane_select (
  input  logic [15:0]       range,
  input  logic [15:0]       window_top,
  input  logic [14:0][15:0] bound,
  output logic [14:0]       above,
  output logic [3:0]        symbol,
  output logic [15:0]       high,
  output logic [15:0]       low
);

  logic [15:0] pick;

  // Compares
  for (genvar i = 0; i < 15; i++) begin : g_compare
    assign above[i] = window_top < bound[i];
  end

  // One-hot symbol
  // The bounds fall strictly with i because adapted frequencies never rise
  // with i, so above is a thermometer code and pick has exactly one bit.
  assign pick[0]  = ~above[0];
  assign pick[15] = above[14];

  for (genvar i = 1; i < 15; i++) begin : g_pick
    assign pick[i] = above[i-1] & ~above[i];
  end

  // Bounds of the chosen interval
  always_comb begin
    symbol = '0;
    low    = '0;
    high   = pick[0] ? range : 16'd0;

    for (int i = 0; i < 15; i++) begin
      low = low | (pick[i] ? bound[i] : 16'd0);
    end

    for (int i = 1; i < 16; i++) begin
      high   = high | (pick[i] ? bound[i-1] : 16'd0);
      symbol = symbol | (pick[i] ? 4'(i) : 4'd0);
    end
  end

endmodule
