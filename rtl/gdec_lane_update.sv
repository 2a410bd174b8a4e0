// ============================================================
// gdec_lane_update.sv : range subtract and renormalize count
// ============================================================

module gdec_lane_update (
  input  logic [15:0] high,
  input  logic [15:0] low,
  input  logic [31:0] window,
  input  logic [4:0]  bits,
  output logic [15:0] difference,
  output logic [3:0]  shift,
  output logic [31:0] window_reduced,
  output logic        refill
);

  // Range subtract
  assign difference     = high - low;
  assign window_reduced = {window[31:16] - low, window[15:0]};

  // Leading zeros
  // A zero range cannot come from an encoder; it takes the largest shift
  // so that garbage input still has one defined outcome.
  always_comb begin
    shift = 4'd15;

    for (int i = 0; i < 16; i++) begin
      if (difference[i]) begin
        shift = 4'(15 - i);
      end
    end
  end

  // Refill decision
  assign refill = bits < {1'b0, shift};

endmodule
