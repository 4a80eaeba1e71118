deliberate test bug: the R2T request takes split_min 0 as it stands, so a window of the header alone requests
--- a/rtl/txs_pdu_builder.sv
+++ b/rtl/txs_pdu_builder.sv
@@ -78,8 +78,8 @@
   logic [31:0] split_floor;
   logic [31:0] after_split_floor;
 
-  assign split_floor = {split_min[31:1], split_min[0] | (split_min[31:1] == 31'd0)};
-  assign after_split_floor = {after_split_min[31:1], after_split_min[0] | (after_split_min[31:1] == 31'd0)};
+  assign split_floor = split_min;
+  assign after_split_floor = after_split_min;
 
   // Widen the record as read
   window_t wnd;
