// ============================================================
// gdec_lane_raw.sv : raw residual bit reader of one lane
// ============================================================

module gdec_lane_raw
  import gdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        advance,
  input  logic        symbol_c4,
  input  logic [2:0]  channel_c4,
  input  logic [3:0]  class_c4,
  input  logic        symbol_c5,
  input  logic [15:0] chunk,
  output logic        take_c5,
  output logic [15:0] raw_c5
);

  logic [3:0]  held;
  logic [4:0]  length_c4;
  logic        take_c4;
  logic [4:0]  total_c4;
  logic [4:0]  left_c4;
  logic [4:0]  length_c5;
  logic [3:0]  left_c5;
  logic [15:0] buffer;
  logic [31:0] joined;
  logic [31:0] aligned;
  logic [15:0] mask;

  // ------------------------------------------------------------
  // C4: bit count
  // ------------------------------------------------------------

  // The count runs one stage ahead of the data, so the chunk decision
  // of the slot in C5 is a register when the stall is formed.
  assign length_c4 = raw_length(channel_c4, class_c4);
  assign take_c4   = symbol_c4 & (length_c4 > {1'b0, held});
  assign total_c4  = take_c4 ? {1'b0, held} + 5'd16 : {1'b0, held};
  assign left_c4   = total_c4 - length_c4;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held    <= '0;
      take_c5 <= 1'b0;
    end else if (advance) begin
      take_c5 <= take_c4;
      if (symbol_c4) begin
        held <= left_c4[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      length_c5 <= length_c4;
      left_c5   <= left_c4[3:0];
    end
  end

  // ------------------------------------------------------------
  // C5: bit extraction
  // ------------------------------------------------------------

  // Held bits sit right-aligned in buffer and a new chunk goes below them
  assign joined  = take_c5 ? {buffer, chunk} : {16'd0, buffer};
  assign aligned = joined >> left_c5;
  assign mask    = 16'((17'd1 << length_c5) - 17'd1);
  assign raw_c5  = aligned[15:0] & mask;

  always_ff @(posedge clk) begin
    if (advance && symbol_c5) begin
      buffer <= joined[15:0];
    end
  end

endmodule
