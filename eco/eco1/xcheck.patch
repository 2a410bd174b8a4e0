--- a/tb/xcheck/gdec_xcheck_tb.sv
+++ b/tb/xcheck/gdec_xcheck_tb.sv
@@ -19,6 +19,8 @@
 
   localparam logic [11:0] REG_CORE_STATUS = 12'h008;
   localparam logic [11:0] REG_VERTICES    = 12'h010;
+  localparam logic [11:0] REG_IRQ_STATUS  = 12'h020;
+  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h024;
   localparam logic [11:0] SLICE0          = 12'h100;
   localparam logic [11:0] SLICE_BASE_LO   = 12'h00;
   localparam logic [11:0] SLICE_BASE_HI   = 12'h04;
@@ -60,10 +62,12 @@
   logic         ahb_hreadyout;
   logic [31:0]  ahb_hrdata;
   logic         ahb_hresp;
+  logic         irq;
   logic [19:0]  scan_out;
 
   logic         core_checking   = 1'b0;
   logic         fabric_checking = 1'b0;
+  logic         fabric_in_reset = 1'b0;
   int           core_cycle      = 0;
   int           fabric_cycle    = 0;
   int           unknowns        = 0;
@@ -117,6 +121,7 @@
     .ahb_hreadyout (ahb_hreadyout),
     .ahb_hrdata    (ahb_hrdata),
     .ahb_hresp     (ahb_hresp),
+    .irq           (irq),
     .scan_en       (1'b0),
     .scan_mode     (1'b0),
     .scan_in       (20'd0),
@@ -189,11 +194,19 @@
     end
   end
 
+  // irq is low from the first hclk edge at which hresetn is low, so it
+  // counts from the second such edge while hresetn stays low.
   always @(posedge hclk) begin
+    if (fabric_in_reset && hresetn === 1'b0 && irq !== 1'b0) begin
+      failures++;
+      $display("FAIL  fabric reset cycle: irq %b while hresetn is low", irq);
+    end
+    fabric_in_reset <= (hresetn === 1'b0);
     if (fabric_checking) begin
       fabric_cycle++;
       check("ahb_hreadyout", ahb_hreadyout, 1, "hclk", fabric_cycle);
       check("ahb_hresp",     ahb_hresp,     1, "hclk", fabric_cycle);
+      check("irq",           irq,           1, "hclk", fabric_cycle);
     end
   end
 
@@ -255,6 +268,21 @@
     end
   end
 
+  // +force_irq_x=N does the same to irq for one fabric cycle N after reset
+  initial begin
+    int force_cycle;
+
+    if ($value$plusargs("force_irq_x=%d", force_cycle)) begin
+      wait (fabric_checking);
+      repeat (force_cycle) @(posedge hclk);
+      #(DRIVE_DELAY_NS);
+      force irq = 1'bx;
+      @(posedge hclk);
+      #(DRIVE_DELAY_NS);
+      release irq;
+    end
+  end
+
   // ------------------------------------------------------------
   // Sequence
   // ------------------------------------------------------------
@@ -295,6 +323,9 @@
     // AHB idle
     repeat (IDLE_CYCLES) @(posedge clk);
 
+    // Every slice's end raises irq
+    ahb_write(REG_IRQ_ENABLE, 32'h0000_000F);
+
     // One short stream on each slice that the case starts
     polls = 0;
     do begin
@@ -326,6 +357,12 @@
     end
     ahb_read(REG_VERTICES, value);
     $display("VERTICES %0d in %0d vertex-port beats", value, beats);
+    ahb_read(REG_IRQ_STATUS, value);
+    $display("IRQ_STATUS 0x%08h, irq %b", value, irq);
+    if (irq !== (|value[3:0])) begin
+      failures++;
+      $display("FAIL  irq %b with IRQ_STATUS 0x%08h and every slice enabled", irq, value);
+    end
 
     // ------------------------------------------------------------
     // Verdict
