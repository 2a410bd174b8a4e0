// ============================================================
// gdec_tb_vertex.sv : vertex port sink and record checks
// ============================================================

`timescale 1ns/1ps

module gdec_tb_vertex (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cycle,
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [255:0] vtx_data,
  input  logic [1:0]   vtx_keep,
  input  logic [3:0]   vtx_slice,
  input  logic [1:0]   vtx_last,
  input  logic [1:0]   vtx_abort
);

  // ------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------

  localparam int DEPTH = 16384;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_HOLD   = 3;

  int           ready_mode    = READY_ALWAYS;
  int           ready_percent = 100;
  int           low_max       = 1;
  int           high_max      = 1;
  int           run_left      = 0;
  logic [31:0]  random_state  = 32'h2468_ACE1;

  int           errors        = 0;

  // ------------------------------------------------------------
  // Expected records and progress per slice
  // ------------------------------------------------------------

  logic [131:0] expected [0:4*DEPTH-1];

  bit           active          [4];
  int           vertex_count    [4];
  bit           closing_allowed [4];
  int           min_prefix      [4];
  int           received        [4];
  bit           closed          [4];
  int           closed_cycle    [4];
  int           first_cycle     [4];
  int           last_cycle      [4];

  int           vertices_total  = 0;
  int           beats_total     = 0;
  int           stall_cycles    = 0;
  int           half_beats      = 0;
  int           beat_cycle      [$];
  int           beat_vertices   [$];
  int           logged_vertices = 0;
  int           last_beat_cycle = 0;

  logic         valid_q;
  logic         ready_q;
  logic         rst_n_q;
  logic [255:0] data_q;
  logic [1:0]   keep_q;
  logic [3:0]   slice_q;
  logic [1:0]   last_q;
  logic [1:0]   abort_q;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR vertex port cycle %0d: %s", cycle, text);
  endfunction

  // ------------------------------------------------------------
  // Control from the sequencer
  // ------------------------------------------------------------

  task automatic seed(int value);
    random_state = 32'h85EB_CA6B ^ value;
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  task automatic set_ready(int mode, int percent, int low_longest, int high_longest);
    ready_mode    = mode;
    ready_percent = percent;
    low_max       = (low_longest  < 1) ? 1 : low_longest;
    high_max      = (high_longest < 1) ? 1 : high_longest;
    run_left      = 0;
  endtask

  task automatic load(int slice, string path, int count);
    if (count > DEPTH)
      fail($sformatf("slice %0d expects %0d records, more than the bench holds", slice, count));
    else if (count > 0)
      $readmemh(path, expected, slice * DEPTH, slice * DEPTH + count - 1);
  endtask

  // Vertices must follow the loaded list. A closing record may end the
  // stream once at least the minimum number of vertices has come.
  task automatic arm(int slice, int vertices, bit closing, int minimum);
    active[slice]          = 1'b1;
    vertex_count[slice]    = vertices;
    closing_allowed[slice] = closing;
    min_prefix[slice]      = closing ? minimum : vertices;
    received[slice]        = 0;
    closed[slice]          = 1'b0;
    closed_cycle[slice]    = -1;
    first_cycle[slice]     = -1;
    last_cycle[slice]      = -1;
  endtask

  task automatic disarm(int slice);
    active[slice] = 1'b0;
  endtask

  task automatic clear_log();
    beat_cycle.delete();
    beat_vertices.delete();
    logged_vertices = 0;
    stall_cycles    = 0;
    half_beats      = 0;
  endtask

  function automatic bit complete(int slice);
    if (!active[slice])
      return 1'b1;
    if (closing_allowed[slice])
      return closed[slice];
    return received[slice] == vertex_count[slice];
  endfunction

  function automatic bit all_complete();
    for (int s = 0; s < 4; s++)
      if (!complete(s))
        return 1'b0;
    return 1'b1;
  endfunction

  // Window from the cycle when the last of the given slices sent its first
  // vertex to the cycle when the first of them sent its last one.
  function automatic void window(input logic [3:0] slices, output int from_cycle, output int to_cycle,
                                 output int vertices);
    int start;
    int stop;
    int first;
    int last;

    start = 0;
    stop  = 32'h7FFF_FFFF;
    for (int s = 0; s < 4; s++)
      if (slices[s]) begin
        if (first_cycle[s] > start)
          start = first_cycle[s];
        if (last_cycle[s] >= 0 && last_cycle[s] < stop)
          stop = last_cycle[s];
      end

    first = -1;
    last  = -1;
    foreach (beat_cycle[i]) begin
      if (first < 0 && beat_cycle[i] >= start)
        first = i;
      if (beat_cycle[i] <= stop)
        last = i;
    end

    if (first < 0 || last <= first) begin
      from_cycle = 0;
      to_cycle   = 0;
      vertices   = 0;
    end else begin
      from_cycle = beat_cycle[first];
      to_cycle   = beat_cycle[last];
      vertices   = beat_vertices[last] - beat_vertices[first];
    end
  endfunction

  // ------------------------------------------------------------
  // Record checks
  // ------------------------------------------------------------

  function automatic void take(int half);
    int           slice;
    logic [131:0] record;
    logic [131:0] wanted;

    slice  = int'(vtx_slice[2*half +: 2]);
    record = {2'b00, vtx_abort[half], vtx_last[half], vtx_data[128*half +: 128]};

    if (!active[slice]) begin
      fail($sformatf("record %h from slice %0d, which has no stream", record, slice));
      return;
    end
    if (closed[slice]) begin
      fail($sformatf("record %h from slice %0d after its closing record", record, slice));
      return;
    end

    if (vtx_abort[half]) begin
      if (vtx_last[half] !== 1'b1 || vtx_data[128*half +: 128] !== 128'h0)
        fail($sformatf("closing record of slice %0d is %h, not data 0 with last", slice, record));
      if (!closing_allowed[slice])
        fail($sformatf("closing record from slice %0d after %0d of %0d vertices, none expected", slice,
                       received[slice], vertex_count[slice]));
      else if (received[slice] < min_prefix[slice])
        fail($sformatf("closing record from slice %0d after %0d vertices, at least %0d expected", slice,
                       received[slice], min_prefix[slice]));
      closed[slice]       = 1'b1;
      closed_cycle[slice] = int'(cycle);
      return;
    end

    vertices_total++;
    logged_vertices++;
    if (first_cycle[slice] < 0)
      first_cycle[slice] = int'(cycle);

    if (received[slice] >= vertex_count[slice]) begin
      fail($sformatf("slice %0d sent vertex %0d %h, only %0d expected", slice, received[slice], record,
                     vertex_count[slice]));
    end else begin
      wanted = expected[slice * DEPTH + received[slice]];
      if (record !== wanted)
        fail($sformatf("slice %0d record %0d is %h, expected %h", slice, received[slice], record, wanted));
    end
    received[slice]++;
    if (received[slice] == vertex_count[slice])
      last_cycle[slice] = int'(cycle);
  endfunction

  // ------------------------------------------------------------
  // Port checks and back-pressure
  // ------------------------------------------------------------

  initial begin
    for (int s = 0; s < 4; s++) begin
      active[s]          = 1'b0;
      vertex_count[s]    = 0;
      closing_allowed[s] = 1'b0;
      min_prefix[s]      = 0;
      received[s]        = 0;
      closed[s]          = 1'b0;
      closed_cycle[s]    = -1;
      first_cycle[s]     = -1;
      last_cycle[s]      = -1;
    end
    vtx_ready = 1'b1;
    valid_q   = 1'b0;
    ready_q   = 1'b0;
    rst_n_q   = 1'b0;
  end

  always @(posedge clk) begin
    if ($isunknown(vtx_valid))
      fail("vtx_valid unknown");

    if (!rst_n) begin
      if (vtx_valid === 1'b1)
        fail("vtx_valid high while rst_n is low");
      vertices_total = 0;
      beats_total    = 0;
    end else if (vtx_valid === 1'b1) begin
      if ($isunknown({vtx_keep, vtx_slice, vtx_last, vtx_abort}))
        fail("vertex port sideband unknown with vtx_valid");
      if (vtx_keep[0] !== 1'b1)
        fail($sformatf("beat with keep %b, lower half empty", vtx_keep));
      if (vtx_keep[1] === 1'b0 && (vtx_last[1] !== 1'b0 || vtx_abort[1] !== 1'b0))
        fail($sformatf("empty upper half with last %b abort %b", vtx_last[1], vtx_abort[1]));
      for (int h = 0; h < 2; h++)
        if (vtx_keep[h] && $isunknown(vtx_data[128*h +: 128]))
          fail($sformatf("half %0d of a beat unknown", h));

      if (rst_n_q && valid_q && !ready_q &&
          (vtx_data != data_q || vtx_keep != keep_q || vtx_slice != slice_q ||
           vtx_last != last_q || vtx_abort != abort_q))
        fail("vertex beat changed while waiting for vtx_ready");

      if (vtx_ready) begin
        beats_total++;
        last_beat_cycle = int'(cycle);
        if (vtx_keep != 2'b11)
          half_beats++;
        for (int h = 0; h < 2; h++)
          if (vtx_keep[h])
            take(h);
        beat_cycle.push_back(int'(cycle));
        beat_vertices.push_back(logged_vertices);
      end else begin
        stall_cycles++;
      end
    end

    if (rst_n && rst_n_q && valid_q && !ready_q && vtx_valid !== 1'b1)
      fail("vtx_valid dropped before vtx_ready");

    rst_n_q <= rst_n;
    valid_q <= vtx_valid;
    ready_q <= vtx_ready;
    data_q  <= vtx_data;
    keep_q  <= vtx_keep;
    slice_q <= vtx_slice;
    last_q  <= vtx_last;
    abort_q <= vtx_abort;

    case (ready_mode)
      READY_ALWAYS: vtx_ready <= 1'b1;
      READY_RANDOM: vtx_ready <= (random_next() % 100) < ready_percent;
      READY_HOLD:   vtx_ready <= 1'b0;
      READY_BURSTS: begin
        if (run_left == 0) begin
          if (vtx_ready)
            run_left = 1 + int'(random_next() % low_max);
          else
            run_left = 1 + int'(random_next() % high_max);
          vtx_ready <= !vtx_ready;
        end
        run_left--;
      end
      default:      vtx_ready <= 1'b1;
    endcase
  end

  always @(negedge rst_n) begin
    #0.001;
    if (vtx_valid !== 1'b0)
      fail("vtx_valid not low at once when rst_n fell");
  end

endmodule
