// ============================================================
// gdec_lane_renorm.sv : renormalize and refill one coder state
// ============================================================

module gdec_lane_renorm (
  input  logic [15:0] difference,
  input  logic [3:0]  shift,
  input  logic [31:0] window_reduced,
  input  logic [4:0]  bits,
  input  logic        refill,
  input  logic [15:0] chunk,
  output logic [15:0] range_next,
  output logic [31:0] window_next,
  output logic [4:0]  bits_next
);

  logic [4:0]  chunk_position;
  logic [31:0] chunk_placed;

  // Renormalize
  assign range_next = difference << shift;

  // Refill
  assign chunk_position = {1'b0, shift} - bits;
  assign chunk_placed   = {16'd0, chunk} << chunk_position[3:0];
  assign window_next    = (window_reduced << shift) | (refill ? chunk_placed : 32'd0);
  assign bits_next      = refill ? bits - {1'b0, shift} + 5'd16 : bits - {1'b0, shift};

endmodule
