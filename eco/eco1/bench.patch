diff --git a/tb/gdec_tb.sv b/tb/gdec_tb.sv
index 30a3195..f801163 100644
--- a/tb/gdec_tb.sv
+++ b/tb/gdec_tb.sv
@@ -17,6 +17,8 @@ module gdec_tb;
   localparam logic [11:0] REG_BEATS       = 12'h014;
   localparam logic [11:0] REG_BURSTS      = 12'h018;
   localparam logic [11:0] REG_RREADY_LOW  = 12'h01C;
+  localparam logic [11:0] REG_IRQ_STATUS  = 12'h020;
+  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h024;
 
   localparam logic [11:0] SLICE_BASE_LO   = 12'h00;
   localparam logic [11:0] SLICE_BASE_HI   = 12'h04;
@@ -33,6 +35,7 @@ module gdec_tb;
 
   localparam int STATUS_IGNORED = 8;
 
+  localparam int ERROR_LENGTH   = 3;
   localparam int ERROR_READ_RESPONSE = 6;
   localparam int ERROR_ABORT    = 7;
 
@@ -115,6 +118,7 @@ module gdec_tb;
   logic         ahb_hreadyout;
   logic [31:0]  ahb_hrdata;
   logic         ahb_hresp;
+  logic         irq;
 
   logic         scan_mode = 1'b0;
   logic [19:0]  scan_out;
@@ -197,6 +201,7 @@ module gdec_tb;
     .ahb_hreadyout (ahb_hreadyout),
     .ahb_hrdata    (ahb_hrdata),
     .ahb_hresp     (ahb_hresp),
