deliberate test bug: the flag has no reset, so a core reset leaves it set
--- a/rtl/txs_config.sv
+++ b/rtl/txs_config.sv
@@ -88,11 +88,7 @@
   assign dropped_clear = write_valid & select_error & byte_enable[0] & write_data[ERROR_DOORBELL_DROPPED];
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      doorbell_dropped_flag <= 1'b0;
-    end else begin
-      doorbell_dropped_flag <= (doorbell_dropped_flag & ~dropped_clear) | doorbell_dropped;
-    end
+    doorbell_dropped_flag <= (doorbell_dropped_flag & ~dropped_clear) | doorbell_dropped;
   end
 
   // Read
