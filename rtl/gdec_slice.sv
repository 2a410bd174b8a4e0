// ============================================================
// gdec_slice.sv : decoder slice with port registers and control
// ============================================================
module gdec_slice #(
  parameter int LANES = gdec_pkg::SLICE_LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  // Stream words
  input  logic         str_valid,
  input  logic [63:0]  str_data,
  output logic         str_credit,

  // Vertices
  output logic         vtx_valid,
  input  logic         vtx_ready,
  output logic [127:0] vtx_data,
  output logic         vtx_last,
  output logic         vtx_abort,

  // Descriptor and status
  input  logic         cfg_start,
  input  logic         cfg_abort,
  input  logic [1:0]   cfg_layout,
  input  logic [19:0]  cfg_lines,
  output logic         sts_busy,
  output logic         sts_done,
  output logic [2:0]   sts_error,
  output logic [15:0]  sts_vertices,

  // Scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import gdec_pkg::*;

  localparam int LANE_BITS    = $clog2(LANES);
  localparam int OUTPUT_DEPTH = 3;
  localparam int OUTPUT_BITS  = 130;
  localparam int COUNT_BITS   = $clog2(OUTPUT_DEPTH + 1);
  localparam int SETTLE       = 15;

  localparam logic [1:0] ENTRY_VERTICES = 2'd0;
  localparam logic [1:0] ENTRY_END      = 2'd1;
  localparam logic [1:0] ENTRY_ERROR    = 2'd2;

  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_RUN,
    STREAM_DRAIN,
    STREAM_FINISH
  } stream_state_t;

  // ------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------

  logic                         reset_n;
  logic                         str_valid_q;
  logic [63:0]                  str_data_q;
  logic                         vtx_ready_q;
  logic                         cfg_start_q;
  logic                         cfg_abort_q;
  logic [1:0]                   cfg_layout_q;
  logic [19:0]                  cfg_lines_q;

  stream_state_t                state;
  logic                         start;
  logic                         flush;
  logic [2:0]                   error_code;
  logic [3:0]                   settle;

  logic [8:0]                   write_position;
  logic                         read_enable;
  logic [6:0]                   read_address;
  logic [63:0]                  read_data;
  logic [LANES:0][8:0]          consumer_position;
  logic                         credit;

  logic [LANES-1:0]             mesh_valid;
  logic [LANES-1:0]             mesh_ready;
  logic [LANES-1:0][6:0]        mesh_vertices;
  logic [LANES-1:0][6:0]        mesh_words;
  logic [LANES-1:0]             mesh_end;
  logic [LANES-1:0]             word_valid;
  logic [LANES-1:0]             word_ready;
  logic [LANES-1:0][63:0]       word_data;
  logic [LANES-1:0]             vert_valid;
  logic [LANES-1:0]             vert_ready;
  vertex_record_t [LANES-1:0]   vert_data;
  logic [LANES-1:0]             lane_error;
  logic [LANES-1:0][2:0]        lane_error_code;
  logic [LANES-1:0]             lane_idle;

  logic                         entry_valid;
  logic                         entry_ready;
  logic [1:0]                   entry_kind;
  logic [6:0]                   entry_value;
  logic                         head_valid;
  logic [1:0]                   head_kind;
  logic [6:0]                   head_value;
  logic                         head_vertices;

  logic                         recon_close;
  logic                         recon_valid;
  logic [127:0]                 recon_data;
  logic                         recon_last;
  logic                         recon_busy;
  logic [LANE_BITS-1:0]         lane_select;
  logic                         meshlet_start;

  logic [LANES-1:0]             halted;
  logic [LANES-1:0][2:0]        halted_code;
  logic [LANES-1:0]             lane_gone;
  logic [LANES-1:0]             blocking;
  logic                         selected_gone;
  logic [2:0]                   selected_code;
  logic                         stuck;
  logic                         block;
  logic                         lane_stop;
  logic [2:0]                   lane_stop_code;
  logic                         any_halted;
  logic [2:0]                   halted_first_code;
  logic                         entry_stop;
  logic [2:0]                   entry_stop_code;
  logic                         normal_end;

  logic                         output_in_valid;
  logic                         output_in_ready;
  logic [OUTPUT_BITS-1:0]       output_in_data;
  logic                         output_valid;
  logic                         output_ready;
  logic [OUTPUT_BITS-1:0]       output_data;
  logic [COUNT_BITS-1:0]        output_count;
  logic                         output_room;
  logic                         closing_push;
  logic                         finishing;
  logic                         busy_next;
  logic                         send;

  // ------------------------------------------------------------
  // Input port registers
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      str_valid_q  <= 1'b0;
      vtx_ready_q  <= 1'b0;
      cfg_start_q  <= 1'b0;
      cfg_abort_q  <= 1'b0;
      cfg_layout_q <= '0;
      cfg_lines_q  <= '0;
    end else begin
      str_valid_q  <= str_valid;
      vtx_ready_q  <= vtx_ready;
      cfg_start_q  <= cfg_start;
      cfg_abort_q  <= cfg_abort;
      cfg_layout_q <= cfg_layout;
      cfg_lines_q  <= cfg_lines;
    end
  end

  always_ff @(posedge clk) begin
    str_data_q <= str_data;
  end

  // ------------------------------------------------------------
  // Stream buffer and splitter
  // ------------------------------------------------------------

  gdec_stream_buffer #(
    .CONSUMERS (LANES + 1)
  ) u_stream_buffer (
    .clk               (clk),
    .rst_n             (reset_n),
    .start             (start),
    .running           (state == STREAM_RUN),
    .write_valid       (str_valid_q),
    .write_data        (str_data_q),
    .write_position    (write_position),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .consumer_position (consumer_position),
    .credit            (credit)
  );

  gdec_splitter #(
    .LANES (LANES)
  ) u_splitter (
    .clk               (clk),
    .rst_n             (reset_n),
    .start             (start),
    .flush             (flush),
    .lines             (cfg_lines_q),
    .write_position    (write_position),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .consumer_position (consumer_position),
    .mesh_valid        (mesh_valid),
    .mesh_ready        (mesh_ready),
    .mesh_vertices     (mesh_vertices),
    .mesh_words        (mesh_words),
    .mesh_end          (mesh_end),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word_data         (word_data),
    .entry_valid       (entry_valid),
    .entry_ready       (entry_ready),
    .entry_kind        (entry_kind),
    .entry_value       (entry_value)
  );

  // ------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gdec_lane u_lane (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .start         (start),
      .flush         (flush),
      .layout        (cfg_layout_q),
      .mesh_valid    (mesh_valid[l]),
      .mesh_ready    (mesh_ready[l]),
      .mesh_vertices (mesh_vertices[l]),
      .mesh_words    (mesh_words[l]),
      .mesh_end      (mesh_end[l]),
      .word_valid    (word_valid[l]),
      .word_ready    (word_ready[l]),
      .word_data     (word_data[l]),
      .vert_valid    (vert_valid[l]),
      .vert_ready    (vert_ready[l]),
      .vert_data     (vert_data[l]),
      .error         (lane_error[l]),
      .error_code    (lane_error_code[l]),
      .idle          (lane_idle[l])
    );
  end

  // ------------------------------------------------------------
  // Reconstruction
  // ------------------------------------------------------------

  gdec_recon #(
    .LANES (LANES)
  ) u_recon (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .start          (start),
    .close          (recon_close),
    .normal_present (cfg_layout_q[1]),
    .entry_valid    (entry_valid),
    .entry_ready    (entry_ready),
    .entry_kind     (entry_kind),
    .entry_value    (entry_value),
    .vert_valid     (vert_valid),
    .vert_ready     (vert_ready),
    .vert_data      (vert_data),
    .out_room       (output_room),
    .out_valid      (recon_valid),
    .out_data       (recon_data),
    .out_last       (recon_last),
    .busy           (recon_busy),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .head_value     (head_value),
    .lane_select    (lane_select),
    .meshlet_start  (meshlet_start)
  );

  // ------------------------------------------------------------
  // End of stream
  // ------------------------------------------------------------

  // A lane that reports a fault stops, and the records it finished before
  // the fault stay in its queue. Reconstruction ends the stream where it
  // would need a record that the lane will never deliver: inside a meshlet
  // when the next vertex is the lane's, and at a meshlet boundary after a
  // part too long (5), or before a meshlet where the lane has a vertex (4).
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      halted <= '0;
    end else if (state == STREAM_RUN) begin
      halted <= halted | lane_error;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_error[l] && !halted[l]) begin
        halted_code[l] <= lane_error_code[l];
      end
    end
  end

  assign head_vertices = head_valid && (head_kind == ENTRY_VERTICES);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_gone[l] = halted[l] && !vert_valid[l];
      blocking[l]  = lane_gone[l] && ((halted_code[l] == ERROR_PART_TOO_LONG) || (head_value > 7'(l)));
    end
  end

  always_comb begin
    selected_gone = lane_gone[0];
    selected_code = halted_code[0];
    for (int l = 1; l < LANES; l++) begin
      if (lane_select == LANE_BITS'(l)) begin
        selected_gone = lane_gone[l];
        selected_code = halted_code[l];
      end
    end
  end

  assign stuck = head_vertices && selected_gone;
  assign block = head_vertices && meshlet_start && (|blocking);

  always_comb begin
    lane_stop_code    = selected_code;
    halted_first_code = ERROR_NONE;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (halted[l]) begin
        halted_first_code = halted_code[l];
      end
    end
    if (!stuck) begin
      for (int l = LANES - 1; l >= 0; l--) begin
        if (blocking[l]) begin
          lane_stop_code = halted_code[l];
        end
      end
    end
  end

  assign lane_stop  = stuck || block;
  assign any_halted = |halted;

  // An error entry waits a few cycles, so that a lane fault in the meshlet
  // before it, which the format ranks first, is seen.
  always_ff @(posedge clk) begin
    if (!reset_n || !head_valid || (head_kind != ENTRY_ERROR)) begin
      settle <= '0;
    end else if (settle != 4'(SETTLE)) begin
      settle <= settle + 1'b1;
    end
  end

  always_comb begin
    entry_stop      = 1'b0;
    entry_stop_code = head_value[2:0];
    if (head_valid && (head_kind != ENTRY_VERTICES) && any_halted) begin
      entry_stop      = 1'b1;
      entry_stop_code = halted_first_code;
    end else if (head_valid && (head_kind == ENTRY_ERROR) && (settle == 4'(SETTLE))) begin
      entry_stop = 1'b1;
    end
  end

  assign normal_end = head_valid && (head_kind == ENTRY_END) && !any_halted && (&lane_idle) && !recon_busy;

  // Reconstruction takes no vertex once the stream is ending
  assign recon_close = (state != STREAM_RUN) || block;

  // ------------------------------------------------------------
  // Stream control
  // ------------------------------------------------------------

  assign start        = cfg_start_q && (state == STREAM_IDLE);
  assign closing_push = (state == STREAM_DRAIN) && !recon_busy && output_in_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state      <= STREAM_IDLE;
      flush      <= 1'b0;
      error_code <= ERROR_NONE;
    end else begin
      flush <= 1'b0;
      case (state)
        STREAM_IDLE: begin
          if (start) begin
            state      <= STREAM_RUN;
            error_code <= ERROR_NONE;
          end
        end
        STREAM_RUN: begin
          if (cfg_abort_q) begin
            state      <= STREAM_DRAIN;
            flush      <= 1'b1;
            error_code <= ERROR_ABORT;
          end else if (lane_stop) begin
            state      <= STREAM_DRAIN;
            flush      <= 1'b1;
            error_code <= lane_stop_code;
          end else if (entry_stop) begin
            state      <= STREAM_DRAIN;
            flush      <= 1'b1;
            error_code <= entry_stop_code;
          end else if (normal_end) begin
            state <= STREAM_FINISH;
          end
        end
        STREAM_DRAIN: begin
          if (closing_push) begin
            state <= STREAM_FINISH;
          end
        end
        default: begin
          if (finishing) begin
            state <= STREAM_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------
  // Output queue
  // ------------------------------------------------------------

  always_comb begin
    if (closing_push) begin
      output_in_valid = 1'b1;
      output_in_data  = {1'b1, 1'b1, 128'd0};
    end else begin
      output_in_valid = recon_valid;
      output_in_data  = {1'b0, recon_last, recon_data};
    end
  end

  gdec_fifo #(
    .WIDTH (OUTPUT_BITS),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_fifo (
    .clk       (clk),
    .rst_n     (reset_n),
    .clear     (1'b0),
    .in_valid  (output_in_valid),
    .in_ready  (output_in_ready),
    .in_data   (output_in_data),
    .out_valid (output_valid),
    .out_ready (output_ready),
    .out_data  (output_data),
    .count     (output_count)
  );

  assign output_room = (output_count <= COUNT_BITS'(OUTPUT_DEPTH - 2));

  // ------------------------------------------------------------
  // Output port registers
  // ------------------------------------------------------------

  // vtx_ready is registered here, so a record goes out only when the port
  // was ready two cycles before, and every cycle with vtx_valid high is a
  // transfer. The receiver keeps room for two records after lowering ready.
  assign send         = output_valid && vtx_ready_q;
  assign output_ready = send;
  assign finishing    = (state == STREAM_FINISH) && !output_valid;
  assign busy_next    = ((state != STREAM_IDLE) && !finishing) || start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vtx_valid <= 1'b0;
      vtx_last  <= 1'b0;
      vtx_abort <= 1'b0;
    end else begin
      vtx_valid <= send;
      if (send) begin
        vtx_last  <= output_data[128];
        vtx_abort <= output_data[129];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      vtx_data <= output_data[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      str_credit   <= 1'b0;
      sts_busy     <= 1'b0;
      sts_done     <= 1'b0;
      sts_error    <= ERROR_NONE;
      sts_vertices <= '0;
    end else begin
      str_credit <= credit;
      sts_busy   <= busy_next;
      sts_done   <= finishing;
      if (finishing) begin
        sts_error <= error_code;
      end
      if (start) begin
        sts_vertices <= '0;
      end else if (vtx_valid && !vtx_abort && (sts_vertices != 16'hFFFF)) begin
        sts_vertices <= sts_vertices + 1'b1;
      end
    end
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------

  // Reconstruction runs only with room in the output queue
  a_output_room : assert property (@(posedge clk) disable iff (!reset_n)
    output_in_valid |-> output_in_ready);

endmodule
