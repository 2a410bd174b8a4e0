// ============================================================
// gdec_status_cdc.sv : block counters and status snapshot to hclk
// ============================================================
module gdec_status_cdc (
  // Core side
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_ready,
  input  logic [3:0]       stream_busy,
  input  logic [3:0]       stream_done,
  input  logic [3:0][2:0]  stream_error,
  input  logic [3:0][15:0] stream_vertices,
  input  logic             burst_accepted,
  input  logic             rready_low,
  input  logic             port_valid,
  input  logic             port_ready,
  input  logic [1:0]       port_keep,
  input  logic [1:0]       port_abort,

  // Fabric side
  input  logic             hclk,
  input  logic             hresetn,
  output logic             core_ready_sync,
  output logic             capture,
  output logic [3:0]       busy,
  output logic [3:0]       done,
  output logic [3:0][2:0]  error,
  output logic [3:0][15:0] vertices,
  output logic [31:0]      vertex_count,
  output logic [31:0]      beat_count,
  output logic [31:0]      burst_count,
  output logic [31:0]      rready_low_count
);

  localparam int SNAPSHOT_BITS = 4 * 21 + 4 * 32;

  logic                     event_valid;
  logic                     event_ready;
  logic [1:0]               event_vertices;
  logic                     beat_taken;
  logic [3:0][1:0]          increment;
  logic [3:0][15:0]         counter_low;
  logic [3:0][15:0]         counter_high;
  logic [3:0]               carry;
  logic [SNAPSHOT_BITS-1:0] current;
  logic [SNAPSHOT_BITS-1:0] holding;
  logic                     request;
  logic                     request_sync;
  logic                     acknowledge;
  logic                     acknowledge_sync;
  logic                     load;

  // ------------------------------------------------------------
  // Block counters
  // ------------------------------------------------------------

  // The vertex port's handshake is counted a cycle late, so vtx_ready
  // enters a flip-flop straight from its pin.
  always_ff @(posedge clk) begin
    event_ready <= port_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid    <= 1'b0;
      event_vertices <= 2'd0;
    end else begin
      event_valid    <= port_valid;
      event_vertices <= port_keep & ~port_abort;
    end
  end

  assign beat_taken = event_valid & event_ready;

  // Counter order: VERTICES, BEATS, BURSTS, RREADY_LOW
  assign increment[0] = beat_taken ? {1'b0, event_vertices[0]} + {1'b0, event_vertices[1]} : 2'd0;
  assign increment[1] = {1'b0, beat_taken};
  assign increment[2] = {1'b0, burst_accepted};
  assign increment[3] = {1'b0, rready_low};

  // The upper half takes the lower half's carry a cycle later to keep both
  // adders short. The snapshot waits out that cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        counter_low[k]  <= 16'd0;
        counter_high[k] <= 16'd0;
        carry[k]        <= 1'b0;
      end else begin
        {carry[k], counter_low[k]} <= {1'b0, counter_low[k]} + {15'd0, increment[k]};
        counter_high[k]            <= counter_high[k] + {15'd0, carry[k]};
      end
    end
  end

  // ------------------------------------------------------------
  // Snapshot, core side
  // ------------------------------------------------------------

  assign current = {counter_high[3], counter_low[3], counter_high[2], counter_low[2],
                    counter_high[1], counter_low[1], counter_high[0], counter_low[0],
                    stream_vertices, stream_error, stream_done, stream_busy};

  // The holding registers load only between handshakes and have no reset,
  // so hclk never captures them while they change.
  assign load = rst_n & ~request & ~acknowledge_sync & ~(|carry);

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else if (load)
      request <= 1'b1;
    else if (acknowledge_sync)
      request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load)
      holding <= current;
  end

  gdec_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ------------------------------------------------------------
  // Snapshot, fabric side
  // ------------------------------------------------------------

  gdec_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  gdec_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync;
  end

  assign capture = hresetn & core_ready_sync & request_sync & ~acknowledge;

  // While the core is in reset the snapshot reads as the reset state.
  always_ff @(posedge hclk) begin
    if (!hresetn || !core_ready_sync)
      {rready_low_count, burst_count, beat_count, vertex_count, vertices, error, done, busy} <= '0;
    else if (capture)
      {rready_low_count, burst_count, beat_count, vertex_count, vertices, error, done, busy} <= holding;
  end

endmodule
