// ============================================================
// gdec_skid.sv : two-entry skid buffer with registered ready
// ============================================================
module gdec_skid #(
  parameter int               WIDTH      = 8,
  parameter logic [WIDTH-1:0] RESET_MASK = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             advance;

  // The upstream side sees only the spare entry's state, so out_ready
  // reaches no further than the registers below.
  assign in_ready = ~spare_valid;
  assign push     = in_valid & in_ready;
  assign advance  = out_ready | ~out_valid;

  // Handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid   <= ~advance | spare_valid | push;
      spare_valid <= ~advance & (spare_valid | push);
    end
  end

  // Output entry
  // The entry loads only when a value moves in, so bits that RESET_MASK
  // clears stay known until the first transfer.
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_data <= out_data & ~RESET_MASK;
    else if (advance && (spare_valid || in_valid))
      out_data <= spare_valid ? spare_data : in_data;
  end

  // Spare entry
  always_ff @(posedge clk) begin
    if (in_ready)
      spare_data <= in_data;
  end

endmodule
