// ============================================================
// gdec_beat_fifo.sv : eight-beat read FIFO and word serializer
// ============================================================
module gdec_beat_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         write,
  input  logic [255:0] write_data,
  output logic [3:0]   count,
  output logic         word_valid,
  output logic [63:0]  word_data
);

  localparam int DEPTH = 8;

  logic [255:0] entries [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [1:0]   word_index;
  logic         pop;

  // Serializer
  assign word_valid = (count != 4'd0);
  assign word_data  = entries[read_pointer][64*word_index +: 64];
  assign pop        = word_valid & (word_index == 2'd3);

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count         <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      word_index    <= 2'd0;
    end else begin
      count <= count + {3'd0, write} - {3'd0, pop};
      if (write)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      if (word_valid)
        word_index <= word_index + 2'd1;
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (write)
      entries[write_pointer] <= write_data;
  end

  // The read-ready register leaves room for every beat still in flight,
  // so a write never meets a full FIFO.
  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write |-> count < 4'(DEPTH));

endmodule
