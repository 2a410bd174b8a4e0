// ============================================================
// gdec_lane_issue.sv : meshlet queue and symbol issue
// ============================================================

module gdec_lane_issue
  import gdec_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       clear,
  input  logic       advance,
  input  logic [1:0] layout,
  input  logic       mesh_valid,
  output logic       mesh_ready,
  input  logic [6:0] mesh_vertices,
  input  logic [6:0] mesh_words,
  input  logic       mesh_end,
  output logic       issue_symbol,
  output logic       issue_init,
  output logic       issue_end,
  output logic       issue_check,
  output logic       issue_vertex_end,
  output logic [6:0] issue_words,
  output logic [2:0] issue_channel
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FIRST,
    PHASE_INIT,
    PHASE_RUN,
    PHASE_DONE
  } phase_t;

  typedef struct packed {
    logic       stream_end;
    logic [6:0] vertices;
    logic [6:0] words;
  } entry_t;

  phase_t     phase;
  phase_t     phase_next;
  phase_t     phase_after;
  logic       accepting;
  entry_t     queue [2];
  logic [1:0] queue_count;
  logic       first_entry;
  logic       accept;
  logic       absorb;
  logic       push;
  logic       pop;
  logic       take;
  logic [1:0] queue_count_next;
  logic       push_index;
  entry_t     incoming;
  entry_t     head;
  logic       head_valid;
  logic [2:0] ring_turn;
  logic [2:0] next_turn;
  logic       turn;
  logic [6:0] vertices;
  logic [6:0] vertices_next;
  logic [2:0] channel;
  logic [2:0] channel_after;
  logic [2:0] init_left;

  // ------------------------------------------------------------
  // Meshlet queue
  // ------------------------------------------------------------

  // After the first entry, a meshlet without vertices or words for this
  // lane changes nothing and is dropped here, so it costs no ring turn.
  assign incoming.stream_end = mesh_end;
  assign incoming.vertices   = mesh_vertices;
  assign incoming.words      = mesh_words;

  assign accept = mesh_valid & mesh_ready;
  assign absorb = ~first_entry & ~mesh_end & (mesh_vertices == 7'd0) & (mesh_words == 7'd0);
  assign push   = accept & ~absorb;
  assign pop    = advance & take;

  assign head       = queue[0];
  assign head_valid = queue_count != 2'd0;

  assign queue_count_next = queue_count + (push ? 2'd1 : 2'd0) - (pop ? 2'd1 : 2'd0);
  assign push_index       = queue_count_next == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || clear || start) begin
      queue_count <= '0;
      mesh_ready  <= 1'b0;
      first_entry <= 1'b1;
    end else begin
      queue_count <= queue_count_next;
      mesh_ready  <= accepting & (queue_count_next != 2'd2);
      if (accept) begin
        first_entry <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue[1];
    end
    if (push) begin
      queue[push_index] <= incoming;
    end
  end

  // ------------------------------------------------------------
  // Ring turn
  // ------------------------------------------------------------

  // ring_turn names the coder state now leaving C5 for C0. A symbol may
  // only go to the state whose turn it is, and one missed turn costs a
  // whole revolution of the ring.
  assign turn = ring_turn == next_turn;

  always_comb begin
    case (channel)
      3'd3:    channel_after = layout[0] ? 3'd4 : (layout[1] ? 3'd6 : 3'd0);
      3'd5:    channel_after = layout[1] ? 3'd6 : 3'd0;
      3'd7:    channel_after = 3'd0;
      default: channel_after = channel + 3'd1;
    endcase
  end

  // ------------------------------------------------------------
  // Issue decision
  // ------------------------------------------------------------

  always_comb begin
    phase_next       = phase;
    take             = 1'b0;
    vertices_next    = vertices;
    issue_symbol     = 1'b0;
    issue_init       = 1'b0;
    issue_end        = 1'b0;
    issue_check      = 1'b0;
    issue_vertex_end = 1'b0;
    issue_words      = '0;
    issue_channel    = channel;

    case (phase)
      PHASE_FIRST: begin
        if (head_valid) begin
          take = 1'b1;
          if (head.stream_end) begin
            issue_end  = 1'b1;
            phase_next = PHASE_DONE;
          end else begin
            issue_init    = 1'b1;
            issue_words   = head.words;
            vertices_next = head.vertices;
            phase_next    = PHASE_INIT;
          end
        end
      end

      PHASE_INIT: begin
        issue_init = 1'b1;
        if (init_left == 3'd0) begin
          issue_check = vertices == 7'd0;
          phase_next  = PHASE_RUN;
        end
      end

      PHASE_RUN: begin
        if (vertices != 7'd0) begin
          if (turn) begin
            issue_symbol     = 1'b1;
            issue_vertex_end = channel_after == 3'd0;
            issue_check      = issue_vertex_end & (vertices == 7'd1);
            if (issue_vertex_end) begin
              vertices_next = vertices - 7'd1;
            end
          end
        end else if (head_valid) begin
          take = 1'b1;
          if (head.stream_end) begin
            issue_end  = 1'b1;
            phase_next = PHASE_DONE;
          end else begin
            issue_words   = head.words;
            vertices_next = head.vertices;
            // A vertex never ends on its mode symbol. The first symbol of
            // the new meshlet can therefore go out in the same slot.
            if (head.vertices == 7'd0) begin
              issue_check = 1'b1;
            end else if (turn) begin
              issue_symbol = 1'b1;
            end
          end
        end
      end

      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------
  // Issue state
  // ------------------------------------------------------------

  always_comb begin
    if (start) begin
      phase_after = PHASE_FIRST;
    end else if (advance) begin
      phase_after = phase_next;
    end else begin
      phase_after = phase;
    end
  end

  assign accepting = (phase_after != PHASE_IDLE) & (phase_after != PHASE_DONE);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      phase     <= PHASE_IDLE;
      ring_turn <= '0;
      next_turn <= '0;
      vertices  <= '0;
      channel   <= '0;
      init_left <= '0;
    end else if (start) begin
      phase     <= phase_after;
      vertices  <= '0;
      channel   <= '0;
    end else if (advance) begin
      phase     <= phase_after;
      vertices  <= vertices_next;
      ring_turn <= (ring_turn == 3'(STATES - 1)) ? 3'd0 : ring_turn + 3'd1;
      if (issue_symbol) begin
        channel <= channel_after;
      end
      if (issue_symbol || issue_init) begin
        next_turn <= (ring_turn == 3'(STATES - 1)) ? 3'd0 : ring_turn + 3'd1;
      end
      if (phase == PHASE_FIRST) begin
        init_left <= 3'(START_CHUNKS - 2);
      end else if (issue_init) begin
        init_left <= init_left - 3'd1;
      end
    end
  end

endmodule
