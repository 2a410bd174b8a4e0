// ============================================================
// gdec_stream_buffer.sv : stream word buffer with credit return
// ============================================================
module gdec_stream_buffer #(
  parameter int CONSUMERS = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic                        running,
  input  logic                        write_valid,
  input  logic [63:0]                 write_data,
  output logic [8:0]                  write_position,
  input  logic                        read_enable,
  input  logic [6:0]                  read_address,
  output logic [63:0]                 read_data,
  input  logic [CONSUMERS-1:0][8:0]   consumer_position,
  output logic                        credit
);

  logic [8:0]           free_position;
  logic [CONSUMERS-1:0] consumer_at_free;
  logic                 free_blocked;

  // ------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------

  gdec_stream_ram u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_position[6:0]),
    .write_data    (write_data)
  );

  // ------------------------------------------------------------
  // Write pointer
  // ------------------------------------------------------------

  // Positions count words modulo 512. Every position in use lies between
  // 128 words behind and 64 words ahead of the write pointer.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_position <= '0;
    end else if (write_valid) begin
      write_position <= write_position + 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Freeing and credits
  // ------------------------------------------------------------

  // A word is free once no consumer still points at it. Consumers only move
  // forward, so comparing for equality against the oldest word is enough.
  always_comb begin
    for (int i = 0; i < CONSUMERS; i++) begin
      consumer_at_free[i] = (consumer_position[i] == free_position);
    end
  end

  assign free_blocked = (|consumer_at_free) || (free_position == write_position);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      free_position <= '0;
      credit        <= 1'b0;
    end else begin
      credit <= 1'b0;
      if (running && !free_blocked) begin
        free_position <= free_position + 1'b1;
        credit        <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------

  // The credits cover every word of a running stream. Words that arrive
  // after the stream has ended are dead and may overwrite anything.
  a_no_overrun : assert property (@(posedge clk) disable iff (!rst_n)
    (running && write_valid) |-> ((write_position - free_position) < 9'd128));

endmodule
