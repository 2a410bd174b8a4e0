// ============================================================
// gdec_xcheck_tb.sv : control outputs known after reset, four-state
// ============================================================

`timescale 1ns/1ps

module gdec_xcheck_tb;

  localparam real CLK_PERIOD_NS   = 0.8333;
  localparam real HCLK_PERIOD_NS  = 2.5;
  localparam real HCLK_OFFSET_NS  = 0.37;
  localparam real DRIVE_DELAY_NS  = 0.1;
  localparam int  CORE_RESET_MIN  = 16;
  localparam int  AHB_RESET_MIN   = 4;
  localparam int  IDLE_CYCLES     = 300;
  localparam int  RUN_CYCLES      = 4000;
  localparam int  READY_POLLS     = 50;
  localparam int  REPORT_LIMIT    = 20;

  localparam logic [11:0] REG_CORE_STATUS = 12'h008;
  localparam logic [11:0] REG_VERTICES    = 12'h010;
  localparam logic [11:0] SLICE0          = 12'h100;
  localparam logic [11:0] SLICE_BASE_LO   = 12'h00;
  localparam logic [11:0] SLICE_BASE_HI   = 12'h04;
  localparam logic [11:0] SLICE_LENGTH    = 12'h08;
  localparam logic [11:0] SLICE_LAYOUT    = 12'h0C;
  localparam logic [11:0] SLICE_CONTROL   = 12'h10;
  localparam logic [11:0] SLICE_STATUS    = 12'h14;

  logic         clk     = 1'b0;
  logic         hclk    = 1'b0;
  logic         rst_n   = 1'b0;
  logic         hresetn = 1'b0;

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
  logic [255:0] vtx_data;
  logic [1:0]   vtx_keep;
  logic [3:0]   vtx_slice;
  logic [1:0]   vtx_last;
  logic [1:0]   vtx_abort;
  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = 12'd0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata = 32'd0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [19:0]  scan_out;

  logic         core_checking   = 1'b0;
  logic         fabric_checking = 1'b0;
  int           core_cycle      = 0;
  int           fabric_cycle    = 0;
  int           unknowns        = 0;
  int           checks          = 0;
  int           beats           = 0;
  int           failures        = 0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
  end

  // ------------------------------------------------------------
  // Design, L2 model
  // ------------------------------------------------------------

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
    .vtx_ready     (1'b1),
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  xcheck_l2 u_l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------

  function automatic void check(string name, logic [255:0] value, int width, string domain, int cycle);
    string bits;

    checks++;
    bits = "";
    for (int index = width - 1; index >= 0; index--)
      bits = {bits, $sformatf("%b", value[index])};
    if ($isunknown(value & ((256'd1 << width) - 1))) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("X  %s cycle %0d after reset: %s = %s", domain, cycle, name, bits);
    end
  endfunction

  // Handshake and response outputs count in every cycle, and the fields
  // that a valid qualifies only with it. The three outputs that rst_n
  // gates count while it is low too.
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || vtx_valid !== 1'b0) begin
        failures++;
        $display("FAIL  core reset cycle: axi_arvalid %b axi_rready %b vtx_valid %b while rst_n is low",
                 axi_arvalid, axi_rready, vtx_valid);
      end
    end
    if (core_checking) begin
      core_cycle++;
      check("axi_arvalid", axi_arvalid, 1, "clk", core_cycle);
      check("axi_rready",  axi_rready,  1, "clk", core_cycle);
      check("vtx_valid",   vtx_valid,   1, "clk", core_cycle);
      if (axi_arvalid === 1'b1) begin
        check("axi_arid",    axi_arid,    2,  "clk", core_cycle);
        check("axi_araddr",  axi_araddr,  40, "clk", core_cycle);
        check("axi_arlen",   axi_arlen,   8,  "clk", core_cycle);
        check("axi_arsize",  axi_arsize,  3,  "clk", core_cycle);
        check("axi_arburst", axi_arburst, 2,  "clk", core_cycle);
      end
      if (vtx_valid === 1'b1) begin
        beats++;
        check("vtx_keep",  vtx_keep,  2, "clk", core_cycle);
        check("vtx_slice", vtx_slice, 4, "clk", core_cycle);
        check("vtx_last",  vtx_last,  2, "clk", core_cycle);
        check("vtx_abort", vtx_abort, 2, "clk", core_cycle);
      end
    end
  end

  always @(posedge hclk) begin
    if (fabric_checking) begin
      fabric_cycle++;
      check("ahb_hreadyout", ahb_hreadyout, 1, "hclk", fabric_cycle);
      check("ahb_hresp",     ahb_hresp,     1, "hclk", fabric_cycle);
    end
  end

  // ------------------------------------------------------------
  // AHB transfers
  // ------------------------------------------------------------

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge hclk);
    read_data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      failures++;
      $display("FAIL  transfer at 0x%03h: hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp);
    end
    if (!write)
      check("ahb_hrdata", ahb_hrdata, 32, "hclk", fabric_cycle);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;

    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'd0, data);
  endtask

  // ------------------------------------------------------------
  // Forced unknown
  // ------------------------------------------------------------

  // The check is seen to fail once by +force_x=N, which drives vtx_valid
  // unknown at the bench's side for one core cycle N after reset.
  initial begin
    int force_cycle;

    if ($value$plusargs("force_x=%d", force_cycle)) begin
      wait (core_checking);
      repeat (force_cycle) @(posedge clk);
      #(DRIVE_DELAY_NS);
      force vtx_valid = 1'bx;
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      release vtx_valid;
    end
  end

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  initial begin
    string       case_path;
    logic [79:0] descriptor [0:3];
    logic [31:0] value;
    logic [39:0] base;
    int          polls;

    if (!$value$plusargs("case=%s", case_path))
      case_path = "tests/cases/odd4";
    $readmemh({case_path, "/desc.hex"}, descriptor);
    u_l2.load({case_path, "/mem.hex"});

    // The RTL's assertions read reset copies that are unknown until
    // the resets have reached them.
    $assertoff(0, dut);

    // Both resets at their minimum length from the unknown start
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk);
        #(CLK_PERIOD_NS * 0.3);
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (AHB_RESET_MIN) @(posedge hclk);
        #(DRIVE_DELAY_NS);
        hresetn = 1'b1;
        fabric_checking = 1'b1;
      end
    join
    $asserton(0, dut);

    // AHB idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // One short stream on each slice that the case starts
    polls = 0;
    do begin
      ahb_read(REG_CORE_STATUS, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < READY_POLLS);
    if (value[0] !== 1'b1) begin
      failures++;
      $display("FAIL  CORE_READY still %b after %0d reads", value[0], polls);
    end
    for (int slice = 0; slice < 4; slice++) begin
      logic [11:0] registers;

      if (descriptor[slice][63:44] == 20'd0)
        continue;
      registers = SLICE0 + 12'(32 * slice);
      base      = descriptor[slice][39:0];
      ahb_write(registers + SLICE_BASE_LO, {base[31:7], 7'd0});
      ahb_write(registers + SLICE_BASE_HI, {24'd0, base[39:32]});
      ahb_write(registers + SLICE_LENGTH,  {12'd0, descriptor[slice][63:44]});
      ahb_write(registers + SLICE_LAYOUT,  {30'd0, descriptor[slice][43:42]});
      ahb_write(registers + SLICE_CONTROL, 32'd1);
    end

    wait (core_cycle >= RUN_CYCLES);
    for (int slice = 0; slice < 4; slice++) begin
      ahb_read(SLICE0 + 12'(32 * slice) + SLICE_STATUS, value);
      $display("slice %0d STATUS 0x%08h", slice, value);
    end
    ahb_read(REG_VERTICES, value);
    $display("VERTICES %0d in %0d vertex-port beats", value, beats);

    // ------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------

    $display("%0d checks over %0d core and %0d fabric cycles after reset, %0d unknown",
             checks, core_cycle, fabric_cycle, unknowns);
    if (unknowns > 0 || failures > 0) begin
      $display("XCHECK FAIL  %0d unknown, %0d other failures", unknowns, failures);
      $fatal(1, "control outputs unknown after reset");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
