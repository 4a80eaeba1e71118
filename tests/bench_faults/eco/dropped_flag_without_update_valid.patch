deliberate test bug: the meet with an enable or disable leaves out update_valid, so the enable held in P3 after it left drops a doorbell
--- a/rtl/txs_eligibility.sv
+++ b/rtl/txs_eligibility.sv
@@ -368,7 +368,7 @@
   logic doorbell_meets_control;
 
   assign doorbell_enabled = |doorbell_enable_group;
-  assign doorbell_meets_control = update_valid & (update_qp == doorbell_qp) & update_control;
+  assign doorbell_meets_control = (update_qp == doorbell_qp) & update_control;
   assign doorbell_dropped = doorbell_valid & ~(doorbell_enabled & ~doorbell_meets_control);
 
   // Read port, with the queue state of a disabled QP shown as zero
