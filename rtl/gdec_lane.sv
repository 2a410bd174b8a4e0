// ============================================================
// gdec_lane.sv : six-state range-decoder lane
// ============================================================

module gdec_lane
  import gdec_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           start,
  input  logic           flush,
  input  logic [1:0]     layout,
  input  logic           mesh_valid,
  output logic           mesh_ready,
  input  logic [6:0]     mesh_vertices,
  input  logic [6:0]     mesh_words,
  input  logic           mesh_end,
  input  logic           word_valid,
  output logic           word_ready,
  input  logic [63:0]    word_data,
  output logic           vert_valid,
  input  logic           vert_ready,
  output vertex_record_t vert_data,
  output logic           error,
  output logic [2:0]     error_code,
  output logic           idle
);

  // ------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------

  logic start_held;
  logic flush_held;
  logic clock_enable;
  logic lane_clk;
  logic active;

  // Start and flush are registered on the free-running clock. The gated
  // logic sees them one cycle late, once its clock has been enabled.
  // The gate is held open during reset so that every gated register resets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_held   <= 1'b0;
      flush_held   <= 1'b0;
      clock_enable <= 1'b1;
    end else begin
      start_held   <= start;
      flush_held   <= flush;
      clock_enable <= start | start_held | flush | flush_held | active;
    end
  end

  gdec_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // ------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------

  logic clear;

  lane_slot_t slot_c0;
  lane_slot_t slot_c1;
  lane_slot_t slot_c2;
  lane_slot_t slot_c3;
  lane_slot_t slot_c4;
  lane_slot_t slot_c5;
  lane_slot_t slot_issue;

  coder_state_t state_c0;
  coder_state_t state_c1;
  coder_state_t state_c2;
  coder_state_t state_c3;
  coder_state_t state_c4;
  coder_state_t state_c5;
  coder_state_t state_next;

  context_t word_c1;
  context_t word_c2;
  context_t word_c3;
  context_t word_c4;
  context_t word_c5;
  context_t word_adapted;

  logic [14:0][15:0] bound_c2;
  logic [14:0][15:0] bound_c3;
  logic [14:0]       above_c3;
  logic [3:0]        class_c3;
  logic [15:0]       high_c3;
  logic [15:0]       low_c3;
  logic [14:0]       above_c4;
  logic [3:0]        class_c4;
  logic [15:0]       high_c4;
  logic [15:0]       low_c4;
  logic [15:0]       difference_c4;
  logic [3:0]        shift_c4;
  logic [31:0]       window_c4;
  logic              refill_c4;
  logic [3:0]        class_c5;
  logic [15:0]       difference_c5;
  logic [3:0]        shift_c5;
  logic [31:0]       window_c5;
  logic              refill_c5;
  logic [15:0]       range_renormalized;
  logic [31:0]       window_renormalized;
  logic [4:0]        bits_renormalized;

  logic        issue_symbol;
  logic        issue_init;
  logic        issue_end;
  logic        issue_check;
  logic        issue_vertex_end;
  logic [6:0]  issue_words;
  logic [2:0]  issue_channel;

  logic        stall;
  logic        advance;
  logic        halted;
  logic        overrun;
  logic        stream_done;
  logic [1:0]  need_c5;
  logic        chunk_wait;
  logic        output_wait;
  logic [15:0] chunk_first;
  logic [15:0] chunk_second;
  logic [15:0] chunk_refill;
  logic        short_one;
  logic        short_two;
  logic        raw_take_c5;
  logic [15:0] raw_c5;
  logic        vertex_full;
  logic        vertex_empty;

  logic [5:0]          read_address;
  logic [255:0]        read_data;
  logic                read_enable;
  logic                write_enable;
  logic [255:0]        write_data;
  logic [CONTEXTS-1:0] context_valid;
  logic                forward;
  logic                initialized;

  assign clear = start_held | flush_held;

  // ------------------------------------------------------------
  // Stall
  // ------------------------------------------------------------

  // Every term is a register or a small function of registers. The stall
  // settles early and has most of the cycle to fan out.
  assign need_c5 = slot_c5.symbol ? 2'(raw_take_c5) + 2'(refill_c5) : 2'(slot_c5.init);

  assign chunk_wait  = ((need_c5 != 2'd0) & short_one) | ((need_c5 == 2'd2) & short_two);
  assign output_wait = slot_c5.symbol & vertex_full;
  assign stall       = ~active | halted | overrun | chunk_wait | output_wait;
  assign advance     = ~stall;

  // ------------------------------------------------------------
  // Lane activity
  // ------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (!rst_n || flush_held) begin
      active      <= 1'b0;
      stream_done <= 1'b0;
    end else if (start_held) begin
      active      <= 1'b1;
      stream_done <= 1'b0;
    end else begin
      if (advance && slot_c5.stream_end) begin
        stream_done <= 1'b1;
      end
      if (stream_done && vertex_empty) begin
        active <= 1'b0;
      end
    end
  end

  assign idle = ~active & ~start_held;

  // ------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------

  gdec_lane_issue u_issue (
    .clk              (lane_clk),
    .rst_n            (rst_n),
    .start            (start_held),
    .clear            (flush_held),
    .advance          (advance),
    .layout           (layout),
    .mesh_valid       (mesh_valid),
    .mesh_ready       (mesh_ready),
    .mesh_vertices    (mesh_vertices),
    .mesh_words       (mesh_words),
    .mesh_end         (mesh_end),
    .issue_symbol     (issue_symbol),
    .issue_init       (issue_init),
    .issue_end        (issue_end),
    .issue_check      (issue_check),
    .issue_vertex_end (issue_vertex_end),
    .issue_words      (issue_words),
    .issue_channel    (issue_channel)
  );

  // Slot entering C0
  // A slot without a symbol reads a word other than the one written at
  // the same edge, because the macro gives no data for that read.
  always_comb begin
    slot_issue.symbol     = issue_symbol;
    slot_issue.init       = issue_init;
    slot_issue.stream_end = issue_end;
    slot_issue.check      = issue_check;
    slot_issue.words      = issue_words;
    slot_issue.channel    = issue_channel;
    slot_issue.vertex_end = issue_vertex_end;
    slot_issue.address    = issue_symbol ? {issue_channel, state_next.bucket} : slot_c4.address ^ 6'd1;
  end

  // ------------------------------------------------------------
  // Slot ring
  // ------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (!rst_n || clear) begin
      slot_c0 <= LANE_SLOT_EMPTY;
      slot_c1 <= LANE_SLOT_EMPTY;
      slot_c2 <= LANE_SLOT_EMPTY;
      slot_c3 <= LANE_SLOT_EMPTY;
      slot_c4 <= LANE_SLOT_EMPTY;
      slot_c5 <= LANE_SLOT_EMPTY;
    end else if (advance) begin
      slot_c0 <= slot_issue;
      slot_c1 <= slot_c0;
      slot_c2 <= slot_c1;
      slot_c3 <= slot_c2;
      slot_c4 <= slot_c3;
      slot_c5 <= slot_c4;
    end
  end

  // ------------------------------------------------------------
  // Coder state ring
  // ------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (advance) begin
      state_c0 <= state_next;
      state_c1 <= state_c0;
      state_c2 <= state_c1;
      state_c3 <= state_c2;
      state_c4 <= state_c3;
      state_c5 <= state_c4;
    end
  end

  // ------------------------------------------------------------
  // C0 and C1: context read and forwarding
  // ------------------------------------------------------------

  // While stalled the read port takes the address of the word in C1 again,
  // so that word is still on the macro outputs when the stall ends.
  // The macro enables also follow reset. This keeps the macros quiet in
  // the first edges, before the lane's registers have been reset.
  assign read_address = stall ? slot_c1.address : slot_c0.address;
  assign read_enable  = rst_n & active;
  assign write_enable = rst_n & advance & slot_c5.symbol;
  assign write_data   = context_to_word(word_c5);

  for (genvar k = 0; k < 4; k++) begin : g_context
    gdec_context_ram u_context_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*k +: 64]),
      .write_enable  (write_enable),
      .write_address (slot_c5.address),
      .write_data    (write_data[64*k +: 64])
    );
  end

  // A word is initialized when it is first written in the stream, and
  // until then every read of it gives the initial model.
  always_ff @(posedge lane_clk) begin
    if (!rst_n || start_held) begin
      context_valid <= '0;
    end else if (write_enable) begin
      context_valid[slot_c5.address] <= 1'b1;
    end
  end

  // At four channels a context is read one edge before its previous
  // adaptation is written, and the word in C5 replaces the stale one.
  assign forward     = slot_c5.symbol & (slot_c1.address == slot_c5.address);
  assign initialized = context_valid[slot_c1.address];

  always_comb begin
    if (forward) begin
      word_c1 = word_c5;
    end else if (initialized) begin
      word_c1 = word_to_context(read_data);
    end else begin
      word_c1 = initial_context();
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance) begin
      word_c2 <= word_c1;
    end
  end

  // ------------------------------------------------------------
  // C2: bounds
  // ------------------------------------------------------------

  gdec_lane_bounds u_bounds (
    .range        (state_c2.range),
    .context_word (word_c2),
    .bound        (bound_c2)
  );

  always_ff @(posedge lane_clk) begin
    if (advance) begin
      word_c3  <= word_c2;
      bound_c3 <= bound_c2;
    end
  end

  // ------------------------------------------------------------
  // C3: compares and symbol select
  // ------------------------------------------------------------

  gdec_lane_select u_select (
    .range      (state_c3.range),
    .window_top (state_c3.window[31:16]),
    .bound      (bound_c3),
    .above      (above_c3),
    .symbol     (class_c3),
    .high       (high_c3),
    .low        (low_c3)
  );

  always_ff @(posedge lane_clk) begin
    if (advance) begin
      word_c4  <= word_c3;
      above_c4 <= above_c3;
      class_c4 <= class_c3;
      high_c4  <= high_c3;
      low_c4   <= low_c3;
    end
  end

  // ------------------------------------------------------------
  // C4: range update and adaptation
  // ------------------------------------------------------------

  gdec_lane_update u_update (
    .high           (high_c4),
    .low            (low_c4),
    .window         (state_c4.window),
    .bits           (state_c4.bits),
    .difference     (difference_c4),
    .shift          (shift_c4),
    .window_reduced (window_c4),
    .refill         (refill_c4)
  );

  gdec_lane_adapt u_adapt (
    .context_word (word_c4),
    .above        (above_c4),
    .adapted      (word_adapted)
  );

  always_ff @(posedge lane_clk) begin
    if (advance) begin
      word_c5       <= word_adapted;
      class_c5      <= class_c4;
      difference_c5 <= difference_c4;
      shift_c5      <= shift_c4;
      window_c5     <= window_c4;
      refill_c5     <= refill_c4;
    end
  end

  // ------------------------------------------------------------
  // C5: renormalize, refill and next context
  // ------------------------------------------------------------

  // Words stop once the stream end has retired. The ready is then already
  // low when the gated clock stops.
  gdec_lane_chunks u_chunks (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .enable       (active & ~stream_done),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_data    (word_data),
    .take         (advance ? need_c5 : 2'd0),
    .chunk_first  (chunk_first),
    .chunk_second (chunk_second),
    .short_one    (short_one),
    .short_two    (short_two)
  );

  gdec_lane_raw u_raw (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .advance    (advance),
    .symbol_c4  (slot_c4.symbol),
    .channel_c4 (slot_c4.channel),
    .class_c4   (class_c4),
    .symbol_c5  (slot_c5.symbol),
    .chunk      (chunk_first),
    .take_c5    (raw_take_c5),
    .raw_c5     (raw_c5)
  );

  // The raw-bit reader takes its chunk ahead of the state's refill
  assign chunk_refill = raw_take_c5 ? chunk_second : chunk_first;

  gdec_lane_renorm u_renorm (
    .difference     (difference_c5),
    .shift          (shift_c5),
    .window_reduced (window_c5),
    .bits           (state_c5.bits),
    .refill         (refill_c5),
    .chunk          (chunk_refill),
    .range_next     (range_renormalized),
    .window_next    (window_renormalized),
    .bits_next      (bits_renormalized)
  );

  always_comb begin
    if (slot_c5.symbol) begin
      state_next.range  = range_renormalized;
      state_next.window = window_renormalized;
      state_next.bits   = bits_renormalized;
      state_next.bucket = bucket_of(class_c5);
    end else if (slot_c5.init) begin
      state_next.range  = 16'h8000;
      state_next.window = {chunk_first, 16'd0};
      state_next.bits   = 5'd0;
      state_next.bucket = 3'd0;
    end else begin
      state_next = state_c5;
    end
  end

  // ------------------------------------------------------------
  // Meshlet chunk rule
  // ------------------------------------------------------------

  gdec_lane_check u_check (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .advance    (advance),
    .words_c4   (slot_c4.words),
    .check_c5   (slot_c5.check),
    .need_c5    (need_c5),
    .overrun    (overrun),
    .halted     (halted),
    .error      (error),
    .error_code (error_code)
  );

  // ------------------------------------------------------------
  // Vertex output
  // ------------------------------------------------------------

  gdec_lane_vertices u_vertices (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .write       (advance & slot_c5.symbol),
    .channel     (slot_c5.channel),
    .class_value (class_c5),
    .raw         (raw_c5),
    .vertex_end  (slot_c5.vertex_end),
    .full        (vertex_full),
    .empty       (vertex_empty),
    .vert_valid  (vert_valid),
    .vert_ready  (vert_ready),
    .vert_data   (vert_data)
  );

  // ------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------

  // Only a four-channel layout reads a context before its write lands
  a_forward_distance : assert property (@(posedge lane_clk) disable iff (!rst_n)
    !(forward && slot_c1.symbol) || (layout == 2'b00));

  a_forward_word : assert property (@(posedge lane_clk) disable iff (!rst_n)
    !forward || (word_c1 == word_c5));

  // No symbol between C1 and C5 shares the context of the one in C1
  a_context_distance : assert property (@(posedge lane_clk) disable iff (!rst_n)
    !slot_c1.symbol
    || !((slot_c2.symbol && slot_c2.address == slot_c1.address)
      || (slot_c3.symbol && slot_c3.address == slot_c1.address)
      || (slot_c4.symbol && slot_c4.address == slot_c1.address)));

  a_write_read_apart : assert property (@(posedge lane_clk) disable iff (!rst_n)
    !write_enable || (read_address != slot_c5.address));

  a_stall_rereads : assert property (@(posedge lane_clk) disable iff (!rst_n)
    !stall || ((read_address == slot_c1.address) && !write_enable));

  a_select_thermometer : assert property (@(posedge lane_clk) disable iff (!rst_n)
    !slot_c3.symbol || ((above_c3[14:1] & ~above_c3[13:0]) == 14'd0));

endmodule
