// ============================================================
// gdec_tb.sv : self-checking top-level testbench
// ============================================================

`timescale 1ns/1ps

module gdec_tb;

  // ------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONFIG      = 12'h004;
  localparam logic [11:0] REG_CORE_STATUS = 12'h008;
  localparam logic [11:0] REG_VERTICES    = 12'h010;
  localparam logic [11:0] REG_BEATS       = 12'h014;
  localparam logic [11:0] REG_BURSTS      = 12'h018;
  localparam logic [11:0] REG_RREADY_LOW  = 12'h01C;

  localparam logic [11:0] SLICE_BASE_LO   = 12'h00;
  localparam logic [11:0] SLICE_BASE_HI   = 12'h04;
  localparam logic [11:0] SLICE_LENGTH    = 12'h08;
  localparam logic [11:0] SLICE_LAYOUT    = 12'h0C;
  localparam logic [11:0] SLICE_CONTROL   = 12'h10;
  localparam logic [11:0] SLICE_STATUS    = 12'h14;
  localparam logic [11:0] SLICE_VERTICES  = 12'h18;

  localparam logic [31:0] GDEC_ID         = 32'h4744_4543;

  localparam int CONTROL_START  = 1;
  localparam int CONTROL_ABORT  = 2;

  localparam int STATUS_IGNORED = 8;

  localparam int ERROR_READ_RESPONSE = 6;
  localparam int ERROR_ABORT    = 7;


  // ------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------

  localparam int READY_ALWAYS   = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_BURSTS   = 2;
  localparam int READY_HOLD     = 3;

  localparam real   HCLK_PERIOD_NS = 2.5;
  localparam real   DRIVE_DELAY_NS = 0.2;
  localparam int    CORE_RESET_MIN = 16;
  localparam int    AHB_RESET_MIN  = 4;
  localparam int    WORKLOAD_SPAN  = 4000;
  localparam int    LANE_RATE_GOAL = 3960;
  localparam int    FIRST_LATENCY  = 61;
  localparam int    IDLE_LIMIT     = 4000;
  localparam int    WATCHDOG       = 400000;
  localparam string CASE_ROOT      = "tests/cases";

  function automatic real period_from_plusarg();
    real value;

    if (!$value$plusargs("period_ns=%f", value))
      value = 0.8333;
    return value;
  endfunction

  string       test_name;
  int          seed;
  real         period_ns = period_from_plusarg();
  real         hclk_period_ns = HCLK_PERIOD_NS;
  logic [31:0] random_state;
  int          errors = 0;
  int          lane_count = 0;

  // ------------------------------------------------------------
  // Clocks, resets and the design
  // ------------------------------------------------------------

  logic         clk     = 1'b0;
  logic         hclk    = 1'b0;
  logic         rst_n   = 1'b0;
  logic         hresetn = 1'b0;
  logic [31:0]  cycle   = 32'd0;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [1:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         vtx_valid;
  logic         vtx_ready;
  logic [255:0] vtx_data;
  logic [1:0]   vtx_keep;
  logic [3:0]   vtx_slice;
  logic [1:0]   vtx_last;
  logic [1:0]   vtx_abort;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         scan_mode = 1'b0;
  logic [19:0]  scan_out;

  initial begin
    real next_edge;

    next_edge = period_ns / 2.0;
    forever begin
      #(next_edge - $realtime);
      clk = ~clk;
      next_edge = next_edge + period_ns / 2.0;
    end
  end

  // The fabric clock starts at a phase drawn from the seed, so runs
  // with different seeds meet the core clock at different offsets.
  initial begin
    int  phase_seed;
    real next_edge;

    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    next_edge = 0.05 + 0.001 * real'((phase_seed * 7919) % 1250);
    forever begin
      #(next_edge - $realtime);
      hclk = ~hclk;
      next_edge = next_edge + hclk_period_ns / 2.0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 32'd1;

  // The design's assertions are disabled by internal copies of the resets,
  // which hold any value until the resets reach them. They are switched off
  // from the start until both resets have been sampled low for their
  // minimum length, which carries the reset to every register.
  initial begin
    $assertoff;
    fork
      repeat (CORE_RESET_MIN) @(posedge clk iff rst_n === 1'b0);
      repeat (AHB_RESET_MIN) @(posedge hclk iff hresetn === 1'b0);
    join
    $asserton;
  end

  gdec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .vtx_valid     (vtx_valid),
    .vtx_ready     (vtx_ready),
    .vtx_data      (vtx_data),
    .vtx_keep      (vtx_keep),
    .vtx_slice     (vtx_slice),
    .vtx_last      (vtx_last),
    .vtx_abort     (vtx_abort),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  gdec_tb_memory u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  gdec_tb_vertex u_vertex (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .vtx_valid (vtx_valid),
    .vtx_ready (vtx_ready),
    .vtx_data  (vtx_data),
    .vtx_keep  (vtx_keep),
    .vtx_slice (vtx_slice),
    .vtx_last  (vtx_last),
    .vtx_abort (vtx_abort)
  );

  gdec_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );


  // ------------------------------------------------------------
  // Common helpers
  // ------------------------------------------------------------

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic logic [11:0] slice_reg(int slice, logic [11:0] offset);
    return 12'h100 + 12'(32 * slice) + offset;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  // ------------------------------------------------------------
  // Register access engine
  // ------------------------------------------------------------

  // The simulator inlines every task call, so register accesses and case
  // steps run in one process each and callers only post a request.
  localparam int ACCESS_WRITE  = 0;
  localparam int ACCESS_READ   = 1;
  localparam int ACCESS_EXPECT = 2;

  bit          access_pending = 1'b0;
  bit          access_done    = 1'b0;
  int          access_kind;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_mask;
  int          access_tries;
  string       access_name;
  logic [31:0] access_value;
  int          access_end;

  task automatic register_access(int kind, logic [11:0] address, logic [31:0] data, logic [31:0] mask,
                                 int tries, string name);
    access_kind    = kind;
    access_address = address;
    access_data    = data;
    access_mask    = mask;
    access_tries   = tries;
    access_name    = name;
    access_done    = 1'b0;
    access_pending = 1'b1;
    wait (access_done);
  endtask

  initial begin
    forever begin
      wait (access_pending);
      access_pending = 1'b0;

      if (access_kind == ACCESS_WRITE) begin
        u_ahb.write(access_address, access_data);
        access_end = int'(cycle);
      end else begin
        for (int i = 0; i < access_tries; i++) begin
          u_ahb.read(access_address, access_value);
          if ((access_value & access_mask) === access_data)
            break;
        end
        if (access_kind == ACCESS_EXPECT && (access_value & access_mask) !== access_data)
          fail($sformatf("%s reads %h, expected %h under mask %h", access_name, access_value, access_data,
                         access_mask));
      end

      access_done = 1'b1;
    end
  end

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    register_access(ACCESS_WRITE, address, data, 32'h0, 1, "");
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    register_access(ACCESS_READ, address, 32'h0, 32'h0, 1, "");
    data = access_value;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] wanted, string name);
    register_access(ACCESS_EXPECT, address, wanted, 32'hFFFF_FFFF, 1, name);
  endtask

  // Counters and status cross to hclk as snapshots, so a register is read
  // until it shows the value or the tries run out.
  task automatic reg_poll(logic [11:0] address, logic [31:0] mask, logic [31:0] wanted, int tries,
                          string name);
    register_access(ACCESS_EXPECT, address, wanted, mask, tries, name);
  endtask

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------

  // rst_n changes between core edges and stays low for the given number
  // of rising edges of clk.
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * real'(random_range(10, 90)) / 100.0);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release(int edges);
    repeat (edges) @(posedge clk);
    #(period_ns * real'(random_range(10, 90)) / 100.0);
    rst_n = 1'b1;
  endtask

  // hresetn changes shortly after a rising edge of hclk and stays low for
  // the given number of edges.
  task automatic ahb_reset_assert();
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b0;
  endtask

  task automatic ahb_reset_release(int edges);
    repeat (edges) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
  endtask

  task automatic ahb_reset(int edges);
    ahb_reset_assert();
    ahb_reset_release(edges);
  endtask

  task automatic wait_core_ready();
    reg_poll(REG_CORE_STATUS, 32'h1, 32'h1, 40, "CORE_STATUS after rst_n");
  endtask

  // The cases are made for one lane count, which CONFIG must report
  task automatic check_identity();
    logic [3:0] lanes [0:0];
    lanes[0] = '0;
    $readmemh({CASE_ROOT, "/lanes.hex"}, lanes);
    reg_expect(REG_ID, GDEC_ID, "ID");
    reg_expect(REG_CONFIG, {24'd0, lanes[0], 4'd4}, "CONFIG");
    lane_count = int'(lanes[0]);
  endtask

  // ------------------------------------------------------------
  // Test cases
  // ------------------------------------------------------------

  string       case_name;
  bit          case_ok = 1'b0;
  logic [79:0] desc       [0:3];
  logic [47:0] meta       [0:3];
  logic [31:0] error_spec [0:3];
  int          expected_error [4];
  bit          expected_ignored [4];

  function automatic logic [39:0] desc_base(int slice);
    return desc[slice][39:0];
  endfunction

  function automatic logic [1:0] desc_layout(int slice);
    return desc[slice][43:42];
  endfunction

  function automatic int desc_lines(int slice);
    return int'(desc[slice][63:44]);
  endfunction

  function automatic int desc_hint(int slice);
    return int'(desc[slice][79:64]);
  endfunction

  function automatic int meta_count(int slice);
    return int'(meta[slice][31:16]);
  endfunction

  function automatic int meta_error(int slice);
    return int'(meta[slice][15:12]);
  endfunction

  function automatic bit meta_closing(int slice);
    return meta[slice][0];
  endfunction

  function automatic int meta_prefix(int slice);
    return int'(meta[slice][47:32]);
  endfunction

  function automatic int symbols_per_vertex(logic [1:0] layout);
    return 4 + 2 * int'(layout[0]) + 2 * int'(layout[1]);
  endfunction

  function automatic logic [3:0] started_slices();
    logic [3:0] mask;

    for (int s = 0; s < 4; s++)
      mask[s] = desc_lines(s) != 0;
    return mask;
  endfunction

  function automatic bit file_exists(string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // ------------------------------------------------------------
  // Case engine
  // ------------------------------------------------------------

  localparam int STEP_LOAD       = 0;
  localparam int STEP_ARM        = 1;
  localparam int STEP_ARM_ONE    = 2;
  localparam int STEP_DISARM     = 3;
  localparam int STEP_MARK       = 4;
  localparam int STEP_START      = 5;
  localparam int STEP_PROGRAM    = 6;
  localparam int STEP_FINISH     = 7;
  localparam int STEP_COUNTERS   = 8;
  localparam int STEP_SETTLE     = 9;
  localparam int STEP_DESCRIPTOR = 10;
  localparam int STEP_CLEAR      = 11;
  localparam int STEP_RATE       = 12;
  localparam int STEP_RUN        = 13;

  bit          step_pending = 1'b0;
  bit          step_done    = 1'b0;
  int          step_kind;
  int          step_number;
  string       step_text;

  int          rready_mark_register;
  int          rready_mark_bench;
  int          rate_floor = 0;

  task automatic case_step(int kind, int number, string text);
    step_kind    = kind;
    step_number  = number;
    step_text    = text;
    step_done    = 1'b0;
    step_pending = 1'b1;
    wait (step_done);
  endtask

  task automatic step_load(string name);
    string directory;

    case_name = name;
    directory = {CASE_ROOT, "/", name};
    $display("case %s from cycle %0d", name, cycle);
    case_ok   = 1'b1;
    foreach (desc[s]) begin
      desc[s]       = '0;
      meta[s]       = '0;
      error_spec[s] = '0;
    end

    if (!file_exists({directory, "/desc.hex"}) || !file_exists({directory, "/meta.hex"}) ||
        !file_exists({directory, "/mem.hex"})) begin
      fail($sformatf("case %s is missing from %s", name, CASE_ROOT));
      case_ok = 1'b0;
      return;
    end

    $readmemh({directory, "/desc.hex"}, desc);
    $readmemh({directory, "/meta.hex"}, meta);
    if (file_exists({directory, "/errors.hex"}))
      $readmemh({directory, "/errors.hex"}, error_spec);
    u_memory.load({directory, "/mem.hex"});

    for (int s = 0; s < 4; s++)
      if (meta_count(s) > 0) begin
        string path;

        path = $sformatf("%s/expect_s%0d.hex", directory, s);
        if (!file_exists(path)) begin
          fail($sformatf("case %s has no %s", name, path));
          case_ok = 1'b0;
        end else begin
          u_vertex.load(s, path, meta_count(s));
        end
      end
  endtask

  // A slice that the case does not start must send and fetch nothing.
  // With only set, the same holds for every other slice.
  task automatic step_arm(int only);
    for (int s = 0; s < 4; s++)
      expected_ignored[s] = 1'b0;
    for (int s = 0; s < 4; s++)
      if (desc_lines(s) == 0 || (only >= 0 && s != only)) begin
        u_vertex.disarm(s);
        u_memory.disarm(s);
        expected_error[s] = 0;
      end else begin
        u_vertex.arm(s, meta_count(s) - int'(meta_closing(s)), meta_closing(s), meta_prefix(s));
        u_memory.arm(s, desc_base(s), desc_lines(s), error_spec[s]);
        expected_error[s] = meta_error(s);
      end
  endtask

  // The mark is taken once axi_rready has stayed high for longer than a
  // snapshot takes, so the register and the bench count the same cycles.
  task automatic step_mark();
    logic [31:0] value;
    int          count;

    do begin
      count = u_memory.rready_low_total;
      wait_hclk(40);
    end while (count != u_memory.rready_low_total);
    reg_read(REG_RREADY_LOW, value);
    rready_mark_register = int'(value);
    rready_mark_bench    = u_memory.rready_low_total;
  endtask

  task automatic step_program(int slice);
    logic [39:0] base;

    base = desc_base(slice);
    reg_write(slice_reg(slice, SLICE_BASE_LO), {base[31:7], 7'h00});
    reg_write(slice_reg(slice, SLICE_BASE_HI), {24'h0, base[39:32]});
    reg_write(slice_reg(slice, SLICE_LENGTH),  32'(desc_lines(slice)));
    reg_write(slice_reg(slice, SLICE_LAYOUT),  {30'h0, desc_layout(slice)});
  endtask

  // Descriptors first, then the starts in the order of their hints.
  task automatic step_start();
    int order [4];
    int origin;

    for (int s = 0; s < 4; s++)
      if (desc_lines(s) != 0)
        step_program(s);

    for (int s = 0; s < 4; s++)
      order[s] = s;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 3 - i; j++)
        if (desc_hint(order[j]) > desc_hint(order[j + 1])) begin
          int swap;

          swap         = order[j];
          order[j]     = order[j + 1];
          order[j + 1] = swap;
        end

    origin = int'(cycle);
    for (int i = 0; i < 4; i++)
      if (desc_lines(order[i]) != 0) begin
        while (int'(cycle) < origin + desc_hint(order[i]))
          @(posedge clk);
        reg_write(slice_reg(order[i], SLICE_CONTROL), CONTROL_START);
        reg_expect(slice_reg(order[i], SLICE_STATUS), 32'h0000_0001,
                   $sformatf("case %s slice %0d STATUS just after START", case_name, order[i]));
      end
  endtask

  // Gives up when the time runs out or when no beat has come for a while,
  // which is longer than any L2 latency or back-pressure the runs use.
  task automatic wait_complete(int timeout);
    int limit;
    int start;

    limit = int'(cycle) + timeout;
    start = int'(cycle);
    while (!u_vertex.all_complete() && int'(cycle) <= limit &&
           int'(cycle) - (u_vertex.last_beat_cycle > start ? u_vertex.last_beat_cycle : start) < IDLE_LIMIT)
      @(posedge clk);
    for (int s = 0; s < 4; s++)
      if (!u_vertex.complete(s))
        fail($sformatf("case %s slice %0d stalled after %0d of %0d vertices", case_name, s,
                       u_vertex.received[s], u_vertex.vertex_count[s]));
  endtask

  task automatic check_status(int slice);
    logic [31:0] status;
    int          latency;

    reg_poll(slice_reg(slice, SLICE_VERTICES), 32'h0000_FFFF, 32'(u_vertex.received[slice] & 16'hFFFF), 60,
             $sformatf("case %s slice %0d STREAM_VERTICES", case_name, slice));
    reg_poll(slice_reg(slice, SLICE_STATUS), 32'h0000_0003, 32'h0000_0002, 60,
             $sformatf("case %s slice %0d STATUS after its stream", case_name, slice));
    reg_read(slice_reg(slice, SLICE_STATUS), status);
    if (int'(status[6:4]) != expected_error[slice])
      fail($sformatf("case %s slice %0d ended with error code %0d, expected %0d", case_name, slice,
                     status[6:4], expected_error[slice]));
    if (status[STATUS_IGNORED] !== expected_ignored[slice])
      fail($sformatf("case %s slice %0d shows START_IGNORED %b, expected %b", case_name, slice,
                     status[STATUS_IGNORED], expected_ignored[slice]));
    if (u_memory.outstanding[slice] != 0)
      fail($sformatf("case %s slice %0d shows DONE with %0d bursts outstanding", case_name, slice,
                     u_memory.outstanding[slice]));

    // The first vertex takes the pipeline's whole latency after the beat
    // that holds the stream's first word
    latency = u_vertex.first_cycle[slice] - u_memory.first_beat[slice];
    if (u_vertex.first_cycle[slice] >= 0 && u_memory.first_beat[slice] >= 0 &&
        latency < FIRST_LATENCY + symbols_per_vertex(desc_layout(slice)))
      fail($sformatf("case %s slice %0d sent its first vertex %0d cycles after its first beat, at least %0d",
                     case_name, slice, latency, FIRST_LATENCY + symbols_per_vertex(desc_layout(slice))));

    // No burst may follow the end of the stream
    u_memory.disarm(slice);
  endtask

  task automatic step_finish(int timeout);
    wait_complete(timeout);
    for (int s = 0; s < 4; s++)
      if (desc_lines(s) != 0 && u_vertex.active[s])
        check_status(s);
  endtask

  // Counter registers are compared with the bench's own counts once the
  // traffic has stopped. RREADY_LOW is compared by its change since a mark.
  task automatic step_counters();
    reg_poll(REG_VERTICES, 32'hFFFF_FFFF, 32'(u_vertex.vertices_total), 60, "VERTICES");
    reg_poll(REG_BEATS,    32'hFFFF_FFFF, 32'(u_vertex.beats_total),    60, "BEATS");
    reg_poll(REG_BURSTS,   32'hFFFF_FFFF, 32'(u_memory.bursts_total),   60, "BURSTS");
    reg_poll(REG_RREADY_LOW, 32'hFFFF_FFFF,
             32'(rready_mark_register + u_memory.rready_low_total - rready_mark_bench), 60, "RREADY_LOW");
  endtask

  // Either the whole stream of the slice came out and its status agrees,
  // or the slice never started and fetched nothing. With fresh set, a
  // slice that never started must not show DONE either.
  task automatic step_settle(int slice, bit fresh, string situation);
    logic [31:0] status;

    wait_hclk(60);
    reg_poll(slice_reg(slice, SLICE_STATUS), 32'h1, 32'h0, 400,
             $sformatf("slice %0d BUSY after %s", slice, situation));
    if (u_vertex.received[slice] == 0 && !u_vertex.closed[slice]) begin
      if (u_memory.bursts_seen[slice] != 0)
        fail($sformatf("slice %0d fetched %0d lines but sent nothing after %s", slice,
                       u_memory.bursts_seen[slice], situation));
      reg_read(slice_reg(slice, SLICE_STATUS), status);
      if (fresh && status[6:0] != 7'h0)
        fail($sformatf("slice %0d STATUS %h with no stream after %s", slice, status, situation));
    end else begin
      wait_complete(20000);
      check_status(slice);
    end
  endtask

  task automatic step_descriptor(int slice);
    logic [39:0] base;

    base = desc_base(slice);
    reg_expect(slice_reg(slice, SLICE_BASE_LO), {base[31:7], 7'h00}, $sformatf("slice %0d BASE_LO", slice));
    reg_expect(slice_reg(slice, SLICE_BASE_HI), {24'h0, base[39:32]}, $sformatf("slice %0d BASE_HI", slice));
    reg_expect(slice_reg(slice, SLICE_LENGTH),  32'(desc_lines(slice)), $sformatf("slice %0d LENGTH", slice));
    reg_expect(slice_reg(slice, SLICE_LAYOUT),  {30'h0, desc_layout(slice)}, $sformatf("slice %0d LAYOUT", slice));
  endtask

  task automatic step_clear();
    for (int s = 0; s < 4; s++)
      for (int r = 0; r < 4; r++)
        reg_expect(slice_reg(s, 12'(4 * r)), 32'h0, $sformatf("slice %0d descriptor word %0d after hresetn", s, r));
  endtask

  task automatic step_rate(string figure, int minimum_span);
    int          from_cycle;
    int          to_cycle;
    int          vertices;
    int          span;
    longint      symbols;
    logic [3:0]  slices;

    if (!case_ok)
      return;
    slices = started_slices();
    u_vertex.window(slices, from_cycle, to_cycle, vertices);
    span    = to_cycle - from_cycle;
    symbols = longint'(vertices) * longint'(symbols_per_vertex(desc_layout(0)));
    for (int s = 1; s < 4; s++)
      if (slices[s] && symbols_per_vertex(desc_layout(s)) != symbols_per_vertex(desc_layout(0)))
        fail($sformatf("case %s mixes symbol counts, so %s has no meaning", case_name, figure));

    if (span < minimum_span) begin
      fail($sformatf("case %s gives a steady window of %0d cycles, %0d needed for %s", case_name, span,
                     minimum_span, figure));
      return;
    end

    $display("FIGURE %s %0d", figure, (symbols * 1000 + longint'(span) / 2) / longint'(span));
    if (rate_floor > 0 && symbols * 1000 < longint'(rate_floor) * longint'(span))
      fail($sformatf("case %s gives %0d symbols per thousand cycles, at least %0d expected", case_name,
                     (symbols * 1000) / longint'(span), rate_floor));
    $display("%s: window %0d to %0d, %0d vertices, %0d stall cycles, %0d cycles with axi_rready low",
             figure, from_cycle, to_cycle, vertices, u_vertex.stall_cycles,
             u_memory.rready_low_between(from_cycle, to_cycle));
  endtask

  initial begin
    int steps [6];
    int count;

    forever begin
      wait (step_pending);
      step_pending = 1'b0;

      if (step_kind == STEP_RUN) begin
        steps = '{STEP_LOAD, STEP_ARM, STEP_MARK, STEP_START, STEP_FINISH, STEP_COUNTERS};
        count = 6;
      end else begin
        steps[0] = step_kind;
        count    = 1;
      end

      for (int i = 0; i < count; i++) begin
        if (i > 0 && !case_ok)
          break;
        if (steps[i] == STEP_START)
          u_vertex.clear_log();
        case (steps[i])
          STEP_LOAD:       step_load(step_text);
          STEP_ARM:        step_arm(-1);
          STEP_ARM_ONE:    step_arm(step_number);
          STEP_DISARM:     for (int s = 0; s < 4; s++) begin
                             u_vertex.disarm(s);
                             u_memory.disarm(s);
                           end
          STEP_MARK:       step_mark();
          STEP_START:      step_start();
          STEP_PROGRAM:    step_program(step_number);
          STEP_FINISH:     step_finish(step_number);
          STEP_COUNTERS:   step_counters();
          STEP_SETTLE:     step_settle(step_number % 4, step_number >= 4, step_text);
          STEP_DESCRIPTOR: step_descriptor(step_number);
          STEP_CLEAR:      step_clear();
          STEP_RATE:       step_rate(step_text, step_number);
          default:         fail($sformatf("no case step %0d", steps[i]));
        endcase
      end

      step_done = 1'b1;
    end
  end

  task automatic load_case(string name);
    case_step(STEP_LOAD, 0, name);
  endtask

  task automatic arm_case();
    case_step(STEP_ARM, 0, "");
  endtask

  task automatic arm_only(int slice);
    case_step(STEP_ARM_ONE, slice, "");
  endtask

  task automatic disarm_all();
    case_step(STEP_DISARM, 0, "");
  endtask

  task automatic mark_counters();
    case_step(STEP_MARK, 0, "");
  endtask

  task automatic start_case();
    case_step(STEP_START, 0, "");
  endtask

  task automatic program_slice(int slice);
    case_step(STEP_PROGRAM, slice, "");
  endtask

  task automatic start_slice(int slice);
    reg_write(slice_reg(slice, SLICE_CONTROL), CONTROL_START);
  endtask

  task automatic finish_case(int timeout);
    case_step(STEP_FINISH, timeout, "");
  endtask

  task automatic check_counters();
    case_step(STEP_COUNTERS, 0, "");
  endtask

  task automatic settle_slice(int slice, bit fresh, string situation);
    case_step(STEP_SETTLE, slice + (fresh ? 4 : 0), situation);
  endtask

  task automatic check_descriptor(int slice);
    case_step(STEP_DESCRIPTOR, slice, "");
  endtask

  task automatic check_registers_clear();
    case_step(STEP_CLEAR, 0, "");
  endtask

  task automatic report_rate(string figure, int minimum_span, int floor = 0);
    rate_floor = floor;
    case_step(STEP_RATE, minimum_span, figure);
    rate_floor = 0;
  endtask

  task automatic run_case(string name, int timeout);
    case_step(STEP_RUN, timeout, name);
  endtask

  task automatic wait_traffic(int vertices);
    while (u_vertex.vertices_total < vertices && !u_vertex.all_complete())
      @(posedge clk);
  endtask

  // ------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------

  task automatic power_up();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    fork
      core_reset_release(4 * CORE_RESET_MIN);
      ahb_reset_release(2 * AHB_RESET_MIN);
    join
    check_identity();
    wait_core_ready();
  endtask

  task automatic l2_nominal();
    u_memory.configure(100, 100, 100, 100, 1'b0);
    u_memory.stray(0);
  endtask

  // Sustained decode at K = 8 on every slice
  task automatic test_workload();
    int     from_cycle;
    int     to_cycle;
    int     vertices;
    longint rate;

    power_up();
    l2_nominal();
    u_vertex.set_ready(READY_ALWAYS, 100, 1, 1);
    run_case("workload", 60000);
    if (!case_ok)
      return;

    for (int s = 0; s < 4; s++)
      if (desc_layout(s) != 2'b11 || desc_lines(s) == 0)
        fail($sformatf("workload slice %0d does not run K = 8", s));
    report_rate("symbols_per_kcycle", WORKLOAD_SPAN);
    u_vertex.window(4'hF, from_cycle, to_cycle, vertices);
    $display("FIGURE rready_low_cycles %0d", u_memory.rready_low_between(from_cycle, to_cycle));

    // Throughput goal
    rate = (longint'(vertices) * longint'(symbols_per_vertex(2'b11)) * 1000) / longint'(to_cycle - from_cycle);
    if (rate < longint'(LANE_RATE_GOAL * lane_count))
      fail($sformatf("workload gives %0d symbols per thousand cycles, the goal is %0d", rate,
                     LANE_RATE_GOAL * lane_count));
  endtask

  // K = 4 and K = 6, where the vertex port bounds the rate, and every
  // context bucket at each K
  task automatic test_layouts();
    power_up();
    l2_nominal();
    u_vertex.set_ready(READY_ALWAYS, 100, 1, 1);
    run_case("k4", 40000);
    report_rate("k4_symbols_per_kcycle", 300);
    run_case("k6", 40000);
    report_rate("k6_symbols_per_kcycle", 300);
    run_case("k6n", 40000);
    run_case("contexts", 40000);

    // Lane 0 decodes ceil(5 / LANES) + 1 of the six vertices in each pair of
    // meshlets and sets the pace of the two slices. The floor is 99% of it.
    run_case("sparse", 40000);
    report_rate("sparse_symbols_per_kcycle", 300, 2 * 6000 * 99 / (100 * ((5 + lane_count - 1) / lane_count + 1)));
  endtask

  // Odd vertex counts, so single halves and mixed pairs appear
  task automatic test_odd();
    power_up();
    u_memory.configure(100, 140, 100, 100, 1'b0);
    u_vertex.set_ready(READY_ALWAYS, 100, 1, 1);
    run_case("odd1", 20000);
    u_vertex.set_ready(READY_RANDOM, 60, 1, 1);
    run_case("odd1", 20000);
    u_vertex.set_ready(READY_ALWAYS, 100, 1, 1);
    run_case("odd4", 20000);
    u_vertex.set_ready(READY_RANDOM, 70, 1, 1);
    run_case("odd4", 20000);
    if (u_vertex.half_beats == 0)
      fail("no beat with a single vertex was seen");

    // The register file at a slower hclk, exactly four core periods, so the
    // two clocks keep one phase and the snapshot handshake meets it each time
    hclk_period_ns = 4.0 * period_ns;
    u_vertex.set_ready(READY_ALWAYS, 100, 1, 1);
    run_case("odd1", 20000);
    hclk_period_ns = HCLK_PERIOD_NS;
  endtask

  // Long and random vertex back-pressure, slow and interleaved L2 data
  task automatic test_stalls();
    power_up();

    load_case("contexts");
    if (case_ok) begin
      arm_case();
      mark_counters();
      u_memory.configure(100, 400, 60, 70, 1'b1);
      u_vertex.set_ready(READY_ALWAYS, 100, 1, 1);
      start_case();
      wait_traffic(40);
      u_vertex.set_ready(READY_HOLD, 0, 1, 1);
      wait_cycles(2000);
      u_vertex.set_ready(READY_RANDOM, 50, 1, 1);
      wait_cycles(1000);
      u_vertex.set_ready(READY_BURSTS, 0, 60, 30);
      finish_case(80000);
      check_counters();
    end

    u_memory.configure(200, 600, 80, 50, 1'b1);
    u_vertex.set_ready(READY_BURSTS, 0, 20, 20);
    run_case("k4", 80000);

    u_memory.configure(20, 300, 100, 90, 1'b1);
    u_vertex.set_ready(READY_RANDOM, 80, 1, 1);
    run_case("odd4", 40000);
  endtask

  // Where the rate starts to fall with longer L2 latency
  task automatic test_latency();
    int latencies [3] = '{150, 200, 300};

    power_up();
    u_vertex.set_ready(READY_ALWAYS, 100, 1, 1);
    foreach (latencies[i]) begin
      u_memory.configure(latencies[i], latencies[i], 100, 100, 1'b0);
      run_case("workload", 80000);
      report_rate($sformatf("symbols_per_kcycle_latency_%0d", latencies[i]), 1000);
    end
  endtask

  // Header, length, chunk and read-response errors, software abort and
  // the command rules around it
  task automatic test_errors();
    string names [10] = '{"err1", "err2", "err3", "err3h", "err4", "err4p", "err5", "errs", "errd", "empty"};

    power_up();
    u_vertex.set_ready(READY_ALWAYS, 100, 1, 1);
    foreach (names[i]) begin
      if (i == 7)
        u_memory.configure(60, 160, 100, 100, 1'b1);
      else
        l2_nominal();
      run_case(names[i], 20000);
    end

    l2_nominal();
    load_case("k6");
    if (case_ok) begin
      arm_case();
      u_vertex.arm(1, meta_count(1), 1'b1, 0);
      expected_error[1] = ERROR_ABORT;
      u_vertex.arm(3, meta_count(3), 1'b1, 0);
      expected_error[3] = ERROR_ABORT;
      mark_counters();
      start_case();
      while (u_vertex.received[1] < 16 && !u_vertex.complete(1))
        @(posedge clk);

      start_slice(2);
      expected_ignored[2] = 1'b1;
      reg_poll(slice_reg(2, SLICE_STATUS), 32'h0000_0101, 32'h0000_0101, 40,
               "slice 2 START_IGNORED while busy");

      reg_write(slice_reg(1, SLICE_CONTROL), CONTROL_ABORT);
      reg_write(slice_reg(3, SLICE_CONTROL), CONTROL_START | CONTROL_ABORT);
      expected_ignored[3] = 1'b1;
      finish_case(40000);
      check_counters();
      for (int s = 1; s < 4; s += 2)
        if (u_vertex.received[s] >= u_vertex.vertex_count[s])
          fail($sformatf("slice %0d finished before its abort took effect", s));
    end

    // ABORT and START with ABORT on an idle slice end nothing
    reg_write(slice_reg(0, SLICE_CONTROL), CONTROL_ABORT);
    reg_write(slice_reg(2, SLICE_CONTROL), CONTROL_START | CONTROL_ABORT);
    wait_hclk(40);
    reg_poll(slice_reg(0, SLICE_STATUS), 32'h0000_0173, 32'h0000_0002, 40, "slice 0 STATUS after an idle ABORT");
    reg_poll(slice_reg(2, SLICE_STATUS), 32'h0000_0173, 32'h0000_0102, 40,
             "slice 2 STATUS after an idle START with ABORT");
    reg_expect(slice_reg(1, SLICE_CONTROL), 32'h0, "CONTROL");

    l2_nominal();
    run_case("k6n", 40000);

    // Stray beats for idle IDs are discarded
    u_memory.configure(40, 200, 100, 100, 1'b1);
    u_memory.stray(20);
    run_case("odd1", 20000);
  endtask

  // Lane faults on every lane of every slice, a lane fault ranked before a
  // header error or the end header, and parts of lanes without a vertex
  task automatic test_faults();
    string names [9] = '{"lane4a", "lane4b", "lane4c", "lane5a", "lane5b", "lane5c", "faulth", "faulte", "lanee"};

    power_up();
    foreach (names[i]) begin
      if (i % 3 == 1) begin
        u_memory.configure(40, 160, 90, 80, 1'b1);
        u_vertex.set_ready(READY_RANDOM, 70, 1, 1);
      end else begin
        l2_nominal();
        u_vertex.set_ready(READY_ALWAYS, 100, 1, 1);
      end
      run_case(names[i], 20000);
    end
  endtask

  // One stream of a slice of the loaded case. The L2 holds the slice's
  // bursts from a given word until the release delay has passed, and an
  // ABORT is written after its own delay (none when negative). Both delays
  // count from a cycle when the held burst is due. The stream may end with
  // any prefix and a closing record, and the code is kept.
  int meet_code;
  int meet_write_end;
  bit meet_closed_first;

  task automatic meet_trial(int slice, int hold_word, int release_delay, int abort_delay, logic [1:0] response,
                            int response_word);
    logic [31:0] status;

    arm_only(slice);
    u_vertex.arm(slice, meta_count(slice) - int'(meta_closing(slice)), 1'b1, 0);
    if (response != 2'b00)
      u_memory.fail_beat(slice, response_word, response);
    u_memory.hold(slice, hold_word);
    start_slice(slice);
    while (u_memory.bursts_seen[slice] * 16 <= hold_word)
      @(posedge clk);
    wait_cycles(40);
    meet_write_end    = -1;
    meet_closed_first = 1'b0;
    fork
      if (abort_delay >= 0) begin
        wait_cycles(abort_delay);
        meet_closed_first = u_vertex.closed[slice];
        reg_write(slice_reg(slice, SLICE_CONTROL), CONTROL_ABORT);
        meet_write_end = access_end;
      end
      begin
        wait_cycles(release_delay);
        u_memory.hold(slice, -1);
      end
    join
    wait_complete(20000);
    reg_poll(slice_reg(slice, SLICE_STATUS), 32'h3, 32'h2, 100, $sformatf("case %s slice %0d DONE", case_name, slice));
    reg_read(slice_reg(slice, SLICE_STATUS), status);
    meet_code = int'(status[6:4]);
    if (u_memory.outstanding[slice] != 0)
      fail($sformatf("case %s slice %0d shows DONE with %0d bursts outstanding", case_name, slice,
                     u_memory.outstanding[slice]));
    u_memory.disarm(slice);
    u_vertex.disarm(slice);
  endtask

  // The outcome of two events that met: the first code is required when
  // first_wins is set, the second when second_wins is set, else either.
  int meet_counts [3];

  function automatic void meet_judge(string what, int offset, bit first_wins, int first_code, bit second_wins,
                                     int second_code);
    if (first_wins)
      meet_counts[0]++;
    else if (second_wins)
      meet_counts[1]++;
    else
      meet_counts[2]++;
    if (meet_code != first_code && meet_code != second_code)
      fail($sformatf("%s at %0d cycles ended with code %0d, not %0d or %0d", what, offset, meet_code, first_code,
                     second_code));
    else if (first_wins && meet_code != first_code)
      fail($sformatf("%s at %0d cycles ended with code %0d, %0d required", what, offset, meet_code, first_code));
    else if (second_wins && meet_code != second_code)
      fail($sformatf("%s at %0d cycles ended with code %0d, %0d required", what, offset, meet_code, second_code));
  endfunction

  function automatic void meet_summary(string what);
    $display("%s: %0d trials with the first code required, %0d with the second, %0d free", what, meet_counts[0],
             meet_counts[1], meet_counts[2]);
    meet_counts = '{0, 0, 0};
  endfunction

  // Events that meet on one slice's status: ABORT, read-response errors,
  // header errors and lane faults swept across each other, an ABORT that
  // meets its START, a START as soon as BUSY falls after an ABORT, and a
  // predicted lane fault parsed with the splitter's entry queue full
  task automatic test_meet();
    int         offset;
    logic [7:0] windows [0:5];
    int         abort_after_header;
    int         abort_after_lane;
    int         read_after_header;
    int         read_after_lane;
    int         abort_before_read;
    int         read_before_abort;

    // Windows of the ranking table, written by the case generator
    windows = '{default: 8'hFF};
    $readmemh({CASE_ROOT, "/windows.hex"}, windows);
    if (windows[5] === 8'hFF) begin
      fail("tests/cases/windows.hex is missing or short");
      return;
    end
    abort_after_header = int'(windows[0]);
    abort_after_lane   = int'(windows[1]);
    read_after_header  = int'(windows[2]);
    read_after_lane    = int'(windows[3]);
    abort_before_read  = int'(windows[4]);
    read_before_abort  = int'(windows[5]);

    power_up();
    u_memory.configure(20, 20, 100, 100, 1'b0);

    // Splitter's entry queue full behind held vtx_ready
    load_case("queue");
    if (case_ok) begin
      arm_case();
      u_vertex.set_ready(READY_HOLD, 0, 1, 1);
      start_case();
      wait_cycles(600);
      u_vertex.set_ready(READY_ALWAYS, 100, 1, 1);
      finish_case(20000);
    end

    // START as soon as BUSY falls after an ABORT that met a full stream
    // buffer, then a full buffer again under slow draining
    load_case("workload");
    if (case_ok) begin
      program_slice(3);
      arm_only(3);
      u_vertex.arm(3, meta_count(3), 1'b1, 0);
      expected_error[3] = ERROR_ABORT;
      u_vertex.set_ready(READY_HOLD, 0, 1, 1);
      start_slice(3);
      wait_cycles(600);
      fork
        reg_write(slice_reg(3, SLICE_CONTROL), CONTROL_ABORT);
        u_vertex.set_ready(READY_ALWAYS, 100, 1, 1);
      join
      reg_poll(slice_reg(3, SLICE_STATUS), 32'h1, 32'h0, 200, "slice 3 BUSY after an ABORT");
      start_slice(3);
      arm_only(3);
      u_vertex.set_ready(READY_HOLD, 0, 1, 1);
      wait_cycles(400);
      u_vertex.set_ready(READY_RANDOM, 10, 1, 1);
      wait_cycles(3000);
      u_vertex.set_ready(READY_ALWAYS, 100, 1, 1);
      finish_case(40000);
    end

    // ABORT written while the START crosses
    load_case("odd1");
    if (case_ok) begin
      program_slice(0);
      for (int delay = 0; delay <= 8; delay++) begin
        arm_only(0);
        u_vertex.arm(0, meta_count(0), 1'b1, 0);
        start_slice(0);
        wait_hclk(delay);
        reg_write(slice_reg(0, SLICE_CONTROL), CONTROL_ABORT);
        wait_complete(20000);
        reg_poll(slice_reg(0, SLICE_STATUS), 32'h73, 32'h72, 100,
                 $sformatf("slice 0 STATUS after an ABORT %0d hclk cycles after its START", delay));
        u_memory.disarm(0);
        u_vertex.disarm(0);
      end
    end

    // ABORT against a header error, which waits in the slice
    load_case("first");
    if (case_ok) begin
      program_slice(0);
      for (int delay = 0; delay <= 60; delay += 2) begin
        meet_trial(0, 0, delay, 30, 2'b00, 0);
        offset = meet_write_end - u_memory.taken_cycle(0, 0);
        meet_judge("ABORT against a header error", offset, offset <= abort_after_header, ERROR_ABORT,
                   meet_closed_first, meta_error(0));
      end
      for (int delay = 0; delay <= 4; delay += 2) begin
        meet_trial(0, 0, delay, 90, 2'b00, 0);
        offset = meet_write_end - u_memory.taken_cycle(0, 0);
        meet_judge("ABORT after a header error", offset, offset <= abort_after_header, ERROR_ABORT,
                   meet_closed_first, meta_error(0));
      end
      meet_summary("ABORT against a header error");

      // ABORT against a read-response error
      program_slice(1);
      for (int delay = 20; delay <= 50; delay++) begin
        meet_trial(1, 0, delay, 30, 2'b10, 0);
        offset = meet_write_end - u_memory.taken_cycle(1, 0);
        meet_judge("ABORT against a read error", offset, offset <= -abort_before_read, ERROR_ABORT,
                   offset >= -read_before_abort, ERROR_READ_RESPONSE);
      end
      meet_summary("ABORT against a read error");

      // Read-response error in the line after a failing header, released
      // the given number of cycles after the header's beat
      program_slice(3);
      for (int delay = 0; delay <= 40; delay += 2) begin
        u_memory.beat_taken[3].delete();
        fork
          meet_trial(3, 0, 0, -1, 2'b11, 16);
          begin
            while (u_memory.taken_cycle(3, 0) < 0)
              @(posedge clk);
            u_memory.hold(3, 16);
            wait_cycles(delay);
            u_memory.hold(3, -1);
          end
        join
        offset = u_memory.taken_cycle(3, 16) - u_memory.taken_cycle(3, 0);
        meet_judge("Read error against a header error", offset, offset <= read_after_header, ERROR_READ_RESPONSE,
                   u_vertex.closed_cycle[3] >= 0 && u_vertex.closed_cycle[3] < u_memory.taken_cycle(3, 16),
                   meta_error(3));
      end
      meet_summary("Read error against a header error");
    end

    // ABORT and a read-response error against a lane fault in the first
    // meshlet, which slice 3 finds in its first chunk
    load_case("firstl");
    if (case_ok) begin
      for (int slice = 2; slice < 4; slice++) begin
        program_slice(slice);
        for (int delay = 0; delay <= 60; delay += 3) begin
          meet_trial(slice, 0, delay, 30, 2'b00, 0);
          offset = meet_write_end - u_memory.taken_cycle(slice, 0);
          meet_judge("ABORT against a lane fault", offset, offset <= abort_after_lane, ERROR_ABORT, meet_closed_first,
                     meta_error(slice));
        end
      end
      meet_summary("ABORT against a lane fault");

      for (int delay = 0; delay <= 30; delay += 2) begin
        u_memory.beat_taken[3].delete();
        fork
          meet_trial(3, 0, 0, -1, 2'b10, 16);
          begin
            while (u_memory.taken_cycle(3, 0) < 0)
              @(posedge clk);
            u_memory.hold(3, 16);
            wait_cycles(delay);
            u_memory.hold(3, -1);
          end
        join
        offset = u_memory.taken_cycle(3, 16) - u_memory.taken_cycle(3, 0);
        meet_judge("Read error against a lane fault", offset, offset <= read_after_lane, ERROR_READ_RESPONSE,
                   u_vertex.closed_cycle[3] >= 0 && u_vertex.closed_cycle[3] < u_memory.taken_cycle(3, 16),
                   meta_error(3));
      end
      meet_summary("Read error against a lane fault");
    end
  endtask

  // rst_n alone in mid-traffic, and starts around its release
  task automatic test_reset_core();
    power_up();
    l2_nominal();
    u_vertex.set_ready(READY_RANDOM, 90, 1, 1);

    load_case("contexts");
    if (case_ok) begin
      arm_case();
      start_case();
      wait_traffic(200);
      core_reset_assert();
      disarm_all();

      reg_poll(REG_CORE_STATUS, 32'h1, 32'h0, 40, "CORE_STATUS while rst_n is low");
      for (int s = 0; s < 4; s++)
        reg_poll(slice_reg(s, SLICE_STATUS), 32'h0000_0073, 32'h0, 10,
                 $sformatf("slice %0d STATUS while rst_n is low", s));
      reg_expect(REG_VERTICES, 32'h0, "VERTICES while rst_n is low");
      reg_expect(REG_BURSTS,   32'h0, "BURSTS while rst_n is low");
      start_slice(0);
      reg_poll(slice_reg(0, SLICE_STATUS), 32'h0000_0101, 32'h0000_0100, 40,
               "slice 0 START_IGNORED while rst_n is low");
      reg_write(slice_reg(3, SLICE_LAYOUT), 32'h2);
      reg_expect(slice_reg(3, SLICE_LAYOUT), 32'h2, "LAYOUT written while rst_n is low");
      reg_write(slice_reg(3, SLICE_LAYOUT), {30'h0, desc_layout(3)});
      core_reset_release(1);
      wait_core_ready();
      for (int s = 0; s < 4; s++) begin
        reg_poll(slice_reg(s, SLICE_STATUS), 32'h0000_0001, 32'h0, 40, $sformatf("slice %0d BUSY after rst_n", s));
        check_descriptor(s);
      end
      wait_cycles(600);

      arm_case();
      mark_counters();
      start_case();
      finish_case(60000);
      check_counters();
    end

    load_case("odd1");
    if (case_ok) begin
      program_slice(0);
      for (int delay = 0; delay <= 12; delay++) begin
        arm_only(0);
        core_reset_assert();
        fork
          core_reset_release(CORE_RESET_MIN);
          begin
            wait_hclk(delay);
            start_slice(0);
          end
        join
        settle_slice(0, 1'b1, $sformatf("a START %0d hclk cycles into rst_n", delay));
      end

      for (int delay = 0; delay <= 24; delay++) begin
        arm_only(0);
        start_slice(0);
        wait_cycles(delay);
        core_reset_assert();
        arm_only(0);
        core_reset_release(CORE_RESET_MIN);
        wait_core_ready();
        settle_slice(0, 1'b1, $sformatf("rst_n %0d cycles after a START", delay));
      end

      // A START as soon as CORE_READY reads 1 is taken
      arm_only(0);
      core_reset_assert();
      core_reset_release(CORE_RESET_MIN);
      wait_core_ready();
      start_slice(0);
      settle_slice(0, 1'b1, "a START as soon as CORE_READY rose");
      if (u_vertex.received[0] == 0)
        fail("START refused as soon as CORE_READY rose");
    end

    // rst_n as a lane fault ends the stream, then clean streams
    load_case("err5");
    if (case_ok) begin
      arm_case();
      start_case();
      wait_complete(20000);
      core_reset_assert();
      disarm_all();
      core_reset_release(CORE_RESET_MIN);
      wait_core_ready();
      for (int s = 0; s < 4; s++)
        reg_poll(slice_reg(s, SLICE_STATUS), 32'h0000_0073, 32'h0, 40,
                 $sformatf("slice %0d STATUS after rst_n that followed a lane fault", s));
    end

    // With scan_mode high, rst_n passes the synchronizer by. A stream cut
    // by it ends as in functional mode, and the next one runs.
    load_case("odd1");
    if (case_ok) begin
      arm_case();
      start_case();
      wait_traffic(20);
      scan_mode = 1'b1;
      core_reset_assert();
      disarm_all();
      reg_poll(REG_CORE_STATUS, 32'h1, 32'h0, 40, "CORE_STATUS while rst_n is low in scan mode");
      core_reset_release(CORE_RESET_MIN);
      wait_cycles(4);
      scan_mode = 1'b0;
      wait_core_ready();
      reg_poll(slice_reg(0, SLICE_STATUS), 32'h0000_0073, 32'h0, 40, "slice 0 STATUS after rst_n in scan mode");
    end

    run_case("odd4", 20000);
  endtask

  // hresetn alone in mid-traffic, accesses in its first cycle after, the
  // transfer rules, and hresetn in each cycle of a descriptor handshake
  task automatic test_reset_ahb();
    logic [31:0] value;
    logic        error;
    logic [11:0] refused [6] = '{12'h00C, 12'h020, 12'h11C, 12'h180, 12'hFFC, 12'h102};

    power_up();
    l2_nominal();
    u_vertex.set_ready(READY_RANDOM, 90, 1, 1);

    load_case("contexts");
    if (case_ok) begin
      arm_case();
      mark_counters();
      start_case();
      wait_traffic(200);
      ahb_reset(2 * AHB_RESET_MIN);
      check_registers_clear();
      finish_case(60000);
      check_counters();
    end

    ahb_reset(AHB_RESET_MIN);
    u_ahb.transfer_now(1'b1, slice_reg(2, SLICE_BASE_LO), 3'd2, 32'hA5A5_5A80, value, error);
    if (error)
      fail("write in the first cycle after hresetn answered with ERROR");
    reg_expect(slice_reg(2, SLICE_BASE_LO), 32'hA5A5_5A80, "BASE_LO written in the first cycle after hresetn");

    ahb_reset(AHB_RESET_MIN);
    u_ahb.transfer_now(1'b0, slice_reg(1, SLICE_STATUS), 3'd2, 32'h0, value, error);
    if (error || value !== 32'h1)
      fail($sformatf("STATUS read in the first cycle after hresetn gave %h, response %b", value, error));
    check_registers_clear();
    reg_poll(slice_reg(1, SLICE_STATUS), 32'h0000_0173, 32'h0000_0002, 40, "slice 1 STATUS after hresetn");

    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 4; r++)
        reg_write(slice_reg(s, 12'(4 * r)), 32'hFFFF_FFFF);
      reg_expect(slice_reg(s, SLICE_BASE_LO), 32'hFFFF_FF80, "BASE_LO field");
      reg_expect(slice_reg(s, SLICE_BASE_HI), 32'h0000_00FF, "BASE_HI field");
      reg_expect(slice_reg(s, SLICE_LENGTH),  32'h000F_FFFF, "LENGTH field");
      reg_expect(slice_reg(s, SLICE_LAYOUT),  32'h0000_0003, "LAYOUT field");
      reg_expect(slice_reg(s, SLICE_CONTROL), 32'h0,         "CONTROL");
    end

    reg_write(REG_ID, 32'h0);
    reg_write(REG_VERTICES, 32'h1234);
    check_identity();
    check_counters();

    u_ahb.transfer(1'b1, slice_reg(3, SLICE_BASE_LO), 3'd0, 32'h0, value, error);
    if (!error)
      fail("byte write answered with OKAY");
    u_ahb.transfer(1'b1, slice_reg(3, SLICE_BASE_LO) + 12'h1, 3'd2, 32'h0, value, error);
    if (!error)
      fail("unaligned write answered with OKAY");
    u_ahb.transfer(1'b0, REG_ID, 3'd1, 32'h0, value, error);
    if (!error)
      fail("halfword read answered with OKAY");
    foreach (refused[i]) begin
      u_ahb.transfer(1'b0, refused[i], 3'd2, 32'h0, value, error);
      if (!error)
        fail($sformatf("read of unmapped address %h answered with OKAY", refused[i]));
    end
    reg_expect(slice_reg(3, SLICE_BASE_LO), 32'hFFFF_FF80, "BASE_LO after refused writes");

    // A write cut by hresetn starts nothing. A START written before
    // hresetn is carried out exactly once.
    load_case("odd1");
    if (case_ok) begin
      for (int delay = -1; delay <= 16; delay++) begin
        arm_only(0);
        program_slice(0);
        if (delay < 0)
          fork
            start_slice(0);
            begin
              wait_hclk(2);
              #(DRIVE_DELAY_NS);
              hresetn = 1'b0;
            end
          join
        else begin
          start_slice(0);
          if (delay > 0)
            wait_hclk(delay);
          #(DRIVE_DELAY_NS);
          hresetn = 1'b0;
        end
        ahb_reset_release(AHB_RESET_MIN);
        if (delay < 0)
          u_vertex.disarm(0);
        settle_slice(0, 1'b0, $sformatf("hresetn %0d hclk cycles after a START", delay));
        if (delay >= 0 && u_vertex.received[0] == 0)
          fail($sformatf("START lost by hresetn %0d hclk cycles after it", delay));
      end
      run_case("odd1", 20000);
    end
  endtask

  // Both resets at their minimum length, alone and together, from the
  // simulator's start state and from random points of traffic
  task automatic test_reset_min();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    fork
      core_reset_release(CORE_RESET_MIN);
      ahb_reset_release(AHB_RESET_MIN);
    join
    check_identity();
    check_registers_clear();
    wait_core_ready();
    for (int s = 0; s < 4; s++)
      reg_poll(slice_reg(s, SLICE_STATUS), 32'h0000_0173, 32'h0, 40, $sformatf("slice %0d STATUS after reset", s));
    reg_expect(REG_VERTICES, 32'h0, "VERTICES after reset");
    reg_expect(REG_BEATS,    32'h0, "BEATS after reset");
    reg_expect(REG_BURSTS,   32'h0, "BURSTS after reset");

    u_memory.configure(80, 160, 90, 90, 1'b1);
    u_vertex.set_ready(READY_RANDOM, 85, 1, 1);
    run_case("empty", 20000);
    if (!case_ok)
      return;

    for (int round = 0; round < 3; round++) begin
      arm_case();
      start_case();
      wait_cycles(random_range(60, 400));
      core_reset_assert();
      disarm_all();
      core_reset_release(CORE_RESET_MIN);
      wait_core_ready();
      run_case("empty", 20000);

      arm_case();
      mark_counters();
      start_case();
      wait_cycles(random_range(60, 400));
      ahb_reset(AHB_RESET_MIN);
      finish_case(20000);
      check_counters();

      arm_case();
      start_case();
      wait_cycles(random_range(60, 400));
      fork
        begin
          core_reset_assert();
          disarm_all();
          core_reset_release(CORE_RESET_MIN);
        end
        ahb_reset(AHB_RESET_MIN);
      join
      wait_core_ready();
      run_case("empty", 20000);
    end
  endtask

  // Cases, L2 behaviour and back-pressure drawn from the seed
  task automatic test_random();
    string names [12] = '{"k4", "k6", "k6n", "contexts", "odd1", "odd4", "err1", "err3h", "err4", "err5", "errs",
                          "empty"};

    power_up();
    for (int round = 0; round < 6; round++) begin
      int low;

      low = random_range(20, 200);
      u_memory.configure(low, low + random_range(0, 300), random_range(40, 100), random_range(40, 100),
                         random_range(0, 1) == 1);
      u_memory.stray(random_range(0, 1) * 5);
      case (random_range(0, 2))
        0:       u_vertex.set_ready(READY_ALWAYS, 100, 1, 1);
        1:       u_vertex.set_ready(READY_RANDOM, random_range(30, 95), 1, 1);
        default: u_vertex.set_ready(READY_BURSTS, 0, random_range(1, 100), random_range(1, 50));
      endcase
      run_case(names[random_range(0, 11)], 80000);
    end
  endtask

  // ------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------

  task automatic finish_run();
    int total;

    wait_cycles(20);
    total = errors + u_memory.errors + u_vertex.errors + u_ahb.errors;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    random_state = 32'h2545_F491 ^ seed;
    u_memory.seed(seed);
    u_vertex.seed(seed);

    $display("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   test_workload();
      "layouts":    test_layouts();
      "odd":        test_odd();
      "stalls":     test_stalls();
      "latency":    test_latency();
      "errors":     test_errors();
      "faults":     test_faults();
      "meet":       test_meet();
      "reset_core": test_reset_core();
      "reset_ahb":  test_reset_ahb();
      "reset_min":  test_reset_min();
      "random":     test_random();
      default:      fail($sformatf("no test named %s", test_name));
    endcase

    finish_run();
  end

  // ------------------------------------------------------------
  // Port trace
  // ------------------------------------------------------------

  // With +trace every change of an output is printed with its edge, so
  // two builds of the design can be compared at their ports alone.
  bit           trace_on = $test$plusargs("trace");
  logic [348:0] core_outputs;
  logic [348:0] core_outputs_q = '0;
  logic [33:0]  fabric_outputs;
  logic [33:0]  fabric_outputs_q = '0;

  assign core_outputs   = {axi_arvalid, axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_rready,
                           vtx_valid, vtx_data, vtx_keep, vtx_slice, vtx_last, vtx_abort};
  assign fabric_outputs = {ahb_hreadyout, ahb_hresp, ahb_hrdata};

  always @(posedge clk)
    if (trace_on && core_outputs !== core_outputs_q) begin
      $display("TRACE clk %0d %h", cycle, core_outputs);
      core_outputs_q <= core_outputs;
    end

  always @(posedge hclk)
    if (trace_on && fabric_outputs !== fabric_outputs_q) begin
      $display("TRACE hclk %0t %h", $realtime, fabric_outputs);
      fabric_outputs_q <= fabric_outputs;
    end

  always @(posedge clk)
    if (int'(cycle) > WATCHDOG) begin
      fail($sformatf("watchdog after %0d cycles", WATCHDOG));
      $display("BENCH FAIL: watchdog");
      $finish;
    end

endmodule
