// ============================================================
// gdec_fifo.sv : synchronous first-in first-out buffer
// ============================================================
module gdec_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [WIDTH-1:0]           in_data,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    push;
  logic                    pop;

  assign in_ready  = (count != COUNT_BITS'(DEPTH));
  assign out_valid = (count != '0);
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;

  // Storage
  always_comb begin
    out_data = storage[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        out_data = storage[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= in_data;
    end
  end

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        if (write_pointer == POINTER_BITS'(DEPTH - 1)) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end

      if (pop) begin
        if (read_pointer == POINTER_BITS'(DEPTH - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end

      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
