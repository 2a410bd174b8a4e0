--- a/rtl/gdec_regfile.sv
+++ b/rtl/gdec_regfile.sv
@@ -244,7 +244,7 @@
   // rise of each slice after its status settles sets nothing.
   always_comb begin
     for (int s = 0; s < 4; s++) begin
-      done_read[s] = done[s] & settled[s];
+      done_read[s] = done[s];
       end_set[s]   = done_read[s] & ~done_last[s] & ~done_exempt[s];
       end_clear[s] = phase_write & (phase_number == NUMBER_IRQ_STATUS) & hwdata[s];
     end
