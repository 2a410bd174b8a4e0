diff --git a/model/gdec_model.py b/model/gdec_model.py
index 387a4a1..755f26c 100644
--- a/model/gdec_model.py
+++ b/model/gdec_model.py
@@ -454,6 +454,47 @@ def decode_stream(stream, lines, layout, lanes, available=None, trace=None):
         position += total
 
 
+# ============================================================
+# Interrupt registers (release 1.1)
+# ============================================================
+
+SLICES = 4
+
+
+class InterruptRegisters:
+    """IRQ_STATUS, IRQ_ENABLE and the irq flip-flop, one hclk edge a step"""
+
+    def __init__(self):
+        self.end = 0
+        self.enable = 0
+        self.irq = 0
+        self.last_done = [None] * SLICES
+
+    # done, settled and core_ready describe the cycle before the edge, as
+    # STATUS and CORE_STATUS would return them. A DONE not yet seen since a
+    # reset is None, so its first settled value sets nothing.
+    def edge(self, hresetn=True, done=None, settled=None, core_ready=True, clear=0, enable=None):
+        if not hresetn:
+            self.end = 0
+            self.enable = 0
+            self.irq = 0
+            self.last_done = [None] * SLICES
+            return self.irq
+        done = done or [0] * SLICES
+        settled = settled or [1] * SLICES
+        self.irq = 1 if self.end & self.enable else 0
+        rises = 0
+        for slice_index in range(SLICES):
+            seen = settled[slice_index] and core_ready
+            shown = done[slice_index] if seen else 0
+            if seen and self.last_done[slice_index] == 0 and shown == 1:
+                rises |= 1 << slice_index
+            self.last_done[slice_index] = shown if seen else None
+        self.end = (self.end & ~clear & 0xF) | rises
+        if enable is not None:
+            self.enable = enable & 0xF
+        return self.irq
+
 # ============================================================
 # Events that end a stream
 # ============================================================
@@ -1056,6 +1097,58 @@ def test_ranking(checks):
                  and ABORT_AFTER_LANE < READ_AFTER_LANE)
 
 
+def test_interrupt(checks):
+    def run(steps, registers=None):
+        registers = registers or InterruptRegisters()
+        trace = [registers.edge(**step) for step in steps]
+        return registers, trace
+
+    idle = dict(done=[0, 0, 0, 0])
+    ended = dict(done=[1, 0, 0, 0])
+    reset = dict(hresetn=False)
+
+    registers, trace = run([reset, dict(enable=1, **idle), idle, ended, ended, ended])
+    checks.check("interrupt set on the rise of DONE", registers.end == 1 and trace == [0, 0, 0, 0, 1, 1],
+                 f"{registers.end} {trace}")
+
+    registers, trace = run([reset, dict(enable=1, **ended), ended, ended])
+    checks.check("interrupt first DONE after hresetn exempt", registers.end == 0 and trace == [0, 0, 0, 0])
+
+    registers, _ = run([reset, idle, dict(clear=1, **ended)])
+    checks.check("interrupt set wins over a clear", registers.end == 1)
+    registers, _ = run([dict(clear=1, **ended)], registers)
+    checks.check("interrupt clear after the set", registers.end == 0)
+
+    registers, _ = run([reset, idle, ended, idle, idle])
+    checks.check("interrupt START keeps END", registers.end == 1)
+    registers, _ = run([ended], registers)
+    checks.check("interrupt second end sets END again", registers.end == 1)
+
+    unsettled = dict(done=[0, 0, 0, 0], settled=[0, 1, 1, 1])
+    registers, _ = run([reset, idle, unsettled, ended])
+    checks.check("interrupt end while the status settles is free", registers.end == 0)
+    registers, _ = run([reset, idle, ended])
+    checks.check("interrupt end after the settle sets END", registers.end == 1)
+
+    registers, trace = run([reset, dict(enable=0xF, **idle), ended, dict(core_ready=False, **idle),
+                            dict(core_ready=False, **idle), idle, idle])
+    checks.check("interrupt rst_n keeps END and ENABLE", registers.end == 1 and registers.enable == 0xF and
+                 trace[-1] == 1)
+    registers, _ = run([dict(core_ready=False, **ended), ended, ended], InterruptRegisters())
+    checks.check("interrupt first capture after CORE_READY exempt", registers.end == 0)
+
+    registers, trace = run([reset, dict(enable=1, **idle), ended, ended, reset, dict(enable=1, **idle)])
+    checks.check("interrupt irq low from the first edge of hresetn", trace == [0, 0, 0, 1, 0, 0], f"{trace}")
+
+    registers, trace = run([reset, idle, ended, idle, dict(enable=1, **idle), idle, dict(clear=1, **idle), idle,
+                            idle])
+    checks.check("interrupt irq one cycle after ENABLE and after the clear", trace == [0, 0, 0, 0, 0, 1, 1, 0, 0],
+                 f"{trace}")
+
+    registers, _ = run([reset, dict(done=[1, 0, 1, 0], settled=[1, 1, 1, 1]), dict(done=[1, 1, 1, 1])])
+    checks.check("interrupt slices independent", registers.end == 0xA, f"{registers.end:x}")
+
+
 def self_test(seed):
     generator = random.Random(seed)
     checks = Checks()
