// ============================================================
// gdec_cmd_cdc.sv : one slice's command handshake, hclk to clk
// ============================================================
module gdec_cmd_cdc (
  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        launch,
  input  logic        launch_start,
  input  logic        launch_abort,
  input  logic [32:0] launch_base,
  input  logic [19:0] launch_lines,
  input  logic [1:0]  launch_layout,
  output logic        idle,

  // Core side
  input  logic        clk,
  input  logic        core_ready,
  output logic        command_valid,
  output logic        command_start,
  output logic        command_abort,
  output logic [32:0] command_base,
  output logic [19:0] command_lines,
  output logic [1:0]  command_layout
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;

  // ------------------------------------------------------------
  // Fabric side
  // ------------------------------------------------------------

  assign idle = ~request & ~acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
    else if (acknowledge_sync)
      request <= 1'b0;
  end

  // The command copy has no reset and loads only while the handshake is
  // idle, so a handshake that hresetn cuts short never sees it change.
  always_ff @(posedge hclk) begin
    if (launch && idle) begin
      command_start  <= launch_start;
      command_abort  <= launch_abort;
      command_base   <= launch_base;
      command_lines  <= launch_lines;
      command_layout <= launch_layout;
    end
  end

  // Neither synchronizer is reset, so each side keeps seeing the other's
  // true level through its own reset.
  gdec_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  launch_when_idle : assert property (@(posedge hclk) disable iff (hresetn !== 1'b1) launch |-> idle);

  // ------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------

  gdec_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // The acknowledge follows the request even while the core is in reset,
  // which completes the handshake and drops the command.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign command_valid = request_sync & ~acknowledge & core_ready;

endmodule
