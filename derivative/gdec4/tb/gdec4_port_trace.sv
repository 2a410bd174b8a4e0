// ============================================================
// gdec4_port_trace.sv : port trace of gdec4 and its slices
// ============================================================

`timescale 1ns/1ps

module gdec4_port_trace;

  localparam int WIDTH = 256;

  int               trace;
  int               core_cycle   = 0;
  int               fabric_cycle = 0;
  logic [WIDTH-1:0] last [string];

  // ------------------------------------------------------------
  // Trace file
  // ------------------------------------------------------------

  initial begin
    string path;

    if (!$value$plusargs("port_trace=%s", path))
      path = "gdec4_port_trace.txt";
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "port trace: cannot write %s", path);
  end

  final
    $fclose(trace);

  // A line is written when a port's value differs from its last sample on
  // the same clock. Values are taken from before the edge, so the order of
  // processes within a time step doesn't matter, and X and Z are written as
  // they are.
  function automatic void note(string clock, string stamp, string name, logic [WIDTH-1:0] value);
    string key = {clock, " ", name};

    if (last.exists(key) && last[key] === value)
      return;
    last[key] = value;
    if ($isunknown(value))
      $fdisplay(trace, "%s %s 'b%0b", stamp, name, value);
    else
      $fdisplay(trace, "%s %s 'h%0h", stamp, name, value);
  endfunction

  // ------------------------------------------------------------
  // Core clock, every port of both levels
  // ------------------------------------------------------------

  task automatic sample_core(string stamp);
    note("clk", stamp, "dut.clk",                   $sampled(dut.clk));
    note("clk", stamp, "dut.rst_n",                 $sampled(dut.rst_n));
    note("clk", stamp, "dut.hclk",                  $sampled(dut.hclk));
    note("clk", stamp, "dut.hresetn",               $sampled(dut.hresetn));
    note("clk", stamp, "dut.axi_arvalid",           $sampled(dut.axi_arvalid));
    note("clk", stamp, "dut.axi_arready",           $sampled(dut.axi_arready));
    note("clk", stamp, "dut.axi_araddr",            $sampled(dut.axi_araddr));
    note("clk", stamp, "dut.axi_arid",              $sampled(dut.axi_arid));
    note("clk", stamp, "dut.axi_arlen",             $sampled(dut.axi_arlen));
    note("clk", stamp, "dut.axi_arsize",            $sampled(dut.axi_arsize));
    note("clk", stamp, "dut.axi_arburst",           $sampled(dut.axi_arburst));
    note("clk", stamp, "dut.axi_rvalid",            $sampled(dut.axi_rvalid));
    note("clk", stamp, "dut.axi_rready",            $sampled(dut.axi_rready));
    note("clk", stamp, "dut.axi_rdata",             $sampled(dut.axi_rdata));
    note("clk", stamp, "dut.axi_rid",               $sampled(dut.axi_rid));
    note("clk", stamp, "dut.axi_rresp",             $sampled(dut.axi_rresp));
    note("clk", stamp, "dut.axi_rlast",             $sampled(dut.axi_rlast));
    note("clk", stamp, "dut.vtx_valid",             $sampled(dut.vtx_valid));
    note("clk", stamp, "dut.vtx_ready",             $sampled(dut.vtx_ready));
    note("clk", stamp, "dut.vtx_data",              $sampled(dut.vtx_data));
    note("clk", stamp, "dut.vtx_keep",              $sampled(dut.vtx_keep));
    note("clk", stamp, "dut.vtx_slice",             $sampled(dut.vtx_slice));
    note("clk", stamp, "dut.vtx_last",              $sampled(dut.vtx_last));
    note("clk", stamp, "dut.vtx_abort",             $sampled(dut.vtx_abort));
    note("clk", stamp, "dut.ahb_hsel",              $sampled(dut.ahb_hsel));
    note("clk", stamp, "dut.ahb_haddr",             $sampled(dut.ahb_haddr));
    note("clk", stamp, "dut.ahb_htrans",            $sampled(dut.ahb_htrans));
    note("clk", stamp, "dut.ahb_hwrite",            $sampled(dut.ahb_hwrite));
    note("clk", stamp, "dut.ahb_hsize",             $sampled(dut.ahb_hsize));
    note("clk", stamp, "dut.ahb_hwdata",            $sampled(dut.ahb_hwdata));
    note("clk", stamp, "dut.ahb_hready",            $sampled(dut.ahb_hready));
    note("clk", stamp, "dut.ahb_hreadyout",         $sampled(dut.ahb_hreadyout));
    note("clk", stamp, "dut.ahb_hrdata",            $sampled(dut.ahb_hrdata));
    note("clk", stamp, "dut.ahb_hresp",             $sampled(dut.ahb_hresp));
    note("clk", stamp, "dut.irq",                   $sampled(dut.irq));
    note("clk", stamp, "dut.scan_en",               $sampled(dut.scan_en));
    note("clk", stamp, "dut.scan_mode",             $sampled(dut.scan_mode));
    note("clk", stamp, "dut.scan_in",               $sampled(dut.scan_in));
    note("clk", stamp, "dut.scan_out",              $sampled(dut.scan_out));
    note("clk", stamp, "dut.u_slice0.clk",          $sampled(dut.u_slice0.clk));
    note("clk", stamp, "dut.u_slice0.rst_n",        $sampled(dut.u_slice0.rst_n));
    note("clk", stamp, "dut.u_slice0.str_valid",    $sampled(dut.u_slice0.str_valid));
    note("clk", stamp, "dut.u_slice0.str_data",     $sampled(dut.u_slice0.str_data));
    note("clk", stamp, "dut.u_slice0.str_credit",   $sampled(dut.u_slice0.str_credit));
    note("clk", stamp, "dut.u_slice0.vtx_valid",    $sampled(dut.u_slice0.vtx_valid));
    note("clk", stamp, "dut.u_slice0.vtx_ready",    $sampled(dut.u_slice0.vtx_ready));
    note("clk", stamp, "dut.u_slice0.vtx_data",     $sampled(dut.u_slice0.vtx_data));
    note("clk", stamp, "dut.u_slice0.vtx_last",     $sampled(dut.u_slice0.vtx_last));
    note("clk", stamp, "dut.u_slice0.vtx_abort",    $sampled(dut.u_slice0.vtx_abort));
    note("clk", stamp, "dut.u_slice0.cfg_start",    $sampled(dut.u_slice0.cfg_start));
    note("clk", stamp, "dut.u_slice0.cfg_abort",    $sampled(dut.u_slice0.cfg_abort));
    note("clk", stamp, "dut.u_slice0.cfg_layout",   $sampled(dut.u_slice0.cfg_layout));
    note("clk", stamp, "dut.u_slice0.cfg_lines",    $sampled(dut.u_slice0.cfg_lines));
    note("clk", stamp, "dut.u_slice0.sts_busy",     $sampled(dut.u_slice0.sts_busy));
    note("clk", stamp, "dut.u_slice0.sts_done",     $sampled(dut.u_slice0.sts_done));
    note("clk", stamp, "dut.u_slice0.sts_error",    $sampled(dut.u_slice0.sts_error));
    note("clk", stamp, "dut.u_slice0.sts_vertices", $sampled(dut.u_slice0.sts_vertices));
    note("clk", stamp, "dut.u_slice0.scan_en",      $sampled(dut.u_slice0.scan_en));
    note("clk", stamp, "dut.u_slice0.scan_in",      $sampled(dut.u_slice0.scan_in));
    note("clk", stamp, "dut.u_slice0.scan_out",     $sampled(dut.u_slice0.scan_out));
    note("clk", stamp, "dut.u_slice1.clk",          $sampled(dut.u_slice1.clk));
    note("clk", stamp, "dut.u_slice1.rst_n",        $sampled(dut.u_slice1.rst_n));
    note("clk", stamp, "dut.u_slice1.str_valid",    $sampled(dut.u_slice1.str_valid));
    note("clk", stamp, "dut.u_slice1.str_data",     $sampled(dut.u_slice1.str_data));
    note("clk", stamp, "dut.u_slice1.str_credit",   $sampled(dut.u_slice1.str_credit));
    note("clk", stamp, "dut.u_slice1.vtx_valid",    $sampled(dut.u_slice1.vtx_valid));
    note("clk", stamp, "dut.u_slice1.vtx_ready",    $sampled(dut.u_slice1.vtx_ready));
    note("clk", stamp, "dut.u_slice1.vtx_data",     $sampled(dut.u_slice1.vtx_data));
    note("clk", stamp, "dut.u_slice1.vtx_last",     $sampled(dut.u_slice1.vtx_last));
    note("clk", stamp, "dut.u_slice1.vtx_abort",    $sampled(dut.u_slice1.vtx_abort));
    note("clk", stamp, "dut.u_slice1.cfg_start",    $sampled(dut.u_slice1.cfg_start));
    note("clk", stamp, "dut.u_slice1.cfg_abort",    $sampled(dut.u_slice1.cfg_abort));
    note("clk", stamp, "dut.u_slice1.cfg_layout",   $sampled(dut.u_slice1.cfg_layout));
    note("clk", stamp, "dut.u_slice1.cfg_lines",    $sampled(dut.u_slice1.cfg_lines));
    note("clk", stamp, "dut.u_slice1.sts_busy",     $sampled(dut.u_slice1.sts_busy));
    note("clk", stamp, "dut.u_slice1.sts_done",     $sampled(dut.u_slice1.sts_done));
    note("clk", stamp, "dut.u_slice1.sts_error",    $sampled(dut.u_slice1.sts_error));
    note("clk", stamp, "dut.u_slice1.sts_vertices", $sampled(dut.u_slice1.sts_vertices));
    note("clk", stamp, "dut.u_slice1.scan_en",      $sampled(dut.u_slice1.scan_en));
    note("clk", stamp, "dut.u_slice1.scan_in",      $sampled(dut.u_slice1.scan_in));
    note("clk", stamp, "dut.u_slice1.scan_out",     $sampled(dut.u_slice1.scan_out));
    note("clk", stamp, "dut.u_slice2.clk",          $sampled(dut.u_slice2.clk));
    note("clk", stamp, "dut.u_slice2.rst_n",        $sampled(dut.u_slice2.rst_n));
    note("clk", stamp, "dut.u_slice2.str_valid",    $sampled(dut.u_slice2.str_valid));
    note("clk", stamp, "dut.u_slice2.str_data",     $sampled(dut.u_slice2.str_data));
    note("clk", stamp, "dut.u_slice2.str_credit",   $sampled(dut.u_slice2.str_credit));
    note("clk", stamp, "dut.u_slice2.vtx_valid",    $sampled(dut.u_slice2.vtx_valid));
    note("clk", stamp, "dut.u_slice2.vtx_ready",    $sampled(dut.u_slice2.vtx_ready));
    note("clk", stamp, "dut.u_slice2.vtx_data",     $sampled(dut.u_slice2.vtx_data));
    note("clk", stamp, "dut.u_slice2.vtx_last",     $sampled(dut.u_slice2.vtx_last));
    note("clk", stamp, "dut.u_slice2.vtx_abort",    $sampled(dut.u_slice2.vtx_abort));
    note("clk", stamp, "dut.u_slice2.cfg_start",    $sampled(dut.u_slice2.cfg_start));
    note("clk", stamp, "dut.u_slice2.cfg_abort",    $sampled(dut.u_slice2.cfg_abort));
    note("clk", stamp, "dut.u_slice2.cfg_layout",   $sampled(dut.u_slice2.cfg_layout));
    note("clk", stamp, "dut.u_slice2.cfg_lines",    $sampled(dut.u_slice2.cfg_lines));
    note("clk", stamp, "dut.u_slice2.sts_busy",     $sampled(dut.u_slice2.sts_busy));
    note("clk", stamp, "dut.u_slice2.sts_done",     $sampled(dut.u_slice2.sts_done));
    note("clk", stamp, "dut.u_slice2.sts_error",    $sampled(dut.u_slice2.sts_error));
    note("clk", stamp, "dut.u_slice2.sts_vertices", $sampled(dut.u_slice2.sts_vertices));
    note("clk", stamp, "dut.u_slice2.scan_en",      $sampled(dut.u_slice2.scan_en));
    note("clk", stamp, "dut.u_slice2.scan_in",      $sampled(dut.u_slice2.scan_in));
    note("clk", stamp, "dut.u_slice2.scan_out",     $sampled(dut.u_slice2.scan_out));
    note("clk", stamp, "dut.u_slice3.clk",          $sampled(dut.u_slice3.clk));
    note("clk", stamp, "dut.u_slice3.rst_n",        $sampled(dut.u_slice3.rst_n));
    note("clk", stamp, "dut.u_slice3.str_valid",    $sampled(dut.u_slice3.str_valid));
    note("clk", stamp, "dut.u_slice3.str_data",     $sampled(dut.u_slice3.str_data));
    note("clk", stamp, "dut.u_slice3.str_credit",   $sampled(dut.u_slice3.str_credit));
    note("clk", stamp, "dut.u_slice3.vtx_valid",    $sampled(dut.u_slice3.vtx_valid));
    note("clk", stamp, "dut.u_slice3.vtx_ready",    $sampled(dut.u_slice3.vtx_ready));
    note("clk", stamp, "dut.u_slice3.vtx_data",     $sampled(dut.u_slice3.vtx_data));
    note("clk", stamp, "dut.u_slice3.vtx_last",     $sampled(dut.u_slice3.vtx_last));
    note("clk", stamp, "dut.u_slice3.vtx_abort",    $sampled(dut.u_slice3.vtx_abort));
    note("clk", stamp, "dut.u_slice3.cfg_start",    $sampled(dut.u_slice3.cfg_start));
    note("clk", stamp, "dut.u_slice3.cfg_abort",    $sampled(dut.u_slice3.cfg_abort));
    note("clk", stamp, "dut.u_slice3.cfg_layout",   $sampled(dut.u_slice3.cfg_layout));
    note("clk", stamp, "dut.u_slice3.cfg_lines",    $sampled(dut.u_slice3.cfg_lines));
    note("clk", stamp, "dut.u_slice3.sts_busy",     $sampled(dut.u_slice3.sts_busy));
    note("clk", stamp, "dut.u_slice3.sts_done",     $sampled(dut.u_slice3.sts_done));
    note("clk", stamp, "dut.u_slice3.sts_error",    $sampled(dut.u_slice3.sts_error));
    note("clk", stamp, "dut.u_slice3.sts_vertices", $sampled(dut.u_slice3.sts_vertices));
    note("clk", stamp, "dut.u_slice3.scan_en",      $sampled(dut.u_slice3.scan_en));
    note("clk", stamp, "dut.u_slice3.scan_in",      $sampled(dut.u_slice3.scan_in));
    note("clk", stamp, "dut.u_slice3.scan_out",     $sampled(dut.u_slice3.scan_out));
  endtask

  always @(posedge dut.clk) begin
    core_cycle++;
    sample_core($sformatf("clk %0d rise", core_cycle));
  end

  always @(negedge dut.clk)
    sample_core($sformatf("clk %0d fall", core_cycle));

  // ------------------------------------------------------------
  // Fabric clock, the AHB side
  // ------------------------------------------------------------

  task automatic sample_fabric(string stamp);
    note("hclk", stamp, "dut.hclk",          $sampled(dut.hclk));
    note("hclk", stamp, "dut.hresetn",       $sampled(dut.hresetn));
    note("hclk", stamp, "dut.ahb_hsel",      $sampled(dut.ahb_hsel));
    note("hclk", stamp, "dut.ahb_haddr",     $sampled(dut.ahb_haddr));
    note("hclk", stamp, "dut.ahb_htrans",    $sampled(dut.ahb_htrans));
    note("hclk", stamp, "dut.ahb_hwrite",    $sampled(dut.ahb_hwrite));
    note("hclk", stamp, "dut.ahb_hsize",     $sampled(dut.ahb_hsize));
    note("hclk", stamp, "dut.ahb_hwdata",    $sampled(dut.ahb_hwdata));
    note("hclk", stamp, "dut.ahb_hready",    $sampled(dut.ahb_hready));
    note("hclk", stamp, "dut.ahb_hreadyout", $sampled(dut.ahb_hreadyout));
    note("hclk", stamp, "dut.ahb_hrdata",    $sampled(dut.ahb_hrdata));
    note("hclk", stamp, "dut.ahb_hresp",     $sampled(dut.ahb_hresp));
    note("hclk", stamp, "dut.irq",           $sampled(dut.irq));
  endtask

  always @(posedge dut.hclk) begin
    fabric_cycle++;
    sample_fabric($sformatf("hclk %0d rise", fabric_cycle));
  end

  always @(negedge dut.hclk)
    sample_fabric($sformatf("hclk %0d fall", fabric_cycle));

endmodule

// The bench's own files stay as they are, so the trace is bound into its top
bind gdec_tb gdec4_port_trace u_port_trace ();