@@ -1068,6 +1161,7 @@ def self_test(seed):
         test_contexts(checks, generator, lanes)
     test_garbage(checks, generator)
     test_ranking(checks)
+    test_interrupt(checks)
     print(f"{checks.passed} passed, {checks.failed} failed")
     return checks.failed == 0
 
diff --git a/tb/gdec_tb.sv b/tb/gdec_tb.sv
index 30a3195..41aa882 100644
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
+  // irq two edges after the last access, when END and ENABLE decide it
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
@@ -879,6 +934,299 @@ module gdec_tb;
       @(posedge clk);
   endtask
 
+  // ------------------------------------------------------------
+  // Interrupt sequences
+  // ------------------------------------------------------------
+
+  // One slice of the loaded case, armed without touching the others
+  task automatic arm_slice(int slice);
+    u_vertex.arm(slice, meta_count(slice) - int'(meta_closing(slice)), meta_closing(slice), meta_prefix(slice));
+    u_memory.arm(slice, desc_base(slice), desc_lines(slice), error_spec[slice]);
+    expected_error[slice]   = meta_error(slice);
+    expected_ignored[slice] = 1'b0;
+  endtask
+
+  task automatic wait_slice(int slice, int timeout);
+    int limit;
+
+    limit = int'(cycle) + timeout;
+    while (!u_vertex.complete(slice) && int'(cycle) < limit)
+      @(posedge clk);
+    if (!u_vertex.complete(slice))
+      fail($sformatf("case %s slice %0d stalled after %0d of %0d vertices", case_name, slice,
+                     u_vertex.received[slice], u_vertex.vertex_count[slice]));
+  endtask
+
+  // A stream of LENGTH 0 on slice 2 and the one-line stream of slice 1 of
+  // the case empty, three times each. Each START meets the DONE of the
+  // stream before it, and the second comes while END is still set.
+  task automatic irq_short_streams(string clock);
+    load_case("empty");
+    if (!case_ok)
+      return;
+    program_slice(1);
+    reg_write(slice_reg(2, SLICE_BASE_LO), 32'h0);
+    reg_write(slice_reg(2, SLICE_BASE_HI), 32'h0);
+    reg_write(slice_reg(2, SLICE_LENGTH),  32'h0);
+    reg_write(slice_reg(2, SLICE_LAYOUT),  32'h0);
+
+    for (int round = 0; round < 3; round++)
+      for (int slice = 1; slice <= 2; slice++) begin
+        string what;
+
+        what = $sformatf("%s stream of slice %0d with hclk at %s, round %0d", slice == 1 ? "one-line" : "zero-length",
+                         slice, clock, round);
+        if (slice == 1) begin
+          arm_slice(1);
+        end else begin
+          u_vertex.arm(2, 0, 1'b1, 0);
+          u_memory.arm(2, 40'h0, 0, 32'h0);
+          expected_error[2]   = ERROR_LENGTH;
+          expected_ignored[2] = 1'b0;
+        end
+        irq_acknowledge_on = round > 0;
+        start_slice(slice);
+        if (round == 1)
+          irq_expect(4'(1 << slice), 4'(1 << slice), {"END kept by the START of the ", what});
+        reg_poll(slice_reg(slice, SLICE_STATUS), 32'h3, 32'h2, 200, {"DONE of the ", what});
+        irq_expect(4'(1 << slice), 4'(1 << slice), {"END after the ", what});
+        irq_level(1'b1, {"after the ", what});
+        wait_slice(slice, 4000);
+        check_status(slice);
+        u_vertex.disarm(slice);
+      end
+    irq_acknowledge_on = 1'b1;
+    irq_expect(4'hF, 4'h0, $sformatf("IRQ_STATUS after the short streams with hclk at %s", clock));
+  endtask
+
+  // A START while END is set, and a clear between the two ends
+  task automatic irq_start_over_end();
+    load_case("odd1");
+    if (!case_ok)
+      return;
+    program_slice(0);
+    irq_acknowledge_on = 1'b0;
+    arm_only(0);
+    start_slice(0);
+    finish_case(20000);
+    irq_expect(4'h1, 4'h1, "END[0] after its stream");
+    arm_only(0);
+    start_slice(0);
+    irq_expect(4'h1, 4'h1, "END[0] just after a START over it");
+    reg_write(REG_IRQ_STATUS, 32'h1);
+    irq_expect(4'h1, 4'h0, "END[0] cleared while the next stream runs");
+    finish_case(20000);
+    irq_expect(4'h1, 4'h1, "END[0] set by the next stream's end");
+    irq_acknowledge_on = 1'b1;
+    reg_write(REG_IRQ_STATUS, 32'h1);
+  endtask
+
+  // One stream of slice 1 with a write that lands the given number of
+  // hclk cycles after the START's, of 1 to END[1] or of 1 to ENABLE[1].
+  // irq is high from the second edge after END and ENABLE are both set.
+  int irq_set_cycle;
+
+  task automatic irq_trial(int delay, bit enable_write, output logic [31:0] irq_status);
+    logic [31:0] unused;
+    logic        error;
+
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    reg_write(REG_IRQ_ENABLE, enable_write ? 32'h0 : 32'h2);
+    arm_slice(1);
+    u_irq.watch();
+    start_slice(1);
+    if (delay >= 2) begin
+      wait_hclk(delay - 2);
+      #(DRIVE_DELAY_NS);
+      u_ahb.transfer_now(1'b1, enable_write ? REG_IRQ_ENABLE : REG_IRQ_STATUS, 3'd2, 32'h2, unused, error);
+    end
+    reg_poll(slice_reg(1, SLICE_STATUS), 32'h3, 32'h2, 200, "DONE of slice 1 in an interrupt trial");
+    wait_slice(1, 4000);
+    wait_hclk(4);
+    reg_read(REG_IRQ_STATUS, irq_status);
+    irq_set_cycle = u_irq.rise_cycle - 2;
+    u_vertex.disarm(1);
+    u_memory.disarm(1);
+  endtask
+
+  // Writes of 1 to END and of ENABLE swept across the cycle that sets END.
+  // The set comes a varying number of cycles after the START, as the
+  // snapshots fall, so every delay of the range seen is tried in turn and
+  // each START waits a random number of cycles.
+  task automatic irq_sweep();
+    logic [31:0] value;
+    int          delay;
+    int          earliest;
+    int          latest;
+    int          write_cycle;
+    int          hits;
+
+    load_case("empty");
+    if (!case_ok)
+      return;
+    program_slice(1);
+    irq_acknowledge_on = 1'b0;
+
+    irq_trial(-1, 1'b0, value);
+    earliest = irq_set_cycle - u_irq.start_cycle - 2;
+    latest   = earliest + 4;
+    delay    = earliest;
+    hits     = 0;
+    for (int trial = 0; trial < 40; trial++) begin
+      wait_hclk(random_range(0, 7));
+      irq_trial(delay, 1'b0, value);
+      write_cycle = u_irq.clear_cycle;
+      if (u_irq.rise_cycle < 0) begin
+        fail($sformatf("END[1] was never seen with a clear %0d cycles after START", delay));
+        continue;
+      end
+      if (write_cycle == irq_set_cycle)
+        hits++;
+      if (u_irq.trace_on)
+        $display("clear trial: START at hclk %0d, clear at %0d, END set at %0d, END then %b", u_irq.start_cycle,
+                 write_cycle, irq_set_cycle, value[1]);
+      if (write_cycle <= irq_set_cycle && value[1] !== 1'b1)
+        fail($sformatf("a clear %0d cycles before the set of END[1] left it %b", irq_set_cycle - write_cycle,
+                       value[1]));
+      if (write_cycle > irq_set_cycle && (value[1] !== 1'b0 || u_irq.fall_cycle != write_cycle + 2))
+        fail($sformatf("a clear %0d cycles after the set of END[1] left it %b, irq fell at %0d, not %0d",
+                       write_cycle - irq_set_cycle, value[1], u_irq.fall_cycle, write_cycle + 2));
+      if (irq_set_cycle - u_irq.start_cycle < earliest)
+        earliest = irq_set_cycle - u_irq.start_cycle;
+      if (irq_set_cycle - u_irq.start_cycle > latest)
+        latest = irq_set_cycle - u_irq.start_cycle;
+      delay = delay >= latest ? earliest : delay + 1;
+    end
+    $display("FIGURE irq_clear_set_same_cycle %0d", hits);
+    if (hits == 0)
+      fail("no clear landed in the cycle that set END");
+
+    for (delay = earliest; delay <= latest; delay++) begin
+      irq_trial(delay, 1'b1, value);
+      write_cycle = u_irq.enable_cycle;
+      if (value[1] !== 1'b1)
+        fail($sformatf("END[1] reads %b after an ENABLE write %0d cycles after START", value[1], delay));
+      if (u_irq.rise_cycle < write_cycle + 2)
+        fail($sformatf("irq rose at %0d, before the ENABLE write of %0d took effect", u_irq.rise_cycle,
+                       write_cycle));
+    end
+
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    irq_enable(4'hF);
+    irq_acknowledge_on = 1'b1;
+  endtask
+
+  // hresetn alone with slice 2 finished, slice 0 held past the settle
+  // window, slice 1 ending while the status settles and slice 3 idle
+  task automatic irq_ahb_reset();
+    logic [31:0] value;
+    logic        error;
+    int          set_count;
+
+    load_case("empty");
+    if (!case_ok)
+      return;
+    u_memory.configure(20, 20, 100, 100, 1'b0);
+    irq_acknowledge_on = 1'b0;
+    for (int s = 0; s < 4; s++) begin
+      u_vertex.disarm(s);
+      u_memory.disarm(s);
+    end
+
+    program_slice(2);
+    arm_slice(2);
+    start_slice(2);
+    wait_slice(2, 20000);
+    reg_poll(slice_reg(2, SLICE_STATUS), 32'h3, 32'h2, 200, "DONE of slice 2 before hresetn");
+    irq_expect(4'hF, 4'h4, "END before hresetn");
+
+    program_slice(0);
+    program_slice(1);
+    arm_slice(0);
+    arm_slice(1);
+    u_memory.hold(0, 16);
+    start_slice(0);
+    while (u_memory.bursts_seen[0] * 16 <= 16)
+      @(posedge clk);
+    wait_cycles(40);
+    start_slice(1);
+    ahb_reset(AHB_RESET_MIN);
+    u_ahb.transfer_now(1'b1, REG_IRQ_ENABLE, 3'd2, 32'hF, value, error);
+    if (error)
+      fail("IRQ_ENABLE write in the first cycle after hresetn answered with ERROR");
+    reg_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE written in the first cycle after hresetn");
+
+    // Past the settle window the finished and idle slices have set nothing
+    wait_hclk(80);
+    irq_expect(4'hD, 4'h0, "END of the finished, running and idle slices after hresetn");
+    reg_poll(slice_reg(0, SLICE_STATUS), 32'h3, 32'h1, 1, "slice 0 held past the settle window");
+    wait_slice(1, 4000);
+    u_memory.hold(0, -1);
+    finish_case(20000);
+    irq_expect(4'hD, 4'h1, "END after slice 0 ended past the settle window");
+    reg_write(REG_IRQ_STATUS, 32'hF);
+
+    // The one-line stream's end swept across the settle window. Whether it
+    // sets END is free, and STATUS must show it once BUSY falls.
+    set_count = 0;
+    for (int delay = 0; delay < 16; delay++) begin
+      program_slice(1);
+      arm_slice(1);
+      start_slice(1);
+      wait_hclk(delay);
+      ahb_reset(AHB_RESET_MIN);
+      irq_enable(4'hF);
+      wait_slice(1, 4000);
+      check_status(1);
+      reg_read(REG_IRQ_STATUS, value);
+      set_count += int'(value[1]);
+      reg_write(REG_IRQ_STATUS, 32'hF);
+    end
+    $display("one-line stream ending while the status settles: END set after %0d of 16", set_count);
+    irq_acknowledge_on = 1'b1;
+    l2_nominal();
+  endtask
+
+  int both_resets_carried = 0;
+
+  // Both resets at their minimum length in each hclk cycle of a START's
+  // crossing, with an access in the first cycle after them
+  task automatic irq_both_resets(int delay);
+    logic [31:0] value;
+    logic        error;
+
+    program_slice(0);
+    arm_only(0);
+    start_slice(0);
+    wait_hclk(delay);
+    fork
+      begin
+        #(DRIVE_DELAY_NS);
+        hresetn = 1'b0;
+        ahb_reset_release(AHB_RESET_MIN);
+      end
+      begin
+        #(DRIVE_DELAY_NS);
+        rst_n = 1'b0;
+        core_reset_release(CORE_RESET_MIN);
+      end
+    join
+    arm_only(0);
+    @(posedge hclk);
+    #(DRIVE_DELAY_NS);
+    u_ahb.transfer_now(1'b0, REG_IRQ_STATUS, 3'd2, 32'h0, value, error);
+    if (error || value !== 32'h0)
+      fail($sformatf("IRQ_STATUS read in the first cycle after both resets gave %h, response %b", value, error));
+    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
+    irq_enable(4'hF);
+    wait_core_ready();
+    settle_slice(0, 1'b0, $sformatf("both resets %0d hclk cycles after a START", delay));
+    if (u_vertex.received[0] == 0 && !u_vertex.closed[0])
+      irq_expect(4'h1, 4'h0, "END of a slice whose START both resets cut");
+    else
+      both_resets_carried++;
+  endtask
+
   // ------------------------------------------------------------
   // Runs
   // ------------------------------------------------------------
@@ -892,6 +1240,7 @@ module gdec_tb;
     join
     check_identity();
     wait_core_ready();
+    irq_enable(4'hF);
   endtask
 
   task automatic l2_nominal();
@@ -966,7 +1315,13 @@ module gdec_tb;
     hclk_period_ns = 4.0 * period_ns;
     u_vertex.set_ready(READY_ALWAYS, 100, 1, 1);
     run_case("odd1", 20000);
+
+    // Short streams, whose end a snapshot can miss unless DONE settles
+    irq_short_streams("four core periods");
+    hclk_period_ns = 10.0;
+    irq_short_streams("100 MHz");
     hclk_period_ns = HCLK_PERIOD_NS;
+    irq_short_streams("400 MHz");
   endtask
 
   // Long and random vertex back-pressure, slow and interleaved L2 data
@@ -1063,6 +1418,11 @@ module gdec_tb;
     reg_poll(slice_reg(2, SLICE_STATUS), 32'h0000_0173, 32'h0000_0102, 40,
              "slice 2 STATUS after an idle START with ABORT");
     reg_expect(slice_reg(1, SLICE_CONTROL), 32'h0, "CONTROL");
+    wait_hclk(80);
+    irq_expect(4'h5, 4'h0, "END of slices 0 and 2 after ABORT while idle");
+
+    l2_nominal();
+    irq_start_over_end();
 
     l2_nominal();
     run_case("k6n", 40000);
@@ -1336,14 +1696,29 @@ module gdec_tb;
       end
       meet_summary("Read error against a lane fault");
     end
+
+    irq_sweep();
   endtask
 
   // rst_n alone in mid-traffic, and starts around its release
   task automatic test_reset_core();
+    logic [31:0] value;
+    logic        error;
+
     power_up();
     l2_nominal();
     u_vertex.set_ready(READY_RANDOM, 90, 1, 1);
 
+    // END[0] left set and ENABLE changed before rst_n, which keeps both
+    load_case("odd1");
+    if (case_ok) begin
+      irq_acknowledge_on = 1'b0;
+      run_case("odd1", 20000);
+      irq_acknowledge_on = 1'b1;
+      irq_expect(4'hF, 4'h1, "END after odd1");
+      irq_enable(4'h5);
+    end
+
     load_case("contexts");
     if (case_ok) begin
       arm_case();
@@ -1351,6 +1726,8 @@ module gdec_tb;
       wait_traffic(200);
       core_reset_assert();
       disarm_all();
+      irq_expect(4'hF, 4'h1, "END while rst_n is low");
+      reg_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE while rst_n is low");
 
       reg_poll(REG_CORE_STATUS, 32'h1, 32'h0, 40, "CORE_STATUS while rst_n is low");
       for (int s = 0; s < 4; s++)
@@ -1365,6 +1742,11 @@ module gdec_tb;
       reg_expect(slice_reg(3, SLICE_LAYOUT), 32'h2, "LAYOUT written while rst_n is low");
       reg_write(slice_reg(3, SLICE_LAYOUT), {30'h0, desc_layout(3)});
       core_reset_release(1);
+      @(posedge hclk);
+      #(DRIVE_DELAY_NS);
+      u_ahb.transfer_now(1'b0, REG_IRQ_STATUS, 3'd2, 32'h0, value, error);
+      if (error || value !== 32'h1)
+        fail($sformatf("IRQ_STATUS read in the first cycle after rst_n gave %h, response %b", value, error));
       wait_core_ready();
       for (int s = 0; s < 4; s++) begin
         reg_poll(slice_reg(s, SLICE_STATUS), 32'h0000_0001, 32'h0, 40, $sformatf("slice %0d BUSY after rst_n", s));
@@ -1372,6 +1754,12 @@ module gdec_tb;
       end
       wait_cycles(600);
 
+      // The streams that rst_n cut set no END, also at the first snapshots
+      irq_expect(4'hF, 4'h1, "END after rst_n cut the streams");
+      reg_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE after rst_n");
+      reg_write(REG_IRQ_STATUS, 32'h1);
+      irq_enable(4'hF);
+
       arm_case();
       mark_counters();
       start_case();
@@ -1458,11 +1846,11 @@ module gdec_tb;
   task automatic test_reset_ahb();
     logic [31:0] value;
     logic        error;
-    logic [11:0] refused [6] = '{12'h00C, 12'h020, 12'h11C, 12'h180, 12'hFFC, 12'h102};
+    logic [11:0] refused [6] = '{12'h00C, 12'h028, 12'h11C, 12'h180, 12'hFFC, 12'h102};
 
     power_up();
-    l2_nominal();
     u_vertex.set_ready(READY_RANDOM, 90, 1, 1);
+    irq_ahb_reset();
 
     load_case("contexts");
     if (case_ok) begin
@@ -1472,6 +1860,7 @@ module gdec_tb;
       wait_traffic(200);
       ahb_reset(2 * AHB_RESET_MIN);
       check_registers_clear();
+      irq_enable(4'hF);
       finish_case(60000);
       check_counters();
     end
@@ -1487,6 +1876,12 @@ module gdec_tb;
     if (error || value !== 32'h1)
       fail($sformatf("STATUS read in the first cycle after hresetn gave %h, response %b", value, error));
     check_registers_clear();
+
+    ahb_reset(AHB_RESET_MIN);
+    u_ahb.transfer_now(1'b0, REG_IRQ_STATUS, 3'd2, 32'h0, value, error);
+    if (error || value !== 32'h0)
+      fail($sformatf("IRQ_STATUS read in the first cycle after hresetn gave %h, response %b", value, error));
+    irq_enable(4'hF);
     reg_poll(slice_reg(1, SLICE_STATUS), 32'h0000_0173, 32'h0000_0002, 40, "slice 1 STATUS after hresetn");
 
     for (int s = 0; s < 4; s++) begin
@@ -1544,6 +1939,7 @@ module gdec_tb;
           hresetn = 1'b0;
         end
         ahb_reset_release(AHB_RESET_MIN);
+        irq_enable(4'hF);
         if (delay < 0)
           u_vertex.disarm(0);
         settle_slice(0, 1'b0, $sformatf("hresetn %0d hclk cycles after a START", delay));
@@ -1557,14 +1953,24 @@ module gdec_tb;
   // Both resets at their minimum length, alone and together, from the
   // simulator's start state and from random points of traffic
   task automatic test_reset_min();
+    logic [31:0] value;
+    logic        error;
+
     rst_n   = 1'b0;
     hresetn = 1'b0;
     fork
       core_reset_release(CORE_RESET_MIN);
       ahb_reset_release(AHB_RESET_MIN);
     join
+    @(posedge hclk);
+    #(DRIVE_DELAY_NS);
+    u_ahb.transfer_now(1'b0, REG_IRQ_STATUS, 3'd2, 32'h0, value, error);
+    if (error || value !== 32'h0)
+      fail($sformatf("IRQ_STATUS read in the first cycle after both resets gave %h, response %b", value, error));
+    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
     check_identity();
     check_registers_clear();
+    irq_enable(4'hF);
     wait_core_ready();
     for (int s = 0; s < 4; s++)
       reg_poll(slice_reg(s, SLICE_STATUS), 32'h0000_0173, 32'h0, 40, $sformatf("slice %0d STATUS after reset", s));
@@ -1586,6 +1992,7 @@ module gdec_tb;
       disarm_all();
       core_reset_release(CORE_RESET_MIN);
       wait_core_ready();
+      reg_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE after rst_n alone");
       run_case("empty", 20000);
 
       arm_case();
@@ -1593,6 +2000,8 @@ module gdec_tb;
       start_case();
       wait_cycles(random_range(60, 400));
       ahb_reset(AHB_RESET_MIN);
+      reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after hresetn alone");
+      irq_enable(4'hF);
       finish_case(20000);
       check_counters();
 
@@ -1607,9 +2016,17 @@ module gdec_tb;
         end
         ahb_reset(AHB_RESET_MIN);
       join
+      irq_expect(4'hF, 4'h0, "IRQ_STATUS after both resets");
+      reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
+      irq_enable(4'hF);
       wait_core_ready();
       run_case("empty", 20000);
     end
+
+    load_case("odd1");
+    for (int delay = 0; delay <= 10 && case_ok; delay++)
+      irq_both_resets(delay);
+    $display("both resets across a START: the stream ran after %0d of 11", both_resets_carried);
   endtask
 
   // Cases, L2 behaviour and back-pressure drawn from the seed
@@ -1642,7 +2059,8 @@ module gdec_tb;
     int total;
 
     wait_cycles(20);
-    total = errors + u_memory.errors + u_vertex.errors + u_ahb.errors;
+    total = errors + u_memory.errors + u_vertex.errors + u_ahb.errors + u_irq.errors;
+    u_irq.summary();
     $display("FIGURE cycles %0d", cycle);
     if (total == 0)
       $display("BENCH PASS");
@@ -1690,12 +2108,12 @@ module gdec_tb;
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
index 0000000..29f17a5
--- /dev/null
+++ b/tb/gdec_tb_irq.sv
@@ -0,0 +1,278 @@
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
+  bit          trace_on     = $test$plusargs("irq_trace");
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
+  int          start_cycle  = -1;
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
+    if (trace_on)
+      $display("IRQ hclk %0d IRQ_STATUS %h", hcycle, value);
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
+    if (trace_on)
+      $display("IRQ hclk %0d STATUS of slice %0d %h, quiet %0d, DONE seen 0 %b, may set %b, END %s", hcycle, slice, value,
+               quiet, seen_zero[slice], may_set[slice], bit_name(end_state[slice]));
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
+    if (trace_on)
+      $display("IRQ hclk %0d write %h to %h", hcycle, value, address);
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
+      start_cycle           = hcycle;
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
