--- a/rtl/gdec_regfile.sv
+++ b/rtl/gdec_regfile.sv
@@ -269,7 +269,7 @@
       done_exempt <= done_exempt & ~settled;
       end_status  <= (end_status & ~end_clear) | end_set;
       if (enable_write)
-        end_enable <= hwdata[3:0];
+        end_enable <= hwdata[3:0] & 4'h7;
       irq         <= |(end_status & end_enable);
     end
   end
