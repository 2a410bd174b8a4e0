--- a/rtl/gdec_regfile.sv
+++ b/rtl/gdec_regfile.sv
@@ -262,7 +262,6 @@
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       done_exempt <= 4'hF;
-      end_status  <= 4'd0;
       end_enable  <= 4'd0;
       irq         <= 1'b0;
     end else begin
