// ============================================================
// gdec_splitter.sv : header parser and lane word distribution
// ============================================================
module gdec_splitter #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic                        flush,
  input  logic [19:0]                 lines,

  // Stream buffer
  input  logic [8:0]                  write_position,
  output logic                        read_enable,
  output logic [6:0]                  read_address,
  input  logic [63:0]                 read_data,
  output logic [LANES:0][8:0]         consumer_position,

  // Lanes
  output logic [LANES-1:0]            mesh_valid,
  input  logic [LANES-1:0]            mesh_ready,
  output logic [LANES-1:0][6:0]       mesh_vertices,
  output logic [LANES-1:0][6:0]       mesh_words,
  output logic [LANES-1:0]            mesh_end,
  output logic [LANES-1:0]            word_valid,
  input  logic [LANES-1:0]            word_ready,
  output logic [LANES-1:0][63:0]      word_data,

  // Reconstruction
  output logic                        entry_valid,
  input  logic                        entry_ready,
  output logic [1:0]                  entry_kind,
  output logic [6:0]                  entry_value
);

  import gdec_pkg::*;

  localparam int REQUESTERS       = LANES + 1;
  localparam int HEADER           = LANES;
  localparam int TAG_BITS         = $clog2(REQUESTERS);
  localparam int WORD_DEPTH       = 2;
  localparam int RESERVE_BITS     = $clog2(WORD_DEPTH + 1);
  localparam int MESH_DEPTH       = 2;
  localparam int DESCRIPTOR_DEPTH = 2;
  localparam int ENTRY_DEPTH      = 8;
  localparam int DESCRIPTOR_BITS  = 9 + 7 + 7 * LANES;

  localparam logic [1:0] ENTRY_VERTICES = 2'd0;
  localparam logic [1:0] ENTRY_END      = 2'd1;
  localparam logic [1:0] ENTRY_ERROR    = 2'd2;

  typedef enum logic [1:0] {
    PARSE_STOPPED,
    PARSE_FETCH,
    PARSE_WAIT,
    PARSE_FAULT
  } parse_state_t;

  // ------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------

  parse_state_t                 parse_state;
  logic [23:0]                  header_index;
  logic [23:0]                  remaining_words;
  logic                         header_loaded;
  logic [63:0]                  header_word;
  logic                         parsed_valid;
  logic [6:0]                   parsed_vertices;
  logic [LANES-1:0][6:0]        parsed_parts;
  logic [LANES-1:0][6:0]        parsed_lane_vertices;
  logic [LANES-1:0][6:0]        parsed_lane_words;
  logic [2:0]                   parsed_fault;
  logic [2:0]                   fault_code;
  logic [LANES-1:0]             lane_empty;
  logic [LANES-1:0]             lane_short;
  logic [LANES-1:0]             lane_long;
  logic                         first_meshlet;
  logic [9:0]                   parsed_size;
  logic                         parsed_end;
  logic [2:0]                   parsed_error;
  logic [9:0]                   part_sum;
  logic                         beyond_length;
  logic [2:0]                   final_error;
  logic                         queues_ready;
  logic                         parse_push;
  logic                         parse_good;
  logic                         fault_push;
  logic                         limit_push;

  logic [REQUESTERS-1:0]        request;
  logic [REQUESTERS-1:0]        grant;
  logic [TAG_BITS-1:0]          last_grant;
  logic [REQUESTERS-1:0][8:0]   request_position;
  logic                         return_valid;
  logic [TAG_BITS-1:0]          read_tag;
  logic [TAG_BITS-1:0]          return_tag;

  logic [LANES-1:0]             mesh_in_ready;
  logic [LANES-1:0]             descriptor_in_ready;
  logic                         entry_in_ready;
  logic                         entry_push;
  logic [1:0]                   entry_push_kind;
  logic [6:0]                   entry_push_value;

  logic [LANES-1:0]                      descriptor_valid;
  logic [LANES-1:0]                      descriptor_pop;
  logic [LANES-1:0][DESCRIPTOR_BITS-1:0] descriptor_data;
  logic [DESCRIPTOR_BITS-1:0]            descriptor_push_data;

  logic [LANES-1:0]                   walker_active;
  logic [LANES-1:0][8:0]              walker_address;
  logic [LANES-1:0][8:0]              walker_next_header;
  logic [LANES-1:0][6:0]              walker_round;
  logic [LANES-1:0][LANES-1:0][6:0]   walker_parts;
  logic [LANES-1:0][RESERVE_BITS-1:0] reserved;
  logic [LANES-1:0]                   word_push;
  logic [LANES-1:0]                   word_pop;
  logic [LANES-1:0]                   word_room;

  // ------------------------------------------------------------
  // Ring position helpers
  // ------------------------------------------------------------

  function automatic logic word_written(input logic [8:0] position, input logic [8:0] writer);
    logic [8:0] distance;
    distance = writer - position;
    return (distance != '0) && !distance[8];
  endfunction

  // ------------------------------------------------------------
  // Read port arbitration
  // ------------------------------------------------------------

  assign request[HEADER]          = (parse_state == PARSE_FETCH) && (remaining_words != '0) && word_written(header_index[8:0], write_position);
  assign request_position[HEADER] = header_index[8:0];

  for (genvar l = 0; l < LANES; l++) begin : g_request
    assign request[l]          = walker_active[l] && word_written(walker_address[l], write_position) && (reserved[l] != RESERVE_BITS'(WORD_DEPTH));
    assign request_position[l] = walker_address[l];
  end

  // Round robin, starting after the last requester served
  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (!found && request[i] && (TAG_BITS'(i) > last_grant)) begin
        grant[i] = 1'b1;
        found    = 1'b1;
      end
    end
    for (int i = 0; i < REQUESTERS; i++) begin
      if (!found && request[i]) begin
        grant[i] = 1'b1;
        found    = 1'b1;
      end
    end
  end

  // Address stage and return stage
  always_ff @(posedge clk) begin
    if (!rst_n || start || flush) begin
      read_enable  <= 1'b0;
      return_valid <= 1'b0;
      last_grant   <= TAG_BITS'(HEADER);
    end else begin
      read_enable  <= |grant;
      return_valid <= read_enable;
      for (int i = 0; i < REQUESTERS; i++) begin
        if (grant[i]) begin
          last_grant <= TAG_BITS'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUESTERS; i++) begin
      if (grant[i]) begin
        read_address <= request_position[i][6:0];
        read_tag     <= TAG_BITS'(i);
      end
    end
    return_tag <= read_tag;
  end

  // ------------------------------------------------------------
  // Header parse
  // ------------------------------------------------------------

  // Words of the used parts
  always_comb begin
    part_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      part_sum = part_sum + 10'(header_word[8 * l + 8 +: 7]);
    end
  end

  // A lane without a vertex in the meshlet fails the chunk rule whenever
  // its part is not empty, and in the first meshlet unless the part is the
  // two words its six start chunks need. That lane is given an empty entry
  // and the stream ends after the meshlet, so every lane fault that reaches
  // the slice lies in a meshlet where its lane has a vertex.
  assign first_meshlet = (header_index == '0);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_empty[l] = (header_word[6:0] <= 7'(l));
      lane_short[l] = lane_empty[l] && first_meshlet && (header_word[8 * l + 8 +: 7] < 7'd2);
      lane_long[l]  = lane_empty[l] && (header_word[8 * l + 8 +: 7] > (first_meshlet ? 7'd2 : 7'd0));
    end
  end

  // Checks in the order the format gives them
  always_ff @(posedge clk) begin
    if (return_valid && (return_tag == TAG_BITS'(HEADER))) begin
      header_word <= read_data;
    end
    if (header_loaded) begin
      parsed_vertices <= header_word[6:0];
      parsed_size     <= part_sum + 10'd1;
      parsed_end      <= (header_word[6:0] == 7'd0);
      for (int l = 0; l < LANES; l++) begin
        parsed_parts[l] <= header_word[8 * l + 8 +: 7];
        if (lane_empty[l]) begin
          parsed_lane_vertices[l] <= '0;
        end else begin
          parsed_lane_vertices[l] <= 7'((header_word[6:0] - 7'(l) + 7'(LANES - 1)) / 7'(LANES));
        end
        if (lane_empty[l] && (!first_meshlet || (header_word[6:0] == 7'd0))) begin
          parsed_lane_words[l] <= '0;
        end else begin
          parsed_lane_words[l] <= header_word[8 * l + 8 +: 7];
        end
      end
      if (header_word[6:0] > 7'(MAX_VERTICES)) begin
        parsed_error <= ERROR_VERTEX_COUNT;
      end else if (part_sum >= 10'(MAX_MESH_WORDS)) begin
        parsed_error <= ERROR_MESH_WORDS;
      end else begin
        parsed_error <= ERROR_NONE;
      end
      if (|lane_short) begin
        parsed_fault <= ERROR_CHUNK_OVERRUN;
      end else if (|lane_long) begin
        parsed_fault <= ERROR_PART_TOO_LONG;
      end else begin
        parsed_fault <= ERROR_NONE;
      end
    end
  end

  assign beyond_length = (24'(parsed_size) > remaining_words);

  always_comb begin
    if (parsed_end) begin
      final_error = ERROR_NONE;
    end else if (parsed_error != ERROR_NONE) begin
      final_error = parsed_error;
    end else if (beyond_length) begin
      final_error = ERROR_BEYOND_LENGTH;
    end else begin
      final_error = ERROR_NONE;
    end
  end

  assign queues_ready = (&mesh_in_ready) && (&descriptor_in_ready) && entry_in_ready;
  assign parse_push   = parsed_valid && queues_ready;
  assign parse_good   = !parsed_end && (final_error == ERROR_NONE);
  assign limit_push   = (parse_state == PARSE_FETCH) && (remaining_words == '0) && entry_in_ready;
  assign fault_push   = (parse_state == PARSE_FAULT) && entry_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      parse_state   <= PARSE_STOPPED;
      header_loaded <= 1'b0;
      parsed_valid  <= 1'b0;
    end else if (start) begin
      parse_state   <= PARSE_FETCH;
      header_loaded <= 1'b0;
      parsed_valid  <= 1'b0;
    end else begin
      header_loaded <= return_valid && (return_tag == TAG_BITS'(HEADER));

      if (header_loaded) begin
        parsed_valid <= 1'b1;
      end else if (parse_push) begin
        parsed_valid <= 1'b0;
      end

      case (parse_state)
        PARSE_FETCH: begin
          if (limit_push) begin
            parse_state <= PARSE_STOPPED;
          end else if (grant[HEADER]) begin
            parse_state <= PARSE_WAIT;
          end
        end
        PARSE_WAIT: begin
          if (parse_push) begin
            if (!parse_good) begin
              parse_state <= PARSE_STOPPED;
            end else if (parsed_fault != ERROR_NONE) begin
              parse_state <= PARSE_FAULT;
            end else begin
              parse_state <= PARSE_FETCH;
            end
          end
        end
        PARSE_FAULT: begin
          if (fault_push) begin
            parse_state <= PARSE_STOPPED;
          end
        end
        default: begin
          parse_state <= PARSE_STOPPED;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (parse_push) begin
      fault_code <= parsed_fault;
    end
  end

  // Next header and the words left in the descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_index    <= '0;
      remaining_words <= '0;
    end else if (start) begin
      header_index    <= '0;
      remaining_words <= {lines, 4'd0};
    end else if (parse_push && parse_good) begin
      header_index    <= header_index + 24'(parsed_size);
      remaining_words <= remaining_words - 24'(parsed_size);
    end
  end

  // ------------------------------------------------------------
  // Queues to the lanes and to reconstruction
  // ------------------------------------------------------------

  // A meshlet with a predicted lane fault is followed by the error entry
  always_comb begin
    entry_push       = 1'b0;
    entry_push_kind  = ENTRY_ERROR;
    entry_push_value = 7'(ERROR_BEYOND_LENGTH);
    if (limit_push) begin
      entry_push = 1'b1;
    end else if (fault_push) begin
      entry_push       = 1'b1;
      entry_push_value = 7'(fault_code);
    end else if (parse_push) begin
      entry_push = 1'b1;
      if (parsed_end) begin
        entry_push_kind  = ENTRY_END;
        entry_push_value = '0;
      end else if (final_error != ERROR_NONE) begin
        entry_push_value = 7'(final_error);
      end else begin
        entry_push_kind  = ENTRY_VERTICES;
        entry_push_value = parsed_vertices;
      end
    end
  end

  gdec_fifo #(
    .WIDTH (9),
    .DEPTH (ENTRY_DEPTH)
  ) u_entry_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (start || flush),
    .in_valid  (entry_push),
    .in_ready  (entry_in_ready),
    .in_data   ({entry_push_kind, entry_push_value}),
    .out_valid (entry_valid),
    .out_ready (entry_ready),
    .out_data  ({entry_kind, entry_value}),
    .count     ()
  );

  assign descriptor_push_data = {parsed_parts, parsed_size[6:0], header_index[8:0]};

  for (genvar l = 0; l < LANES; l++) begin : g_lane_queue
    gdec_fifo #(
      .WIDTH (15),
      .DEPTH (MESH_DEPTH)
    ) u_mesh_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (start || flush),
      .in_valid  (parse_push && (parsed_end || parse_good)),
      .in_ready  (mesh_in_ready[l]),
      .in_data   ({parsed_end, parsed_lane_words[l], parsed_lane_vertices[l]}),
      .out_valid (mesh_valid[l]),
      .out_ready (mesh_ready[l]),
      .out_data  ({mesh_end[l], mesh_words[l], mesh_vertices[l]}),
      .count     ()
    );

    gdec_fifo #(
      .WIDTH (DESCRIPTOR_BITS),
      .DEPTH (DESCRIPTOR_DEPTH)
    ) u_descriptor_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (start || flush),
      .in_valid  (parse_push && parse_good),
      .in_ready  (descriptor_in_ready[l]),
      .in_data   (descriptor_push_data),
      .out_valid (descriptor_valid[l]),
      .out_ready (descriptor_pop[l]),
      .out_data  (descriptor_data[l]),
      .count     ()
    );
  end

  // ------------------------------------------------------------
  // Lane walkers
  // ------------------------------------------------------------

  // Round r of a meshlet holds word r of every part longer than r, in lane
  // order, so the step to a lane's next word counts the later lanes still in
  // round r and the earlier lanes already in round r + 1.
  for (genvar l = 0; l < LANES; l++) begin : g_walker
    logic [8:0]            load_header;
    logic [6:0]            load_size;
    logic [LANES-1:0][6:0] load_parts;
    logic [8:0]            load_offset;
    logic [8:0]            step;
    logic                  last_word;

    assign {load_parts, load_size, load_header} = descriptor_data[l];
    assign descriptor_pop[l] = descriptor_valid[l] && !walker_active[l];
    assign last_word         = (walker_round[l] + 7'd1 == walker_parts[l][l]);

    always_comb begin
      load_offset = 9'd1;
      for (int k = 0; k < l; k++) begin
        load_offset = load_offset + 9'(load_parts[k] != '0);
      end
    end

    always_comb begin
      step = 9'd1;
      for (int k = 0; k < LANES; k++) begin
        if (k > l) begin
          step = step + 9'(walker_parts[l][k] > walker_round[l]);
        end
        if (k < l) begin
          step = step + 9'(walker_parts[l][k] > walker_round[l] + 7'd1);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || start || flush) begin
        walker_active[l]      <= 1'b0;
        walker_next_header[l] <= '0;
      end else if (descriptor_pop[l]) begin
        walker_active[l]      <= (load_parts[l] != '0);
        walker_next_header[l] <= load_header + 9'(load_size);
      end else if (grant[l] && last_word) begin
        walker_active[l] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (descriptor_pop[l]) begin
        walker_address[l] <= load_header + load_offset;
        walker_round[l]   <= '0;
        walker_parts[l]   <= load_parts;
      end else if (grant[l]) begin
        walker_address[l] <= walker_address[l] + step;
        walker_round[l]   <= walker_round[l] + 7'd1;
      end
    end

    assign consumer_position[l] = walker_active[l] ? walker_address[l] : walker_next_header[l];

    // Words granted and not yet taken by the lane
    assign word_pop[l]  = word_valid[l] && word_ready[l];
    assign word_push[l] = return_valid && (return_tag == TAG_BITS'(l));

    always_ff @(posedge clk) begin
      if (!rst_n || start || flush) begin
        reserved[l] <= '0;
      end else if (grant[l] && !word_pop[l]) begin
        reserved[l] <= reserved[l] + 1'b1;
      end else if (word_pop[l] && !grant[l]) begin
        reserved[l] <= reserved[l] - 1'b1;
      end
    end

    gdec_fifo #(
      .WIDTH (64),
      .DEPTH (WORD_DEPTH)
    ) u_word_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (start || flush),
      .in_valid  (word_push[l]),
      .in_ready  (word_room[l]),
      .in_data   (read_data),
      .out_valid (word_valid[l]),
      .out_ready (word_ready[l]),
      .out_data  (word_data[l]),
      .count     ()
    );
  end

  assign consumer_position[HEADER] = header_index[8:0];

  // ------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------

  // A word is read only into room that its lane has reserved
  a_word_room : assert property (@(posedge clk) disable iff (!rst_n)
    (word_push & ~word_room) == '0);

endmodule
