--- a/rtl/gdec_regfile.sv
+++ b/rtl/gdec_regfile.sv
@@ -266,7 +266,7 @@
       end_enable  <= 4'd0;
       irq         <= 1'b0;
     end else begin
-      done_exempt <= done_exempt & ~settled;
+      done_exempt <= done_exempt;
       end_status  <= (end_status & ~end_clear) | end_set;
       if (enable_write)
         end_enable <= hwdata[3:0];
