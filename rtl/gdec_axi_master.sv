// ============================================================
// gdec_axi_master.sv : AXI read master and per-slice stream control
// ============================================================
module gdec_axi_master (
  input  logic             clk,
  input  logic             rst_n,

  // Read address channel
  output logic             arvalid,
  input  logic             arready,
  output logic [39:0]      araddr,
  output logic [1:0]       arid,

  // Read data channel
  input  logic             rvalid,
  output logic             rready,
  input  logic [255:0]     rdata,
  input  logic [1:0]       rid,
  input  logic [1:0]       rresp,
  input  logic             rlast,

  // Commands from the register file
  input  logic [3:0]       command_valid,
  input  logic [3:0]       command_start,
  input  logic [3:0]       command_abort,
  input  logic [3:0][32:0] command_base,
  input  logic [3:0][19:0] command_lines,
  input  logic [3:0][1:0]  command_layout,

  // Slice stations
  output logic [3:0]       cfg_start,
  output logic [3:0]       cfg_abort,
  output logic [3:0][19:0] cfg_lines,
  output logic [3:0][1:0]  cfg_layout,
  input  logic [3:0]       credit,
  input  logic [3:0]       slice_busy,
  input  logic [3:0]       slice_done,
  input  logic [3:0][2:0]  slice_error,

  // Beat FIFOs
  output logic [3:0]       fifo_write,
  output logic [255:0]     fifo_data,
  output logic [3:0]       fifo_flush,
  input  logic [3:0][3:0]  fifo_count,

  // Status and counter events
  output logic [3:0]       stream_busy,
  output logic [3:0]       stream_done,
  output logic [3:0][2:0]  stream_error,
  output logic             burst_accepted,
  output logic             rready_low
);

  localparam logic [7:0] BUFFER_WORDS = 8'd128;
  localparam logic [7:0] BURST_WORDS  = 8'd16;
  localparam logic [3:0] FIFO_DEPTH   = 4'd8;

  // A slice's next handshake may come 16 cycles after its last one. The
  // handshake is seen a cycle late, and eligibility, selection and the
  // address register take three more.
  localparam logic [3:0] SPACING      = 4'd11;

  // Response station
  logic             beat_valid;
  logic             beat_ready;
  logic [255:0]     beat_data;
  logic [1:0]       beat_id;
  logic [1:0]       beat_resp;
  logic             beat_last;
  logic             beat_taken;
  logic [3:0]       beat_for;
  logic [3:0]       beat_owned;
  logic [3:0]       room;
  logic             rready_next;

  // Address channel
  logic             arvalid_seen;
  logic             arready_seen;
  logic             handshake;
  logic             port_free;
  logic [1:0]       issue_pointer;
  logic [3:0]       eligible;
  logic             issue;
  logic [1:0]       choice_slice;
  logic             choice_valid;
  logic             selected_valid;
  logic [1:0]       selected_slice;
  logic [1:0]       issue_slice;
  logic [3:0]       issue_for;
  logic [32:0]      address_line;

  // Streams
  logic [3:0]       active;
  logic [3:0]       ended;
  logic [3:0]       finished;
  logic [3:0]       aborted;
  logic [3:0]       read_failed;
  logic [3:0][2:0]  finish_code;
  logic [3:0][7:0]  credits;
  logic [3:0][19:0] lines_left;
  logic [3:0][15:0] line_low;
  logic [3:0][16:0] line_high;
  logic [3:0]       line_carry;
  logic [3:0][3:0]  spacing;
  logic [3:0][3:0]  outstanding;
  logic [3:0]       start_event;
  logic [3:0]       abort_event;
  logic [3:0]       error_event;
  logic [3:0]       finish_event;
  logic [3:0]       end_event;
  logic [3:0]       complete_event;

  // ------------------------------------------------------------
  // Read data channel
  // ------------------------------------------------------------

  // The inputs go straight into flip-flops. A beat counts as taken when
  // rvalid met the rready that the port showed at the same edge.
  always_ff @(posedge clk) begin
    beat_valid <= rvalid;
    beat_data  <= rdata;
    beat_id    <= rid;
    beat_resp  <= rresp;
    beat_last  <= rlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_ready <= 1'b0;
    else
      beat_ready <= rready;
  end

  assign beat_taken = beat_valid & beat_ready;
  assign fifo_data  = beat_data;

  // A beat whose ID has no outstanding burst is discarded.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      beat_for[s]    = beat_taken & (beat_id == 2'(s));
      beat_owned[s]  = beat_for[s] & (outstanding[s] != 4'd0);
      fifo_write[s]  = beat_owned[s] & active[s] & ~ended[s] & (beat_resp == 2'b00);
      error_event[s] = beat_owned[s] & active[s] & ~ended[s] & (beat_resp != 2'b00) & ~slice_done[s];
    end
  end

  // axi_rready comes from a register, so up to three beats can still reach
  // a FIFO once it decides: the beat in the station, the beat taken at this
  // edge and the beat taken at the next. It stays high only while every
  // FIFO has room for all three.
  always_comb begin
    for (int s = 0; s < 4; s++)
      room[s] = ({1'b0, fifo_count[s]} + {4'd0, beat_for[s]} + {4'd0, rready}) < {1'b0, FIFO_DEPTH};
  end

  assign rready_next = &room;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rready <= 1'b0;
    else
      rready <= rready_next;
  end

  assign rready_low = ~rready;

  // ------------------------------------------------------------
  // Read address channel
  // ------------------------------------------------------------

  // axi_arready only releases the address register. The handshake itself
  // is seen from flip-flops a cycle later.
  always_ff @(posedge clk) begin
    arready_seen <= arready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid      <= 1'b0;
      arvalid_seen <= 1'b0;
    end else begin
      arvalid      <= issue | (arvalid & ~arready);
      arvalid_seen <= arvalid;
    end
  end

  assign handshake      = arvalid_seen & arready_seen;
  assign burst_accepted = handshake;
  assign port_free      = ~arvalid & ~arvalid_seen;

  // Eligibility is registered to keep the issue path short.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n)
        eligible[s] <= 1'b0;
      else
        eligible[s] <= active[s] & ~ended[s] & (lines_left[s] != 20'd0) &
                       (credits[s] >= BURST_WORDS) & (spacing[s] == 4'd0) & ~issue_for[s];
    end
  end

  // Round robin, registered
  always_comb begin
    logic [1:0] slice;

    choice_slice = 2'd0;
    choice_valid = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      slice = issue_pointer + 2'(k);
      if (eligible[slice]) begin
        choice_slice = slice;
        choice_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
      selected_slice <= 2'd0;
    end else begin
      selected_valid <= choice_valid;
      selected_slice <= choice_slice;
    end
  end

  // The selection may be two cycles old. The port is busy for at least two
  // cycles after an issue, which covers its own slice, and an ended slice
  // is masked here.
  assign issue_slice = selected_slice;
  assign issue       = selected_valid & port_free & ~ended[selected_slice];

  always_comb begin
    for (int s = 0; s < 4; s++)
      issue_for[s] = issue & (issue_slice == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_line  <= 33'd0;
      arid          <= 2'd0;
      issue_pointer <= 2'd0;
    end else if (issue) begin
      address_line  <= {line_high[issue_slice], line_low[issue_slice]};
      arid          <= issue_slice;
      issue_pointer <= issue_slice + 2'd1;
    end
  end

  // Bursts are 128-byte aligned
  assign araddr = {address_line, 7'd0};

  // ------------------------------------------------------------
  // Stream events
  // ------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      start_event[s]    = command_valid[s] & command_start[s] & ~command_abort[s] &
                          ~active[s] & ~slice_busy[s];
      abort_event[s]    = command_valid[s] & command_abort[s] & active[s] & ~ended[s] & ~slice_done[s];
      finish_event[s]   = slice_done[s] & active[s] & ~finished[s];
      end_event[s]      = active[s] & ~ended[s] & (abort_event[s] | error_event[s] | finish_event[s]);
      complete_event[s] = active[s] & finished[s] & (outstanding[s] == 4'd0);
    end
  end

  assign fifo_flush = end_event;

  // ------------------------------------------------------------
  // Per-slice state
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        active[s]       <= 1'b0;
        ended[s]        <= 1'b0;
        finished[s]     <= 1'b0;
        aborted[s]      <= 1'b0;
        read_failed[s]  <= 1'b0;
        finish_code[s]  <= 3'd0;
        stream_done[s]  <= 1'b0;
        stream_error[s] <= 3'd0;
        cfg_start[s]    <= 1'b0;
        cfg_abort[s]    <= 1'b0;
        cfg_lines[s]    <= 20'd0;
        cfg_layout[s]   <= 2'd0;
        credits[s]      <= 8'd0;
        lines_left[s]   <= 20'd0;
        line_low[s]     <= 16'd0;
        line_high[s]    <= 17'd0;
        line_carry[s]   <= 1'b0;
        spacing[s]      <= 4'd0;
        outstanding[s]  <= 4'd0;
      end else begin
        cfg_start[s] <= start_event[s];
        cfg_abort[s] <= abort_event[s] | error_event[s];

        // Start
        if (start_event[s]) begin
          active[s]       <= 1'b1;
          ended[s]        <= 1'b0;
          finished[s]     <= 1'b0;
          aborted[s]      <= 1'b0;
          read_failed[s]  <= 1'b0;
          stream_done[s]  <= 1'b0;
          stream_error[s] <= 3'd0;
          cfg_lines[s]    <= command_lines[s];
          cfg_layout[s]   <= command_layout[s];
          lines_left[s]   <= command_lines[s];
        end

        // End of the stream's fetching
        if (end_event[s])
          ended[s] <= 1'b1;
        if (abort_event[s] | error_event[s])
          aborted[s] <= 1'b1;
        if (error_event[s])
          read_failed[s] <= 1'b1;

        // The slice answers an abort with code 7, which becomes 6 when a read
        // response caused it. A slice that ended on its own before the abort
        // arrived keeps its own code.
        if (finish_event[s]) begin
          finished[s] <= 1'b1;
          if (aborted[s] && slice_error[s] == 3'd7)
            finish_code[s] <= read_failed[s] ? 3'd6 : 3'd7;
          else
            finish_code[s] <= slice_error[s];
        end

        // Fully ended once no burst of its ID is outstanding
        if (complete_event[s]) begin
          active[s]       <= 1'b0;
          stream_done[s]  <= 1'b1;
          stream_error[s] <= finish_code[s];
        end

        // Credits in free stream-buffer words
        if (start_event[s])
          credits[s] <= BUFFER_WORDS;
        else if (issue_for[s])
          credits[s] <= credits[s] - BURST_WORDS + {7'd0, credit[s] & active[s]};
        else
          credits[s] <= credits[s] + {7'd0, credit[s] & active[s]};

        // Lines
        if (issue_for[s])
          lines_left[s] <= lines_left[s] - 20'd1;

        // Line address: the upper part takes the carry a cycle after the
        // issue, well before the slice's next burst.
        if (start_event[s]) begin
          line_low[s]   <= command_base[s][15:0];
          line_high[s]  <= command_base[s][32:16];
          line_carry[s] <= 1'b0;
        end else begin
          if (issue_for[s])
            {line_carry[s], line_low[s]} <= {1'b0, line_low[s]} + 17'd1;
          else
            line_carry[s] <= 1'b0;
          line_high[s] <= line_high[s] + {16'd0, line_carry[s]};
        end

        // Spacing: held while the burst waits in the address register, then
        // counted from its handshake
        if (issue_for[s])
          spacing[s] <= 4'd15;
        else if (handshake && arid == 2'(s))
          spacing[s] <= SPACING;
        else if (spacing[s] != 4'd0 && !(arvalid && arid == 2'(s)))
          spacing[s] <= spacing[s] - 4'd1;

        // Outstanding bursts, counted from the issue to the last beat
        outstanding[s] <= outstanding[s] + {3'd0, issue_for[s]} - {3'd0, beat_owned[s] & beat_last};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++)
      stream_busy[s] = active[s] | slice_busy[s];
  end

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------

  credits_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                      credits[0] <= BUFFER_WORDS && credits[1] <= BUFFER_WORDS &&
                                      credits[2] <= BUFFER_WORDS && credits[3] <= BUFFER_WORDS);

endmodule
