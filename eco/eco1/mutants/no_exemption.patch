--- a/rtl/gdec_regfile.sv
+++ b/rtl/gdec_regfile.sv
@@ -245,7 +245,7 @@
   always_comb begin
     for (int s = 0; s < 4; s++) begin
       done_read[s] = done[s] & settled[s];
-      end_set[s]   = done_read[s] & ~done_last[s] & ~done_exempt[s];
+      end_set[s]   = done_read[s] & ~done_last[s];
       end_clear[s] = phase_write & (phase_number == NUMBER_IRQ_STATUS) & hwdata[s];
     end
   end
