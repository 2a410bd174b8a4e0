// ============================================================
// fakeregfile_64x64.sv : behavioural model, 64x64 two-port register file
// ============================================================
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:63];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  // Data is unknown after an edge without ren_in, and after a read of the word
  // written at the same edge, because the macro's timing view promises neither.
  always_ff @(posedge rclk) begin
    if (!ren_in) begin
      rdata_out <= 'x;
    end else if (wen_in && (waddr_in == raddr_in)) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Same-edge read of a word being written
  always_ff @(posedge rclk) begin
    assert (!(ren_in === 1'b1 && wen_in === 1'b1 && waddr_in === raddr_in))
      else $error("fakeregfile_64x64: read of word %0d at the edge that writes it", raddr_in);
  end

endmodule
