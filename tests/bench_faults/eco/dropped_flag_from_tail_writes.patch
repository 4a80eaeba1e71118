deliberate test bug: the flag is taken as a doorbell with no tail write in the array, which an enable of any QP makes
--- a/rtl/txs_eligibility.sv
+++ b/rtl/txs_eligibility.sv
@@ -236,6 +236,7 @@
     logic write;
     logic gated_clk;
     logic [GROUP_SIZE-1:0] enable_group;
+    logic [GROUP_SIZE-1:0] tail_write_group;
 
     // Keep the gate open in reset so the synchronous reset reaches the status flops
     assign write = ~rst_n | doorbell_group[g] | pending_group[g] | update_group[g];
@@ -348,6 +349,7 @@
       // Export the flops
       assign enable_all[Q] = enable;
       assign enable_group[i] = enable;
+      assign tail_write_group[i] = tail_write;
       assign head_all[Q] = head;
       assign tail_all[Q] = tail;
       assign credit_all[Q] = credit;
@@ -358,8 +360,7 @@
     end
 
     // Select the doorbell QP's enable within the group
-    assign doorbell_enable_group[g] = (doorbell_qp[QP_BITS-1 -: GROUP_BITS] == GROUP_BITS'(g))
-                                      & enable_group[doorbell_qp[QP_BITS-GROUP_BITS-1:0]];
+    assign doorbell_enable_group[g] = |tail_write_group;
   end
 
   // Flag a doorbell whose QP is disabled, or whose QP an enable or disable meets in P3. The
@@ -369,7 +370,7 @@
 
   assign doorbell_enabled = |doorbell_enable_group;
   assign doorbell_meets_control = update_valid & (update_qp == doorbell_qp) & update_control;
-  assign doorbell_dropped = doorbell_valid & ~(doorbell_enabled & ~doorbell_meets_control);
+  assign doorbell_dropped = doorbell_valid & ~doorbell_enabled;
 
   // Read port, with the queue state of a disabled QP shown as zero
   logic [QP_COUNT-1:0] read_select;
