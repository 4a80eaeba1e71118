deliberate test bug: no QP is offered again after the older of its two builds
--- a/rtl/txs_arbiter.sv
+++ b/rtl/txs_arbiter.sv
@@ -90,7 +90,7 @@
     if (!rst_n) begin
       follow_valid <= 1'b0;
     end else begin
-      follow_valid <= follow_set;
+      follow_valid <= 1'b0;
     end
   end
 
