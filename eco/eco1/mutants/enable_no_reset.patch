--- a/rtl/gdec_regfile.sv
+++ b/rtl/gdec_regfile.sv
@@ -263,7 +263,6 @@
     if (!hresetn) begin
       done_exempt <= 4'hF;
       end_status  <= 4'd0;
-      end_enable  <= 4'd0;
       irq         <= 1'b0;
     end else begin
       done_exempt <= done_exempt & ~settled;
