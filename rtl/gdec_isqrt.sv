// ============================================================
// gdec_isqrt.sv : pipelined integer square root
// ============================================================
module gdec_isqrt #(
  parameter int STEPS_PER_STAGE = 2,
  parameter int PAYLOAD_BITS    = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [21:0]             in_radicand,
  input  logic [PAYLOAD_BITS-1:0] in_payload,
  output logic                    out_valid,
  output logic [10:0]             out_root,
  output logic [PAYLOAD_BITS-1:0] out_payload
);

  localparam int STEPS  = 11;
  localparam int STAGES = (STEPS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;

  logic [STAGES:0]                   valid;
  logic [STAGES-1:0][21:0]           radicand;
  logic [STAGES-1:0][10:0]           remainder;
  logic [STAGES:0][10:0]             root;
  logic [STAGES:0][PAYLOAD_BITS-1:0] payload;

  assign valid[0]     = in_valid;
  assign radicand[0]  = in_radicand;
  assign remainder[0] = '0;
  assign root[0]      = '0;
  assign payload[0]   = in_payload;

  // ------------------------------------------------------------
  // Stages
  // ------------------------------------------------------------

  // One result bit a step, from the top pair of radicand bits down. After k
  // steps the remainder is at most twice the partial root, so it fits k + 1
  // bits. Each stage registers only the radicand bits still to come, the
  // remainder bits that can be set and the root bits found so far.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int DONE           = ((s + 1) * STEPS_PER_STAGE < STEPS) ? (s + 1) * STEPS_PER_STAGE : STEPS;
    localparam int RADICAND_LEFT  = 22 - 2 * DONE;
    localparam int REMAINDER_LEFT = (DONE + 1 < 11) ? DONE + 1 : 11;

    logic [21:0]     next_radicand;
    logic [10:0]     next_remainder;
    logic [10:0]     next_root;
    logic [12:0]     partial;
    logic [12:0]     trial;
    logic [DONE-1:0] root_q;

    always_comb begin
      next_radicand  = radicand[s];
      next_remainder = remainder[s];
      next_root      = root[s];
      partial        = '0;
      trial          = '0;
      for (int i = 0; i < STEPS_PER_STAGE; i++) begin
        if (s * STEPS_PER_STAGE + i < STEPS) begin
          partial       = {next_remainder, next_radicand[21:20]};
          trial         = {next_root, 2'b01};
          next_radicand = {next_radicand[19:0], 2'b00};
          if (partial >= trial) begin
            next_remainder = 11'(partial - trial);
            next_root      = {next_root[9:0], 1'b1};
          end else begin
            next_remainder = partial[10:0];
            next_root      = {next_root[9:0], 1'b0};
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
      root_q         <= next_root[DONE-1:0];
      payload[s + 1] <= payload[s];
    end

    assign root[s + 1] = 11'(root_q);

    if (s < STAGES - 1) begin : g_partial
      logic [RADICAND_LEFT-1:0]  radicand_q;
      logic [REMAINDER_LEFT-1:0] remainder_q;

      always_ff @(posedge clk) begin
        radicand_q  <= next_radicand[21 -: RADICAND_LEFT];
        remainder_q <= next_remainder[REMAINDER_LEFT-1:0];
      end

      assign radicand[s + 1]  = {radicand_q, {(2 * DONE){1'b0}}};
      assign remainder[s + 1] = 11'(remainder_q);
    end
  end

  assign out_valid   = valid[STAGES];
  assign out_root    = root[STAGES];
  assign out_payload = payload[STAGES];

endmodule
