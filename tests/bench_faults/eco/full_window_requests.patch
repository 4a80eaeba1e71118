deliberate test bug: a PDU that fills the window requests again when pdu_overhead and split_min are 0
--- a/rtl/txs_pdu_builder.sv
+++ b/rtl/txs_pdu_builder.sv
@@ -241,7 +241,7 @@
       pdu_cmd_window_ok = data_length_window_ok;
       pdu_cmd_more = data_length_cmd_more;
     end else begin
-      pdu_r2t_ready = 1'b0;
+      pdu_r2t_ready = (pdu_overhead == 8'd0) & (split_min == 32'd0);
       pdu_r2t_more = 1'b0;
       pdu_cmd_window_ok = full_window_ok;
       pdu_cmd_more = full_cmd_more;
