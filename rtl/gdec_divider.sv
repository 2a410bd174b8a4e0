// ============================================================
// gdec_divider.sv : pipelined restoring dividers sharing one divisor
// ============================================================
module gdec_divider #(
  parameter int COUNT           = 3,
  parameter int DIVISOR_BITS    = 11,
  parameter int QUOTIENT_BITS   = 15,
  parameter int STEPS_PER_STAGE = 2,
  parameter int PAYLOAD_BITS    = 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                in_valid,
  input  logic [COUNT-1:0][DIVISOR_BITS-1:0]  in_high,
  input  logic [COUNT-1:0][QUOTIENT_BITS-1:0] in_low,
  input  logic [DIVISOR_BITS-1:0]             in_divisor,
  input  logic [PAYLOAD_BITS-1:0]             in_payload,
  output logic                                out_valid,
  output logic [COUNT-1:0][QUOTIENT_BITS-1:0] out_quotient,
  output logic [PAYLOAD_BITS-1:0]             out_payload
);

  localparam int STAGES = (QUOTIENT_BITS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;

  logic [STAGES:0]                                    valid;
  logic [STAGES-1:0][COUNT-1:0][DIVISOR_BITS-1:0]    remainder;
  logic [STAGES:0][COUNT-1:0][QUOTIENT_BITS-1:0]      shift;
  logic [STAGES-1:0][DIVISOR_BITS-1:0]                divisor;
  logic [STAGES:0][PAYLOAD_BITS-1:0]                  payload;

  assign valid[0]     = in_valid;
  assign remainder[0] = in_high;
  assign shift[0]     = in_low;
  assign divisor[0]   = in_divisor;
  assign payload[0]   = in_payload;

  // ------------------------------------------------------------
  // Stages
  // ------------------------------------------------------------

  // The dividend is {high, low} with high below the divisor, so the quotient
  // fits QUOTIENT_BITS. Low bits leave the top of the shift register as the
  // quotient bits enter at the bottom.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [COUNT-1:0][DIVISOR_BITS-1:0]  next_remainder;
    logic [COUNT-1:0][QUOTIENT_BITS-1:0] next_shift;
    logic [DIVISOR_BITS:0]               partial;

    always_comb begin
      next_remainder = remainder[s];
      next_shift     = shift[s];
      partial        = '0;
      for (int n = 0; n < COUNT; n++) begin
        for (int i = 0; i < STEPS_PER_STAGE; i++) begin
          if (s * STEPS_PER_STAGE + i < QUOTIENT_BITS) begin
            partial = {next_remainder[n], next_shift[n][QUOTIENT_BITS-1]};
            if (partial >= {1'b0, divisor[s]}) begin
              next_remainder[n] = DIVISOR_BITS'(partial - {1'b0, divisor[s]});
              next_shift[n]     = {next_shift[n][QUOTIENT_BITS-2:0], 1'b1};
            end else begin
              next_remainder[n] = partial[DIVISOR_BITS-1:0];
              next_shift[n]     = {next_shift[n][QUOTIENT_BITS-2:0], 1'b0};
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s + 1] <= 1'b0;
      end else begin
        valid[s + 1] <= valid[s];
      end
    end

    always_ff @(posedge clk) begin
      shift[s + 1]   <= next_shift;
      payload[s + 1] <= payload[s];
    end

    if (s < STAGES - 1) begin : g_partial
      logic [COUNT-1:0][DIVISOR_BITS-1:0] remainder_q;
      logic [DIVISOR_BITS-1:0]            divisor_q;

      always_ff @(posedge clk) begin
        remainder_q <= next_remainder;
        divisor_q   <= divisor[s];
      end

      assign remainder[s + 1] = remainder_q;
      assign divisor[s + 1]   = divisor_q;
    end
  end

  assign out_valid    = valid[STAGES];
  assign out_quotient = shift[STAGES];
  assign out_payload  = payload[STAGES];

endmodule
