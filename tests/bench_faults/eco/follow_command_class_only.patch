deliberate test bug: only the command class is offered again after its build
--- a/rtl/txs_arbiter.sv
+++ b/rtl/txs_arbiter.sv
@@ -84,7 +84,7 @@
   logic               follow_class;
   logic               follow_clk;
 
-  assign follow_set = done_match[0] & flight_double & ~build_null & ((build_class == CLASS_CMD) ? cmd_follow : r2t_follow);
+  assign follow_set = done_match[0] & flight_double & ~build_null & (build_class == CLASS_CMD) & cmd_follow;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
