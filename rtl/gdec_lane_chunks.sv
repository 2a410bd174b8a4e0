// ============================================================
// gdec_lane_chunks.sv : lane chunk buffer, three stream words
// ============================================================

module gdec_lane_chunks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        enable,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic [1:0]  take,
  output logic [15:0] chunk_first,
  output logic [15:0] chunk_second,
  output logic        short_one,
  output logic        short_two
);

  localparam int SLOTS  = 3;
  localparam int CHUNKS = 4 * SLOTS;

  logic [SLOTS-1:0][63:0]  storage;
  logic [CHUNKS-1:0][15:0] chunks;
  logic [1:0]              write_slot;
  logic [CHUNKS-1:0]       read_first;
  logic [CHUNKS-1:0]       read_second;
  logic [CHUNKS-1:0]       read_stepped;
  logic [3:0]              level;
  logic                    accept;
  logic [3:0]              level_next;

  assign chunks = storage;
  assign accept = word_valid & word_ready;

  // Read side
  // The read pointer is one-hot. Both chunks then come from an AND-OR
  // selected by a register, with no decoder in the refill path.
  assign read_second = {read_first[CHUNKS-2:0], read_first[CHUNKS-1]};

  always_comb begin
    chunk_first  = '0;
    chunk_second = '0;

    for (int i = 0; i < CHUNKS; i++) begin
      chunk_first  = chunk_first | (read_first[i] ? chunks[i] : 16'd0);
      chunk_second = chunk_second | (read_second[i] ? chunks[i] : 16'd0);
    end
  end

  // Pointer step
  always_comb begin
    case (take)
      2'd1:    read_stepped = read_second;
      2'd2:    read_stepped = {read_first[CHUNKS-3:0], read_first[CHUNKS-1:CHUNKS-2]};
      default: read_stepped = read_first;
    endcase
  end

  assign level_next = level - 4'(take) + (accept ? 4'd4 : 4'd0);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_slot  <= '0;
      read_first  <= CHUNKS'(1);
      level       <= '0;
      word_ready  <= 1'b0;
      short_one   <= 1'b1;
      short_two   <= 1'b1;
    end else begin
      read_first  <= read_stepped;
      level       <= level_next;
      word_ready  <= enable & (level_next <= 4'(CHUNKS - 4));
      short_one   <= level_next == 4'd0;
      short_two   <= level_next < 4'd2;
      if (accept) begin
        write_slot <= (write_slot == 2'(SLOTS - 1)) ? 2'd0 : write_slot + 2'd1;
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (accept) begin
      storage[write_slot] <= word_data;
    end
  end

endmodule
