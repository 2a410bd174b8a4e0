// ============================================================
// gdec4_stream_read_check.sv : clock gate model with stream read check
// ============================================================

`timescale 1ns/1ps

// ------------------------------------------------------------
// Shared table, one entry per slice
// ------------------------------------------------------------

package gdec4_stream_read_pkg;

  localparam int SLICES     = 4;
  localparam int LANES      = 4;
  localparam int WORD_DEPTH = 2;
  localparam int REPORTED   = 10;

  localparam int ROLE_NONE   = 0;
  localparam int ROLE_READ   = 1;
  localparam int ROLE_HEADER = 2;
  localparam int ROLE_WORD   = 3;

  localparam string READ_PATH   = "u_stream_buffer.u_ram.u_read_clock_gate.u_icg";
  localparam string HEADER_PATH = "u_splitter.u_header_word_gate.u_icg";
  localparam string WALKER_PATH = "u_splitter.g_walker[";
  localparam string ENTRY_PATH  = "].u_word_fifo.g_entry[";
  localparam string GATE_PATH   = "].u_entry_gate.u_icg";

  int      failures = 0;
  string   test_name;

  // Per slice
  string   slice_names [$];
  int      slice_index [string];
  int      read_gates   [$];
  int      header_gates [$];
  int      word_gates   [$];
  int      rises        [$];
  realtime latest_rise  [$];
  realtime previous_rise[$];
  realtime read_latest  [$];
  realtime read_before  [$];
  realtime read_unknown [$];
  realtime take_time    [$];
  int      take_count   [$];
  int      take_probe   [$];
  bit      counted      [$];
  bit      armed        [$];
  realtime armed_at     [$];
  longint  takes        [$];

  // Per probe
  string   probe_paths  [$];
  int      probe_slices [$];
  int      probe_roles  [$];

  // Path matching
  function automatic int find(string text, string part, int from = 0);
    for (int i = from; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic bit ends_with(string text, string part);
    return text.len() >= part.len() && text.substr(text.len() - part.len(), text.len() - 1) == part;
  endfunction

  // Netlist names are escaped and may carry a prefix on their first part
  // (u_u_splitter), so backslashes and spaces are dropped and the slice is
  // the path up to the part that holds the known name.
  function automatic string plain(string text);
    string result = "";
    bit    escaped = 1'b0;

    for (int i = 0; i < text.len(); i++)
      if (text[i] == "\\" || text[i] == " ")
        escaped = 1'b1;
    if (!escaped)
      return text;
    for (int i = 0; i < text.len(); i++)
      if (text[i] != "\\" && text[i] != " ")
        result = {result, text.substr(i, i)};
    return result;
  endfunction

  function automatic string slice_of(string path, int at);
    for (int i = at - 1; i >= 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return "";
  endfunction

  function automatic void classify(string path, output string slice, output int role);
    int at;

    slice = "";
    role  = ROLE_NONE;
    if (ends_with(path, READ_PATH)) begin
      slice = slice_of(path, path.len() - READ_PATH.len());
      role  = ROLE_READ;
    end else if (ends_with(path, HEADER_PATH)) begin
      slice = slice_of(path, path.len() - HEADER_PATH.len());
      role  = ROLE_HEADER;
    end else if (ends_with(path, GATE_PATH)) begin
      at = find(path, WALKER_PATH);
      if (at >= 0 && find(path, ENTRY_PATH, at) > at) begin
        slice = slice_of(path, at);
        role  = ROLE_WORD;
      end
    end
  endfunction

  function automatic int enter(string slice);
    if (slice_index.exists(slice))
      return slice_index[slice];
    slice_index[slice] = slice_names.size();
    slice_names.push_back(slice);
    read_gates.push_back(0);
    header_gates.push_back(0);
    word_gates.push_back(0);
    rises.push_back(0);
    latest_rise.push_back(-1.0);
    previous_rise.push_back(-1.0);
    read_latest.push_back(-1.0);
    read_before.push_back(-1.0);
    read_unknown.push_back(-1.0);
    take_time.push_back(-1.0);
    take_count.push_back(0);
    take_probe.push_back(-1);
    counted.push_back(1'b0);
    armed.push_back(1'b0);
    armed_at.push_back(0.0);
    takes.push_back(0);
    return slice_index[slice];
  endfunction

  // A probe's number, or -1 for a gate with no edge to follow
  function automatic int register(string module_path);
    string path;
    string slice;
    int    role;
    int    index;

    if (test_name == "" && !$value$plusargs("test=%s", test_name))
      test_name = "workload";
    path = plain(module_path);
    classify(path, slice, role);
    if (role == ROLE_NONE)
      return -1;

    index = enter(slice);
    case (role)
      ROLE_READ:   read_gates[index]++;
      ROLE_HEADER: header_gates[index]++;
      default:     word_gates[index]++;
    endcase
    probe_paths.push_back(path);
    probe_slices.push_back(index);
    probe_roles.push_back(role);
    return probe_paths.size() - 1;
  endfunction

  // Rising edge of a probed gate's clock
  function automatic void note_edge(int probe, realtime now, bit clean);
    int index = probe_slices[probe];

    if (probe_roles[probe] == ROLE_READ) begin
      if (!clean) begin
        read_unknown[index] = now;
      end else if (read_latest[index] != now) begin
        read_before[index] = read_latest[index];
        read_latest[index] = now;
      end
    end else if (clean) begin
      if (take_time[index] != now) begin
        take_time[index]  = now;
        take_count[index] = 0;
      end
      take_count[index]++;
      take_probe[index] = probe;
    end
  endfunction

  // Rising edge of the free clock at a slice's read gate
  function automatic void note_rise(int index, realtime now);
    previous_rise[index] = latest_rise[index];
    latest_rise[index]   = now;
    rises[index]++;
  endfunction

  // Gates found, once for each slice
  function automatic void count_gates(int s);
    if (slice_names.size() != SLICES)
      $error("stream read check: %0d stream buffer read gates found, %0d expected", slice_names.size(), SLICES);
    if (read_gates[s] != 1 || header_gates[s] != 1 || word_gates[s] != LANES * WORD_DEPTH)
      $error("stream read check: %s has %0d read gates, %0d header gates and %0d word gates, expected 1, 1 and %0d",
             slice_names[s], read_gates[s], header_gates[s], word_gates[s], LANES * WORD_DEPTH);
  endfunction

  // From the second rising edge on, a slice arms at the first edge at which
  // its read gate passed neither a clean nor an unknown edge. The splitter
  // registers return_valid from read_enable at every edge, so from then on
  // a correct design takes only after a read, from any start state.
  function automatic void arm(int s);
    if (rises[s] < 2)
      return;
    if (read_latest[s] == latest_rise[s] || read_unknown[s] == latest_rise[s])
      return;
    armed[s]    = 1'b1;
    armed_at[s] = latest_rise[s];
  endfunction

  // Takes at the last edge need a read at the edge before
  function automatic void judge(int s);
    if (take_time[s] != latest_rise[s] || armed_at[s] > previous_rise[s])
      return;
    takes[s] += take_count[s];
    if (read_latest[s] == previous_rise[s])
      return;
    if (read_latest[s] == latest_rise[s] && read_before[s] == previous_rise[s])
      return;
    failures++;
    if (failures <= REPORTED)
      $error("stream read check: %s took read data at %0.3f ns, but the stream buffer did not read at %0.3f ns",
             probe_paths[take_probe[s]], latest_rise[s], previous_rise[s]);
  endfunction

  function automatic void settle(int s);
    if (rises[s] < 1)
      return;
    if (!counted[s]) begin
      counted[s] = 1'b1;
      count_gates(s);
    end
    if (!armed[s])
      arm(s);
    else
      judge(s);
  endfunction

  // At the end, each slice's read gate checks its slice, and the first
  // slice's prints the line of the run.
  function automatic void finish(int s);
    string  line;
    longint total;

    if (!armed[s])
      $error("stream read check: %s was never armed", slice_names[s]);
    else if (test_name == "workload" && takes[s] == 0)
      $error("stream read check: no take of %s was checked in the workload run", slice_names[s]);
    if (s != 0)
      return;
    total = 0;
    line  = "";
    foreach (slice_names[i]) begin
      int at = find(slice_names[i], "u_slice");

      total += takes[i];
      line = {line, $sformatf(", %s %0d", at < 0 ? slice_names[i] : slice_names[i].substr(at, slice_names[i].len() - 1), takes[i])};
    end
    $display("stream read check: %0d takes checked, %0d failed%s", total, failures, line);
  endfunction

endpackage

// ------------------------------------------------------------
// Kit clock gate with the check's probe
// ------------------------------------------------------------

// The gate's behaviour is that of the kit's cell. Each instance learns its
// role from its own path at time 0: the stream buffer's read gate, a reader
// of the read data (the splitter's header word and word FIFO entries), or
// none. A bank captures on a clean rising edge of its gated clock with the
// test enable low, and an unknown edge is no capture. The read gate also
// follows the free clock and judges its slice's takes at the falling edge,
// once every process of the rising edge has run.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  import gdec4_stream_read_pkg::*;

  logic enable_latched;

  // Latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // Stream read check
  int probe = -1;
  bit judging = 1'b0;

  initial begin
    probe   = register($sformatf("%m"));
    judging = probe >= 0 && probe_roles[probe] == ROLE_READ;
  end

  always @(posedge GCLK)
    if (probe >= 0)
      note_edge(probe, $realtime, GCLK === 1'b1 && SE === 1'b0);

  always @(posedge CLK)
    if (judging)
      note_rise(probe_slices[probe], $realtime);

  always @(negedge CLK)
    if (judging)
      settle(probe_slices[probe]);

  final
    if (judging)
      finish(probe_slices[probe]);

endmodule
