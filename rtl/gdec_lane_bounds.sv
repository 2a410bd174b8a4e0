// ============================================================
// gdec_lane_bounds.sv : fifteen scaled-range symbol bounds
// ============================================================

module gdec_lane_bounds
  import gdec_pkg::*;
(
  input  logic [15:0]       range,
  input  context_t          context_word,
  output logic [14:0][15:0] bound
);

  // The offset is added inside the product, where both sums share one
  // carry-save tree. Halving afterwards gives the specified rounding.
  for (genvar i = 0; i < FREQUENCIES; i++) begin : g_bound
    localparam logic [16:0] OFFSET = 17'(8 * (15 - i));

    logic [16:0] scaled;

    assign scaled   = range[15:8] * context_word.frequency[i][14:6] + OFFSET;
    assign bound[i] = scaled[16:1];
  end

endmodule
