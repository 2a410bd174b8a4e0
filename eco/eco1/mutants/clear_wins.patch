--- a/rtl/gdec_regfile.sv
+++ b/rtl/gdec_regfile.sv
@@ -267,7 +267,7 @@
       irq         <= 1'b0;
     end else begin
       done_exempt <= done_exempt & ~settled;
-      end_status  <= (end_status & ~end_clear) | end_set;
+      end_status  <= (end_status | end_set) & ~end_clear;
       if (enable_write)
         end_enable <= hwdata[3:0];
       irq         <= |(end_status & end_enable);
