--- a/rtl/gdec.sv
+++ b/rtl/gdec.sv
@@ -43,6 +43,9 @@
   output logic [31:0]  ahb_hrdata,
   output logic         ahb_hresp,
 
+  // Interrupt
+  output logic         irq,
+
   // Scan
   input  logic         scan_en,
   input  logic         scan_mode,
@@ -181,6 +184,7 @@
     .hreadyout        (ahb_hreadyout),
     .hrdata           (ahb_hrdata),
     .hresp            (ahb_hresp),
+    .irq              (irq),
     .launch           (launch),
     .launch_start     (launch_start),
     .launch_abort     (launch_abort),
--- a/rtl/gdec_regfile.sv
+++ b/rtl/gdec_regfile.sv
@@ -19,6 +19,9 @@
   output logic [31:0]      hrdata,
   output logic             hresp,
 
+  // Interrupt
+  output logic             irq,
+
   // Commands
   output logic [3:0]       launch,
   output logic [3:0]       launch_start,
@@ -49,6 +52,8 @@
   localparam logic [9:0] NUMBER_BEATS       = 10'h005;
   localparam logic [9:0] NUMBER_BURSTS      = 10'h006;
   localparam logic [9:0] NUMBER_RREADY_LOW  = 10'h007;
+  localparam logic [9:0] NUMBER_IRQ_STATUS  = 10'h008;
+  localparam logic [9:0] NUMBER_IRQ_ENABLE  = 10'h009;
 
   // Slice registers: haddr[4:2] within 0x100 + 0x20 * slice
   localparam logic [2:0] SLICE_BASE_LO      = 3'd0;
@@ -93,6 +98,16 @@
   logic [3:0]       start_accept;
   logic [3:0]       abort_launch;
 
+  // Interrupt state
+  logic [3:0]       done_read;
+  logic [3:0]       done_last;
+  logic [3:0]       done_exempt;
+  logic [3:0]       end_set;
+  logic [3:0]       end_clear;
+  logic             enable_write;
+  logic [3:0]       end_status;
+  logic [3:0]       end_enable;
+
   // ------------------------------------------------------------
   // Address phase
   // ------------------------------------------------------------
@@ -108,7 +123,9 @@
       NUMBER_VERTICES,
       NUMBER_BEATS,
       NUMBER_BURSTS,
-      NUMBER_RREADY_LOW: mapped = 1'b1;
+      NUMBER_RREADY_LOW,
+      NUMBER_IRQ_STATUS,
+      NUMBER_IRQ_ENABLE: mapped = 1'b1;
       default:           mapped = slice_area;
     endcase
   end
@@ -219,6 +236,45 @@
   end
 
   // ------------------------------------------------------------
+  // Interrupt
+  // ------------------------------------------------------------
+
+  // END is set where DONE, as STATUS returns it, rises. DONE rises only at
+  // a capture. After hresetn the earlier value was not seen, so the first
+  // rise of each slice after its status settles sets nothing.
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      done_read[s] = done[s] & settled[s];
+      end_set[s]   = done_read[s] & ~done_last[s] & ~done_exempt[s];
+      end_clear[s] = phase_write & (phase_number == NUMBER_IRQ_STATUS) & hwdata[s];
+    end
+  end
+
+  assign enable_write = phase_write & (phase_number == NUMBER_IRQ_ENABLE);
+
+  // The exemption covers the cycles after hresetn, so the last DONE needs
+  // no reset of its own.
+  always_ff @(posedge hclk) begin
+    done_last <= done_read;
+  end
+
+  // A set wins over a clear of the same bit in one cycle
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      done_exempt <= 4'hF;
+      end_status  <= 4'd0;
+      end_enable  <= 4'd0;
+      irq         <= 1'b0;
+    end else begin
+      done_exempt <= done_exempt & ~settled;
+      end_status  <= (end_status & ~end_clear) | end_set;
+      if (enable_write)
+        end_enable <= hwdata[3:0];
+      irq         <= |(end_status & end_enable);
+    end
+  end
+
+  // ------------------------------------------------------------
   // Read data
   // ------------------------------------------------------------
 
@@ -233,6 +289,8 @@
         NUMBER_BEATS:       hrdata = beat_count;
         NUMBER_BURSTS:      hrdata = burst_count;
         NUMBER_RREADY_LOW:  hrdata = rready_low_count;
+        NUMBER_IRQ_STATUS:  hrdata = {28'd0, end_status};
+        NUMBER_IRQ_ENABLE:  hrdata = {28'd0, end_enable};
         default:            hrdata = 32'd0;
       endcase
     end else if (phase_read) begin
