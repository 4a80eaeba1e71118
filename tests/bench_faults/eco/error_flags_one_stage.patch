deliberate test bug: the ingress flags reach ERROR one cycle after their event leaves, ahead of the operation before it
--- a/rtl/txs_event_ingress.sv
+++ b/rtl/txs_event_ingress.sv
@@ -210,8 +210,8 @@
       error_set <= '0;
     end else begin
       error_set <= '0;
-      error_set[ERROR_UNKNOWN_EVENT] <= unknown_popped;
-      error_set[ERROR_CREDIT_OVERRUN] <= overrun_popped;
+      error_set[ERROR_UNKNOWN_EVENT] <= pop & head_unknown;
+      error_set[ERROR_CREDIT_OVERRUN] <= pop & (event_type == EVT_R2T) & head_overrun;
     end
   end
 
