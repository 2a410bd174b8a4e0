// ============================================================
// gdec_station.sv : spine registers beside one slice's pins
// ============================================================
module gdec_station (
  input  logic         clk,
  input  logic         rst_n,

  // Spine side
  input  logic         str_valid_in,
  input  logic [63:0]  str_data_in,
  output logic         credit,
  input  logic         start,
  input  logic         abort,
  input  logic [1:0]   layout,
  input  logic [19:0]  lines,
  output logic         busy,
  output logic         done,
  output logic [2:0]   error,
  output logic [15:0]  vertices,
  output logic         vertex_valid,
  input  logic         vertex_ready,
  output logic [129:0] vertex_record,

  // Slice side
  output logic         str_valid,
  output logic [63:0]  str_data,
  input  logic         str_credit,
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [127:0] vtx_data,
  input  logic         vtx_last,
  input  logic         vtx_abort,
  output logic         cfg_start,
  output logic         cfg_abort,
  output logic [1:0]   cfg_layout,
  output logic [19:0]  cfg_lines,
  input  logic         sts_busy,
  input  logic         sts_done,
  input  logic [2:0]   sts_error,
  input  logic [15:0]  sts_vertices
);

  localparam int DEPTH = 4;

  logic [129:0] entries [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   count_kept;
  logic [2:0]   in_flight;
  logic [3:0]   demand;
  logic         ready_before;
  logic         push;
  logic         pop;

  // Toward the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      str_valid  <= 1'b0;
      cfg_start  <= 1'b0;
      cfg_abort  <= 1'b0;
      cfg_layout <= 2'd0;
      cfg_lines  <= 20'd0;
    end else begin
      str_valid  <= str_valid_in;
      cfg_start  <= start;
      cfg_abort  <= abort;
      cfg_layout <= layout;
      cfg_lines  <= lines;
    end
  end

  always_ff @(posedge clk) begin
    str_data <= str_data_in;
  end

  // From the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit   <= 1'b0;
      busy     <= 1'b0;
      done     <= 1'b0;
      error    <= 3'd0;
      vertices <= 16'd0;
    end else begin
      credit   <= str_credit;
      busy     <= sts_busy;
      done     <= sts_done;
      error    <= sts_error;
      vertices <= sts_vertices;
    end
  end

  // Vertices
  // Every cycle with vtx_valid high is a record. The slice registers
  // vtx_ready, so after this register lowers it two more records can
  // arrive, besides the one on the pins now. It stays high only while the
  // entries hold all of them and one more, which with four entries still
  // takes a record every cycle.
  assign push       = vtx_valid;
  assign pop        = vertex_valid & vertex_ready;
  assign count_kept = count + {2'd0, push};
  assign in_flight  = {2'd0, vtx_ready} + {2'd0, ready_before} + 3'd1;
  assign demand     = {1'b0, count_kept} + {1'b0, in_flight};

  // The entry at the write pointer is free whenever the count is below
  // four, so the data enables do not wait for vtx_valid.
  always_ff @(posedge clk) begin
    if (count != 3'(DEPTH))
      entries[write_pointer] <= {vtx_abort, vtx_last, vtx_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      vtx_ready     <= 1'b0;
      ready_before  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      ready_before  <= vtx_ready;

      // The merge's choice arrives late, so it only selects between
      // outcomes worked out beforehand.
      if (pop) begin
        count     <= count_kept - 3'd1;
        vtx_ready <= (demand <= 4'(DEPTH + 1));
      end else begin
        count     <= count_kept;
        vtx_ready <= (demand <= 4'(DEPTH));
      end
    end
  end

  assign vertex_valid  = (count != 3'd0);
  assign vertex_record = entries[read_pointer];

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) vtx_valid |-> count < 3'(DEPTH));

endmodule
