// ============================================================
// xcheck_l2.sv : fixed-latency L2 read model for the X check
// ============================================================

`timescale 1ns/1ps

module xcheck_l2 #(
  parameter int LATENCY = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [1:0]   axi_arid,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  localparam int WORDS = 65536;
  localparam int BEATS = 4;

  typedef struct {
    logic [39:0] address;
    logic [1:0]  id;
    longint      ready_cycle;
  } burst_t;

  logic [63:0] memory [0:WORDS-1];
  burst_t      pending [$];
  longint      cycle = 0;
  int          beat  = 0;

  task automatic load(string path);
    $readmemh(path, memory);
  endtask

  function automatic logic [255:0] beat_data(logic [39:0] address, int index);
    logic [255:0] data;
    int           word;

    word = int'(address[18:3]) + 4 * index;
    for (int part = 0; part < 4; part++)
      data[64 * part +: 64] = memory[(word + part) % WORDS];
    return data;
  endfunction

  // ------------------------------------------------------------
  // Address and read channels
  // ------------------------------------------------------------

  // Every burst is taken at once and returned whole after the latency,
  // beats of one burst back to back while ready is high.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n !== 1'b1) begin
      pending.delete();
      beat        <= 0;
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_rlast   <= 1'b0;
      axi_rid     <= 2'd0;
      axi_rresp   <= 2'd0;
      axi_rdata   <= '0;
    end else begin
      int next_beat;

      axi_arready <= 1'b1;
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
        pending.push_back('{address: axi_araddr, id: axi_arid, ready_cycle: cycle + LATENCY});

      next_beat = beat;
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        next_beat = beat + 1;
        if (next_beat == BEATS) begin
          void'(pending.pop_front());
          next_beat = 0;
        end
      end
      beat <= next_beat;

      if (pending.size() > 0 && pending[0].ready_cycle <= cycle) begin
        axi_rvalid <= 1'b1;
        axi_rdata  <= beat_data(pending[0].address, next_beat);
        axi_rid    <= pending[0].id;
        axi_rresp  <= 2'd0;
        axi_rlast  <= (next_beat == BEATS - 1);
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast  <= 1'b0;
      end
    end
  end

endmodule
