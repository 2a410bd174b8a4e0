// ============================================================
// gdec_lane_vertices.sv : vertex assembly and output queue
// ============================================================

module gdec_lane_vertices
  import gdec_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           clear,
  input  logic           write,
  input  logic [2:0]     channel,
  input  logic [3:0]     class_value,
  input  logic [15:0]    raw,
  input  logic           vertex_end,
  output logic           full,
  output logic           empty,
  output logic           vert_valid,
  input  logic           vert_ready,
  output vertex_record_t vert_data
);

  localparam int DEPTH = 4;

  vertex_record_t [DEPTH-1:0] entry;
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic       push;
  logic       pop;
  logic [2:0] count_next;

  assign push       = write & vertex_end;
  assign pop        = vert_valid & vert_ready;
  assign count_next = count + (push ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);
  assign vert_data  = entry[head];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head       <= '0;
      tail       <= '0;
      count      <= '0;
      full       <= 1'b0;
      empty      <= 1'b1;
      vert_valid <= 1'b0;
    end else begin
      count      <= count_next;
      full       <= count_next == 3'(DEPTH);
      empty      <= count_next == 3'd0;
      vert_valid <= count_next != 3'd0;
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
    end
  end

  // Assembly in the tail entry
  // The mode symbol opens a vertex and clears the entry, so channels
  // absent from the layout read as zero.
  always_ff @(posedge clk) begin
    if (write) begin
      if (channel == 3'd0) begin
        entry[tail]      <= '0;
        entry[tail].mode <= class_value;
      end else begin
        entry[tail].cls[channel] <= class_value;
        entry[tail].raw[channel] <= raw;
      end
    end
  end

endmodule
