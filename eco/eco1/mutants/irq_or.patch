--- a/rtl/gdec_regfile.sv
+++ b/rtl/gdec_regfile.sv
@@ -270,7 +270,7 @@
       end_status  <= (end_status & ~end_clear) | end_set;
       if (enable_write)
         end_enable <= hwdata[3:0];
-      irq         <= |(end_status & end_enable);
+      irq         <= |(end_status | end_enable);
     end
   end
 
