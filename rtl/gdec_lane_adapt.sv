// ============================================================
// gdec_lane_adapt.sv : frequency and count adaptation
// ============================================================

module gdec_lane_adapt
  import gdec_pkg::*;
(
  input  context_t    context_word,
  input  logic [14:0] above,
  output context_t    adapted
);

  logic [2:0] rate;

  // Adaptation rate
  always_comb begin
    if (context_word.count > 6'd31) begin
      rate = 3'd7;
    end else if (context_word.count > 6'd15) begin
      rate = 3'd6;
    end else begin
      rate = 3'd5;
    end
  end

  // Frequencies
  for (genvar i = 0; i < FREQUENCIES; i++) begin : g_frequency
    logic [14:0] frequency;
    logic [15:0] remainder;
    logic [14:0] raised;
    logic [14:0] lowered;

    assign frequency = context_word.frequency[i];
    assign remainder = 16'd32768 - {1'b0, frequency};
    assign raised    = frequency + 15'(remainder >> rate);
    assign lowered   = frequency - (frequency >> rate);

    assign adapted.frequency[i] = above[i] ? raised : lowered;
  end

  // Count
  assign adapted.count = (context_word.count >= 6'(COUNT_LIMIT)) ? 6'(COUNT_LIMIT) : context_word.count + 6'd1;

endmodule
