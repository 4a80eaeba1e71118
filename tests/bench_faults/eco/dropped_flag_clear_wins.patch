deliberate test bug: a clear of the flag wins over a dropped doorbell in the same cycle
--- a/rtl/txs_config.sv
+++ b/rtl/txs_config.sv
@@ -91,7 +91,7 @@
     if (!rst_n) begin
       doorbell_dropped_flag <= 1'b0;
     end else begin
-      doorbell_dropped_flag <= (doorbell_dropped_flag & ~dropped_clear) | doorbell_dropped;
+      doorbell_dropped_flag <= (doorbell_dropped_flag | doorbell_dropped) & ~dropped_clear;
     end
   end
 
