// ============================================================
// gdec_pkg.sv : shared types and constants
// ============================================================

package gdec_pkg;

  // ------------------------------------------------------------
  // Stream format
  // ------------------------------------------------------------

  // Lanes per slice, set from trial synthesis to bring a slice nearest its
  // planned 70,000 cells; the stream format depends on it.
  localparam int SLICE_LANES     = 3;

  localparam int FREQUENCIES     = 15;
  localparam int CONTEXTS        = 64;
  localparam int CONTEXT_BITS    = 256;
  localparam int MAX_VERTICES    = 64;
  localparam int MAX_MESH_WORDS  = 64;
  localparam int COUNT_LIMIT     = 32;
  localparam int STATES          = 6;
  localparam int START_CHUNKS    = 6;

  // ------------------------------------------------------------
  // Error codes
  // ------------------------------------------------------------

  localparam logic [2:0] ERROR_NONE           = 3'd0;
  localparam logic [2:0] ERROR_VERTEX_COUNT   = 3'd1;
  localparam logic [2:0] ERROR_MESH_WORDS     = 3'd2;
  localparam logic [2:0] ERROR_BEYOND_LENGTH  = 3'd3;
  localparam logic [2:0] ERROR_CHUNK_OVERRUN  = 3'd4;
  localparam logic [2:0] ERROR_PART_TOO_LONG  = 3'd5;
  localparam logic [2:0] ERROR_READ_RESPONSE  = 3'd6;
  localparam logic [2:0] ERROR_ABORT          = 3'd7;

  // ------------------------------------------------------------
  // Decoded vertex from one lane
  // ------------------------------------------------------------

  // Index c of cls and raw is channel c. Raw bits are right-aligned
  // and absent channels hold zero.
  typedef struct packed {
    logic [7:1][15:0] raw;
    logic [7:1][3:0]  cls;
    logic [3:0]       mode;
  } vertex_record_t;

  // ------------------------------------------------------------
  // Lane internals
  // ------------------------------------------------------------

  // Frequency i is the scaled probability that the class exceeds i.
  typedef struct packed {
    logic [5:0]        count;
    logic [14:0][14:0] frequency;
  } context_t;

  typedef struct packed {
    logic [15:0] range;
    logic [31:0] window;
    logic [4:0]  bits;
    logic [2:0]  bucket;
  } coder_state_t;

  typedef struct packed {
    logic       symbol;
    logic       init;
    logic       stream_end;
    logic       check;
    logic [6:0] words;
    logic [2:0] channel;
    logic       vertex_end;
    logic [5:0] address;
  } lane_slot_t;

  localparam lane_slot_t LANE_SLOT_EMPTY = '0;

  function automatic context_t initial_context();
    context_t value;
    value.count = '0;
    for (int i = 0; i < FREQUENCIES; i++) begin
      value.frequency[i] = 15'(32768 - 2048 * (i + 1));
    end
    return value;
  endfunction

  function automatic logic [CONTEXT_BITS-1:0] context_to_word(context_t value);
    logic [CONTEXT_BITS-1:0] word;
    word = '0;
    for (int i = 0; i < FREQUENCIES; i++) begin
      word[16*i +: 15] = value.frequency[i];
    end
    word[245:240] = value.count;
    return word;
  endfunction

  function automatic context_t word_to_context(logic [CONTEXT_BITS-1:0] word);
    context_t value;
    for (int i = 0; i < FREQUENCIES; i++) begin
      value.frequency[i] = word[16*i +: 15];
    end
    value.count = word[245:240];
    return value;
  endfunction

  function automatic logic [2:0] bucket_of(logic [3:0] class_value);
    logic [2:0] bucket;
    if (class_value < 4'd4) begin
      bucket = class_value[2:0];
    end else if (class_value < 4'd6) begin
      bucket = 3'd4;
    end else if (class_value < 4'd8) begin
      bucket = 3'd5;
    end else if (class_value < 4'd11) begin
      bucket = 3'd6;
    end else begin
      bucket = 3'd7;
    end
    return bucket;
  endfunction

  // Channel 0 carries the prediction mode and has no raw bits
  function automatic logic [4:0] raw_length(logic [2:0] channel, logic [3:0] class_value);
    logic [4:0] length;
    if (channel == 3'd0 || class_value == 4'd0) begin
      length = 5'd0;
    end else if (class_value == 4'd15) begin
      length = 5'd16;
    end else begin
      length = {1'b0, class_value} - 5'd1;
    end
    return length;
  endfunction

endpackage