+    .irq           (irq),
     .scan_en       (1'b0),
     .scan_mode     (scan_mode),
     .scan_in       (20'h0),
@@ -250,6 +255,22 @@ module gdec_tb;
     .hresp     (ahb_hresp)
   );
 
+  gdec_tb_irq u_irq (
+    .hclk      (hclk),
+    .hresetn   (hresetn),
+    .rst_n     (rst_n),
+    .hsel      (ahb_hsel),
+    .haddr     (ahb_haddr),
+    .htrans    (ahb_htrans),
+    .hwrite    (ahb_hwrite),
+    .hsize     (ahb_hsize),
+    .hwdata    (ahb_hwdata),
+    .hready    (ahb_hready),
+    .hreadyout (ahb_hreadyout),
+    .hrdata    (ahb_hrdata),
+    .irq       (irq)
+  );
+
 
   // ------------------------------------------------------------
   // Common helpers
@@ -361,6 +382,37 @@ module gdec_tb;
     register_access(ACCESS_EXPECT, address, wanted, mask, tries, name);
   endtask
 
+  // ------------------------------------------------------------
+  // Interrupt registers
+  // ------------------------------------------------------------
+
+  bit irq_acknowledge_on = 1'b1;
+
+  task automatic irq_expect(logic [3:0] mask, logic [3:0] wanted, string name);
+    register_access(ACCESS_EXPECT, REG_IRQ_STATUS, {28'h0, wanted}, {28'hFFF_FFFF, mask}, 1, name);
+  endtask
+
+  // END of a slice whose stream has ended is read, which the interrupt
+  // model judges, and cleared
+  task automatic irq_acknowledge(int slice);
+    logic [31:0] value;
+
+    reg_read(REG_IRQ_STATUS, value);
+    reg_write(REG_IRQ_STATUS, 32'(1 << slice));
+  endtask
+
+  task automatic irq_enable(logic [3:0] mask);
+    reg_write(REG_IRQ_ENABLE, {28'h0, mask});
+    reg_expect(REG_IRQ_ENABLE, {28'h0, mask}, "IRQ_ENABLE");
+  endtask
+
+  // irq as the model gives it two edges after a read, or at a given edge
+  task automatic irq_level(logic wanted, string name);
+    wait_hclk(2);
+    if (irq !== wanted)
+      fail($sformatf("irq is %b %s, %b expected", irq, name, wanted));
+  endtask
+
   // ------------------------------------------------------------
   // Resets
   // ------------------------------------------------------------
@@ -676,6 +728,9 @@ module gdec_tb;
 
     // No burst may follow the end of the stream
     u_memory.disarm(slice);
+
+    if (irq_acknowledge_on)
+      irq_acknowledge(slice);
   endtask
 
   task automatic step_finish(int timeout);
@@ -892,6 +947,7 @@ module gdec_tb;
     join
     check_identity();
     wait_core_ready();
+    irq_enable(4'hF);
   endtask
 
   task automatic l2_nominal();
@@ -1458,7 +1514,7 @@ module gdec_tb;
   task automatic test_reset_ahb();
     logic [31:0] value;
     logic        error;
-    logic [11:0] refused [6] = '{12'h00C, 12'h020, 12'h11C, 12'h180, 12'hFFC, 12'h102};
+    logic [11:0] refused [6] = '{12'h00C, 12'h028, 12'h11C, 12'h180, 12'hFFC, 12'h102};
 
     power_up();
     l2_nominal();
@@ -1642,7 +1698,8 @@ module gdec_tb;
     int total;
 
     wait_cycles(20);
-    total = errors + u_memory.errors + u_vertex.errors + u_ahb.errors;
+    total = errors + u_memory.errors + u_vertex.errors + u_ahb.errors + u_irq.errors;
+    u_irq.summary();
     $display("FIGURE cycles %0d", cycle);
     if (total == 0)
       $display("BENCH PASS");
@@ -1690,12 +1747,12 @@ module gdec_tb;
   bit           trace_on = $test$plusargs("trace");
   logic [348:0] core_outputs;
   logic [348:0] core_outputs_q = '0;
-  logic [33:0]  fabric_outputs;
-  logic [33:0]  fabric_outputs_q = '0;
+  logic [34:0]  fabric_outputs;
+  logic [34:0]  fabric_outputs_q = '0;
 
   assign core_outputs   = {axi_arvalid, axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_rready,
                            vtx_valid, vtx_data, vtx_keep, vtx_slice, vtx_last, vtx_abort};
-  assign fabric_outputs = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
+  assign fabric_outputs = {irq, ahb_hreadyout, ahb_hresp, ahb_hrdata};
 
   always @(posedge clk)
     if (trace_on && core_outputs !== core_outputs_q) begin
diff --git a/tb/gdec_tb_irq.sv b/tb/gdec_tb_irq.sv
new file mode 100644
index 0000000..565da24
--- /dev/null
+++ b/tb/gdec_tb_irq.sv
@@ -0,0 +1,274 @@
+// ============================================================
+// gdec_tb_irq.sv : interrupt register model and irq checks
+// ============================================================
+
+`timescale 1ns/1ps
+
+module gdec_tb_irq (
+  input  logic        hclk,
+  input  logic        hresetn,
+  input  logic        rst_n,
+  input  logic        hsel,
+  input  logic [11:0] haddr,
+  input  logic [1:0]  htrans,
+  input  logic        hwrite,
+  input  logic [2:0]  hsize,
+  input  logic [31:0] hwdata,
+  input  logic        hready,
+  input  logic        hreadyout,
+  input  logic [31:0] hrdata,
+  input  logic        irq
+);
+
+  // ------------------------------------------------------------
+  // Settings
+  // ------------------------------------------------------------
+
+  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
+  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
+
+  // A reset's settle window is 64 hclk cycles from its release. Reads of
+  // DONE as 0 count only after it, with a margin for the sampling of rst_n.
+  localparam int QUIET_CYCLES = 70;
+
+  // An END bit is 0, 1 or unknown. Unknown is either value, fixed or not.
+  localparam int END_ZERO    = 0;
+  localparam int END_ONE     = 1;
+  localparam int END_UNKNOWN = 2;
+
+  int          errors       = 0;
+  int          hcycle       = 0;
+  int          checks       = 0;
+  int          irq_high     = 0;
+  bit          started      = 1'b0;
+  int          quiet        = 0;
+
+  logic [3:0]  enable       = 4'h0;
+  int          end_state    [4];
+  bit          may_set      [4];
+  bit          seen_zero    [4];
+  bit          cleared      [4];
+
+  int          expected_irq = END_UNKNOWN;
+  int          reset_cycle  = -1;
+
+  int          clear_cycle  = -1;
+  int          enable_cycle = -1;
+  int          rise_cycle   = -1;
+  int          fall_cycle   = -1;
+
+  logic        phase_valid  = 1'b0;
+  logic        phase_write;
+  logic [11:0] phase_address;
+
+  function automatic void fail(string text);
+    errors++;
+    if (errors <= 20)
+      $display("ERROR irq hclk cycle %0d: %s", hcycle, text);
+  endfunction
+
+  function automatic string bit_name(int value);
+    return value == END_UNKNOWN ? "x" : $sformatf("%0d", value);
+  endfunction
+
+  // What END[s] reads in the current cycle: a set may land in any cycle
+  // while a stream of the slice can still end
+  function automatic int effective(int slice);
+    if (end_state[slice] == END_ZERO && may_set[slice])
+      return END_UNKNOWN;
+    return end_state[slice];
+  endfunction
+
+  function automatic int irq_from_state();
+    bit open;
+
+    open = 1'b0;
+    for (int s = 0; s < 4; s++)
+      if (enable[s]) begin
+        if (effective(s) == END_ONE)
+          return END_ONE;
+        if (effective(s) == END_UNKNOWN)
+          open = 1'b1;
+      end
+    return open ? END_UNKNOWN : END_ZERO;
+  endfunction
+
+  // A stream of the slice can no longer set END, so a set that may have
+  // come leaves END unknown
+  function automatic void settle(int slice);
+    if (may_set[slice] && end_state[slice] == END_ZERO)
+      end_state[slice] = END_UNKNOWN;
+    may_set[slice] = 1'b0;
+  endfunction
+
+  // ------------------------------------------------------------
+  // Reads
+  // ------------------------------------------------------------
+
+  function automatic void read_irq_status(logic [31:0] value);
+    if ($test$plusargs("irq_debug"))
+      $display("irqdbg %0d IRQ_STATUS %h", hcycle, value);
+    if (value[31:4] !== 28'h0 || $isunknown(value))
+      fail($sformatf("IRQ_STATUS reads %h", value));
+    for (int s = 0; s < 4; s++) begin
+      int wanted;
+
+      wanted = effective(s);
+      if (wanted != END_UNKNOWN && value[s] !== wanted[0])
+        fail($sformatf("END[%0d] reads %b, the model gives %0d", s, value[s], wanted));
+      checks++;
+      if (value[s] === 1'b1)
+        end_state[s] = END_ONE;
+      else if (value[s] === 1'b0)
+        end_state[s] = END_ZERO;
+    end
+  endfunction
+
+  function automatic void read_status(int slice, logic [31:0] value);
+    bit busy;
+    bit done;
+
+    if ($test$plusargs("irq_debug"))
+      $display("irqdbg %0d STATUS%0d %h quiet %0d seen %b may %b end %0d", hcycle, slice, value, quiet, seen_zero[slice], may_set[slice], end_state[slice]);
+
+    busy = value[0];
+    done = value[1];
+    if (done) begin
+      // DONE read 0 and now 1, so a capture raised it in between and END
+      // was set in the cycle after, at the latest in this one
+      if (seen_zero[slice]) begin
+        if (!cleared[slice])
+          end_state[slice] = END_ONE;
+        else
+          end_state[slice] = END_UNKNOWN;
+        if (!may_set[slice])
+          fail($sformatf("slice %0d DONE rose with no stream started", slice));
+      end
+      settle(slice);
+      seen_zero[slice] = 1'b0;
+    end else if (quiet >= QUIET_CYCLES) begin
+      seen_zero[slice] = 1'b1;
+      cleared[slice]   = 1'b0;
+      if (!busy)
+        settle(slice);
+    end
+  endfunction
+
+  // ------------------------------------------------------------
+  // Writes, which land at the end of their data phase
+  // ------------------------------------------------------------
+
+  function automatic void write_register(logic [11:0] address, logic [31:0] value);
+    if ($test$plusargs("irq_debug"))
+      $display("irqdbg %0d write %h %h", hcycle, address, value);
+    if (address == REG_IRQ_STATUS) begin
+      for (int s = 0; s < 4; s++)
+        if (value[s]) begin
+          end_state[s] = may_set[s] ? END_UNKNOWN : END_ZERO;
+          cleared[s]   = 1'b1;
+        end
+      clear_cycle = hcycle;
+    end else if (address == REG_IRQ_ENABLE) begin
+      enable       = value[3:0];
+      enable_cycle = hcycle;
+    end else if (address[11:7] == 5'b00010 && address[4:0] == 5'h10 && value[1:0] == 2'b01) begin
+      may_set[address[6:5]] = 1'b1;
+    end
+  endfunction
+
+  // ------------------------------------------------------------
+  // Model and checks at each hclk edge
+  // ------------------------------------------------------------
+
+  always @(posedge hclk) begin
+    int next_irq;
+
+    hcycle++;
+
+    // irq against the state two edges back, known or not
+    if (started) begin
+      if (irq === 1'b1)
+        irq_high++;
+      if (irq === 1'b1 && rise_cycle < 0)
+        rise_cycle = hcycle;
+      if (irq === 1'b0 && rise_cycle >= 0 && fall_cycle < 0)
+        fall_cycle = hcycle;
+      if ($isunknown(irq) && expected_irq != END_UNKNOWN)
+        fail("irq unknown");
+      else if (expected_irq != END_UNKNOWN && irq !== expected_irq[0])
+        fail($sformatf("irq is %b, the model gives %0d (ENABLE %h, END %s%s%s%s)", irq, expected_irq, enable,
+                       bit_name(effective(3)), bit_name(effective(2)), bit_name(effective(1)),
+                       bit_name(effective(0))));
+      if (expected_irq != END_UNKNOWN)
+        checks++;
+    end
+
+    // Data phase that ends at this edge. No wait state is inserted for a
+    // mapped register, and a reset at this edge cuts the transfer.
+    if (phase_valid && hresetn && started && !phase_write && hreadyout === 1'b1) begin
+      if (phase_address == REG_IRQ_STATUS)
+        read_irq_status(hrdata);
+      else if (phase_address == REG_IRQ_ENABLE) begin
+        if (hrdata !== {28'h0, enable})
+          fail($sformatf("IRQ_ENABLE reads %h, the model gives %h", hrdata, enable));
+        checks++;
+      end
+    end
+
+    // irq at the next edge follows this cycle's state. The flip-flop's
+    // own reset clears it at the first edge with hresetn low.
+    next_irq = started ? irq_from_state() : END_UNKNOWN;
+    if (!hresetn)
+      next_irq = END_ZERO;
+    expected_irq = next_irq;
+
+    // A STATUS read that shows DONE's rise proves END set from this edge on
+    if (phase_valid && hresetn && started && !phase_write && hreadyout === 1'b1 &&
+        phase_address[11:7] == 5'b00010 && phase_address[4:0] == 5'h14)
+      read_status(int'(phase_address[6:5]), hrdata);
+
+    if (!hresetn) begin
+      if (!started)
+        foreach (may_set[s])
+          may_set[s] = 1'b0;
+      started     = 1'b1;
+      enable      = 4'h0;
+      quiet       = 0;
+      reset_cycle = hcycle;
+      for (int s = 0; s < 4; s++) begin
+        end_state[s] = END_ZERO;
+        seen_zero[s] = 1'b0;
+      end
+    end else if (phase_valid && phase_write && started && hreadyout === 1'b1) begin
+      write_register(phase_address, hwdata);
+    end
+
+    if (!rst_n) begin
+      quiet = 0;
+      foreach (seen_zero[s])
+        seen_zero[s] = 1'b0;
+    end else if (hresetn && quiet < QUIET_CYCLES) begin
+      quiet++;
+    end
+
+    // Address phase of a transfer that the register file takes
+    phase_valid   = hresetn && hsel && hready && htrans[1] && hsize == 3'd2 && haddr[1:0] == 2'b00;
+    phase_write   = hwrite;
+    phase_address = haddr;
+  end
+
+  // ------------------------------------------------------------
+  // Queries for the runs
+  // ------------------------------------------------------------
+
+  // The edges at which irq is first seen high and then low again
+  function automatic void watch();
+    rise_cycle = -1;
+    fall_cycle = -1;
+  endfunction
+
+  function automatic void summary();
+    $display("irq: %0d checks, %0d hclk cycles with irq high", checks, irq_high);
+  endfunction
+
+endmodule
