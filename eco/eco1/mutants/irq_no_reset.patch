--- a/rtl/gdec_regfile.sv
+++ b/rtl/gdec_regfile.sv
@@ -264,7 +264,6 @@
       done_exempt <= 4'hF;
       end_status  <= 4'd0;
       end_enable  <= 4'd0;
-      irq         <= 1'b0;
     end else begin
       done_exempt <= done_exempt & ~settled;
       end_status  <= (end_status & ~end_clear) | end_set;
