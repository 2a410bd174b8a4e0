// ============================================================
// gdec_tb_memory.sv : L2 read model and AXI read checks
// ============================================================

`timescale 1ns/1ps

module gdec_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cycle,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [1:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  // ------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------

  localparam int WORDS = 65536;

  typedef struct packed {
    logic [39:0] address;
    logic [31:0] ready_cycle;
    logic [7:0]  response;
  } burst_t;

  logic [63:0] memory [0:WORDS-1];

  int          latency_min      = 100;
  int          latency_max      = 100;
  int          arready_percent  = 100;
  int          rvalid_percent   = 100;
  bit          interleave       = 1'b0;
  int          stray_percent    = 0;
  logic [31:0] random_state     = 32'h1234_5678;

  int          errors           = 0;

  // ------------------------------------------------------------
  // Stream expectations and counts
  // ------------------------------------------------------------

  bit          armed        [4];
  logic [39:0] stream_base  [4];
  int          stream_lines [4];
  int          error_beat   [4];
  logic [1:0]  error_resp   [4];
  int          bursts_seen  [4];
  int          last_issue   [4];
  int          outstanding  [4];
  int          next_beat    [4];
  int          first_beat   [4];
  burst_t      pending      [4][$];
  int          held_from    [4];
  int          beat_taken   [4][int];

  int          bursts_total     = 0;
  int          beats_total      = 0;
  int          rready_low_total = 0;
  int          rready_low_at [$];

  int          current_id       = -1;
  bit          stray_beat       = 1'b0;
  int          last_id          = 3;

  logic        arvalid_q;
  logic        arready_q;
  logic [39:0] araddr_q;
  logic [1:0]  arid_q;
  logic [7:0]  arlen_q;
  logic [2:0]  arsize_q;
  logic [1:0]  arburst_q;
  logic        rst_n_q;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR memory cycle %0d: %s", cycle, text);
  endfunction

  // ------------------------------------------------------------
  // Control from the sequencer
  // ------------------------------------------------------------

  task automatic seed(int value);
    random_state = 32'h9E37_79B9 ^ value;
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  task automatic configure(int min_latency, int max_latency, int ar_percent, int r_percent, bit mix_ids);
    latency_min     = min_latency;
    latency_max     = max_latency;
    arready_percent = ar_percent;
    rvalid_percent  = r_percent;
    interleave      = mix_ids;
  endtask

  task automatic load(string path);
    for (int i = 0; i < WORDS; i++)
      memory[i] = 64'h0;
    $readmemh(path, memory);
  endtask

  task automatic arm(int slice, logic [39:0] base, int lines, logic [31:0] error_code);
    armed[slice]        = 1'b1;
    stream_base[slice]  = base;
    stream_lines[slice] = lines;
    bursts_seen[slice]  = 0;
    beat_taken[slice].delete();
    first_beat[slice]   = -1;
    error_resp[slice]   = error_code[31:30];
    error_beat[slice]   = (error_code == 0) ? -1 : int'(error_code[27:0]);
  endtask

  task automatic disarm(int slice);
    armed[slice] = 1'b0;
  endtask

  // Bursts of a slice that reach the given stream word wait until the
  // hold is lifted with -1
  task automatic hold(int slice, int word);
    held_from[slice] = word;
  endtask

  // Cycle in which the beat holding a stream word was taken, or -1
  function automatic int taken_cycle(int slice, int word);
    return beat_taken[slice].exists(word / 4) ? beat_taken[slice][word / 4] : -1;
  endfunction

  // A beat of the given stream word, counted from the stream's base, is
  // answered with an error response
  task automatic fail_beat(int slice, int word, logic [1:0] response);
    error_beat[slice] = word / 4;
    error_resp[slice] = response;
  endtask

  // Beats for an ID with no stream and no outstanding burst, which the
  // port must discard
  task automatic stray(int percent);
    stray_percent = percent;
  endtask

  function automatic int rready_low_between(int from_cycle, int to_cycle);
    int count;

    count = 0;
    foreach (rready_low_at[i])
      if (rready_low_at[i] > from_cycle && rready_low_at[i] <= to_cycle)
        count++;
    return count;
  endfunction

  // ------------------------------------------------------------
  // Read address channel
  // ------------------------------------------------------------

  function automatic void accept_burst();
    burst_t burst;
    int     slice;
    int     first_beat;
    int     latency;

    slice = int'(axi_arid);
    bursts_total++;

    if (axi_arlen != 8'd3 || axi_arsize != 3'd5 || axi_arburst != 2'd1)
      fail($sformatf("burst for ID %0d with len %0d size %0d burst type %0d", slice, axi_arlen, axi_arsize,
                     axi_arburst));
    if (axi_araddr[6:0] != 7'd0)
      fail($sformatf("burst address %h for ID %0d not 128-byte aligned", axi_araddr, slice));

    // With axi_arready always high a handshake is an issue, and one ID
    // gets at most one burst in any 16 cycles.
    if (arready_percent >= 100 && int'(cycle) - last_issue[slice] < 16)
      fail($sformatf("two bursts for ID %0d within %0d cycles", slice, int'(cycle) - last_issue[slice]));
    last_issue[slice] = int'(cycle);

    if (!armed[slice])
      fail($sformatf("burst %h for ID %0d, which has no stream", axi_araddr, slice));
    else if (bursts_seen[slice] >= stream_lines[slice])
      fail($sformatf("burst %h for ID %0d beyond the descriptor's %0d lines", axi_araddr, slice,
                     stream_lines[slice]));
    else if (axi_araddr != stream_base[slice] + 40'(128 * bursts_seen[slice]))
      fail($sformatf("burst %h for ID %0d, expected line %0d at %h", axi_araddr, slice, bursts_seen[slice],
                     stream_base[slice] + 40'(128 * bursts_seen[slice])));
    bursts_seen[slice]++;

    latency = latency_min;
    if (latency_max > latency_min)
      latency += int'(random_next() % (latency_max - latency_min + 1));

    burst.address     = axi_araddr;
    burst.ready_cycle = cycle + 32'(latency) - 1;
    burst.response    = 8'h00;
    first_beat        = int'((axi_araddr - stream_base[slice]) >> 5);
    for (int beat = 0; beat < 4; beat++)
      if (error_beat[slice] == first_beat + beat)
        burst.response[2*beat +: 2] = error_resp[slice];
    pending[slice].push_back(burst);
    outstanding[slice]++;

    if (outstanding[slice] > 8)
      fail($sformatf("%0d bursts of ID %0d outstanding, at most 8 allowed", outstanding[slice], slice));
    if (outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3] > 32)
      fail("more than 32 bursts outstanding");
  endfunction

  // ------------------------------------------------------------
  // Read data channel
  // ------------------------------------------------------------

  function automatic bit burst_ready(int slice);
    if (pending[slice].size() == 0 || pending[slice][0].ready_cycle > cycle)
      return 1'b0;
    return held_from[slice] < 0 || int'((pending[slice][0].address - stream_base[slice]) >> 3) + 16 <= held_from[slice];
  endfunction

  function automatic int choose_id();
    int choice;
    int start;

    if (!interleave && current_id >= 0)
      return current_id;

    start = interleave ? int'(random_next() % 4) : last_id + 1;
    choice = -1;
    for (int i = 0; i < 4 && choice < 0; i++)
      if (burst_ready((start + i) % 4))
        choice = (start + i) % 4;
    return choice;
  endfunction

  task automatic present_beat(int slice);
    burst_t      burst;
    logic [15:0] word;

    burst = pending[slice][0];
    word  = burst.address[18:3] + 16'(4 * next_beat[slice]);
    for (int i = 0; i < 4; i++)
      axi_rdata[64*i +: 64] <= memory[word + 16'(i)];
    axi_rvalid <= 1'b1;
    axi_rid    <= 2'(slice);
    axi_rresp  <= burst.response[2*next_beat[slice] +: 2];
    axi_rlast  <= (next_beat[slice] == 3);
  endtask

  task automatic present_stray();
    int slice;
    int first;

    slice = -1;
    first = int'(random_next() % 4);
    for (int i = 0; i < 4; i++)
      if (slice < 0 && !armed[(first + i) % 4] && pending[(first + i) % 4].size() == 0)
        slice = (first + i) % 4;
    if (slice < 0)
      return;
    for (int i = 0; i < 8; i++)
      axi_rdata[32*i +: 32] <= random_next();
    axi_rvalid <= 1'b1;
    axi_rid    <= 2'(slice);
    axi_rresp  <= 2'(random_next());
    axi_rlast  <= random_next() % 2 == 0;
    stray_beat = 1'b1;
  endtask

  function automatic void retire_beat();
    int slice;
    int first;

    slice = int'(axi_rid);
    if (stray_beat) begin
      stray_beat = 1'b0;
      return;
    end
    beats_total++;
    first = int'((pending[slice][0].address - stream_base[slice]) >> 3) + 4 * next_beat[slice];
    beat_taken[slice][first / 4] = int'(cycle);
    if (first_beat[slice] < 0 && next_beat[slice] == 0 && pending[slice][0].address == stream_base[slice])
      first_beat[slice] = int'(cycle);
    next_beat[slice]++;
    current_id = slice;
    if (next_beat[slice] == 4) begin
      void'(pending[slice].pop_front());
      next_beat[slice] = 0;
      outstanding[slice]--;
      last_id    = slice;
      current_id = -1;
    end
  endfunction

  // ------------------------------------------------------------
  // Model and checks
  // ------------------------------------------------------------

  initial begin
    for (int s = 0; s < 4; s++) begin
      armed[s]        = 1'b0;
      stream_base[s]  = 40'h0;
      stream_lines[s] = 0;
      error_beat[s]   = -1;
      error_resp[s]   = 2'b00;
      bursts_seen[s]  = 0;
      outstanding[s]  = 0;
      next_beat[s]    = 0;
      first_beat[s]   = -1;
      last_issue[s]   = -100;
      held_from[s]    = -1;
    end
    axi_arready = 1'b0;
    axi_rvalid  = 1'b0;
    axi_rdata   = '0;
    axi_rid     = 2'b00;
    axi_rresp   = 2'b00;
    axi_rlast   = 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arready      <= 1'b0;
      axi_rvalid       <= 1'b0;
      axi_rlast        <= 1'b0;
      current_id       = -1;
      stray_beat       = 1'b0;
      bursts_total     = 0;
      beats_total      = 0;
      rready_low_total = 0;
      for (int s = 0; s < 4; s++) begin
        pending[s].delete();
        next_beat[s]   = 0;
        outstanding[s] = 0;
        last_issue[s]  = -100;
      end
    end else begin
      if (axi_arvalid && axi_arready)
        accept_burst();

      if (axi_rvalid && axi_rready)
        retire_beat();

      if (!axi_rvalid || axi_rready) begin
        int slice;

        slice      = choose_id();
        stray_beat = 1'b0;
        if (stray_percent > 0 && current_id < 0 && chance(stray_percent))
          present_stray();
        if (!stray_beat) begin
          if (slice >= 0 && chance(rvalid_percent))
            present_beat(slice);
          else begin
            axi_rvalid <= 1'b0;
            axi_rlast  <= 1'b0;
          end
        end
        if (interleave)
          current_id = -1;
      end

      axi_arready <= chance(arready_percent);
    end
  end

  // Channel rules, sampled at every edge
  always @(posedge clk) begin
    if ($isunknown(axi_arvalid) || $isunknown(axi_rready))
      fail("axi_arvalid or axi_rready unknown");

    if (!rst_n) begin
      if (axi_arvalid === 1'b1)
        fail("axi_arvalid high while rst_n is low");
      if (axi_rready === 1'b1)
        fail("axi_rready high while rst_n is low");
    end else begin
      if (!axi_rready) begin
        rready_low_total++;
        rready_low_at.push_back(int'(cycle));
      end
      if (rst_n_q && arvalid_q && !arready_q) begin
        if (!axi_arvalid)
          fail("axi_arvalid dropped before axi_arready");
        else if (axi_araddr != araddr_q || axi_arid != arid_q || axi_arlen != arlen_q ||
                 axi_arsize != arsize_q || axi_arburst != arburst_q)
          fail("read address changed while waiting for axi_arready");
      end
    end

    rst_n_q   <= rst_n;
    arvalid_q <= axi_arvalid;
    arready_q <= axi_arready;
    araddr_q  <= axi_araddr;
    arid_q    <= axi_arid;
    arlen_q   <= axi_arlen;
    arsize_q  <= axi_arsize;
    arburst_q <= axi_arburst;
  end

  // Outputs fall with rst_n, not a clock edge later
  always @(negedge rst_n) begin
    #0.001;
    if (axi_arvalid !== 1'b0)
      fail("axi_arvalid not low at once when rst_n fell");
    if (axi_rready !== 1'b0)
      fail("axi_rready not low at once when rst_n fell");
  end

endmodule
