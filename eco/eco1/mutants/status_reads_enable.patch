--- a/rtl/gdec_regfile.sv
+++ b/rtl/gdec_regfile.sv
@@ -289,7 +289,7 @@
         NUMBER_BEATS:       hrdata = beat_count;
         NUMBER_BURSTS:      hrdata = burst_count;
         NUMBER_RREADY_LOW:  hrdata = rready_low_count;
-        NUMBER_IRQ_STATUS:  hrdata = {28'd0, end_status};
+        NUMBER_IRQ_STATUS:  hrdata = {28'd0, end_enable};
         NUMBER_IRQ_ENABLE:  hrdata = {28'd0, end_enable};
         default:            hrdata = 32'd0;
       endcase
