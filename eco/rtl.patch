--- a/rtl/coyote_txs.sv
+++ b/rtl/coyote_txs.sv
@@ -334,6 +334,7 @@
   );
 
   // Eligibility array
+  logic                doorbell_dropped;
   logic [QP_COUNT-1:0] r2t_request;
   logic [QP_COUNT-1:0] cmd_request;
   logic [QP_COUNT-1:0] r2t_more;
@@ -373,7 +374,8 @@
     .cmd_more             (cmd_more),
     .elig_valid           (elig_valid),
     .elig_class           (elig_class),
-    .elig_qp              (elig_qp)
+    .elig_qp              (elig_qp),
+    .doorbell_dropped     (doorbell_dropped)
   );
 
   // Arbiter
@@ -426,6 +428,7 @@
     .byte_enable    (config_byte_enable),
     .read_data      (config_read_data),
     .error_set      (ingress_error | pipe_error),
+    .doorbell_dropped (doorbell_dropped),
     .wait_occupancy (wait_occupancy),
     .credits_in_use (credits_in_use),
     .r2t_weight     (r2t_weight),
--- a/rtl/txs_config.sv
+++ b/rtl/txs_config.sv
@@ -16,6 +16,7 @@
 
   // Sticky flags raised elsewhere
   input  logic [ERROR_BITS-1:0] error_set,
+  input  logic                  doorbell_dropped,
 
   // Status sources
   input  logic [4:0]            wait_occupancy,
@@ -80,6 +81,20 @@
     end
   end
 
+  // Set and clear the dropped doorbell flag as the other sticky flags
+  logic doorbell_dropped_flag;
+  logic dropped_clear;
+
+  assign dropped_clear = write_valid & select_error & byte_enable[0] & write_data[ERROR_DOORBELL_DROPPED];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      doorbell_dropped_flag <= 1'b0;
+    end else begin
+      doorbell_dropped_flag <= (doorbell_dropped_flag & ~dropped_clear) | doorbell_dropped;
+    end
+  end
+
   // Read
   always_comb begin
     read_data = '0;
@@ -87,6 +102,7 @@
       read_data[15:0] = {cmd_weight, r2t_weight};
     end else if (select_error) begin
       read_data[ERROR_BITS-1:0] = error;
+      read_data[ERROR_DOORBELL_DROPPED] = doorbell_dropped_flag;
     end else if (select_status) begin
       read_data[4:0] = wait_occupancy;
       read_data[12:8] = credits_in_use;
--- a/rtl/txs_eligibility.sv
+++ b/rtl/txs_eligibility.sv
@@ -48,7 +48,10 @@
   // Trace
   output logic                elig_valid,
   output logic [1:0]          elig_class,
-  output logic [QP_BITS-1:0]  elig_qp
+  output logic [QP_BITS-1:0]  elig_qp,
+
+  // Doorbell taken without a tail write
+  output logic                doorbell_dropped
 );
 
   localparam int GROUP_SIZE = 16;
@@ -227,9 +230,12 @@
   assign cmd_more_data = rst_n & update_cmd_more_value;
 
   // Per-QP state, one clock gate per group and one per field under it
+  logic [GROUP_COUNT-1:0] doorbell_enable_group;
+
   for (genvar g = 0; g < GROUP_COUNT; g++) begin : group
     logic write;
     logic gated_clk;
+    logic [GROUP_SIZE-1:0] enable_group;
 
     // Keep the gate open in reset so the synchronous reset reaches the status flops
     assign write = ~rst_n | doorbell_group[g] | pending_group[g] | update_group[g];
@@ -341,6 +347,7 @@
 
       // Export the flops
       assign enable_all[Q] = enable;
+      assign enable_group[i] = enable;
       assign head_all[Q] = head;
       assign tail_all[Q] = tail;
       assign credit_all[Q] = credit;
@@ -349,8 +356,21 @@
       assign r2t_more[Q] = r2t_more_bit;
       assign cmd_more[Q] = cmd_more_bit;
     end
+
+    // Select the doorbell QP's enable within the group
+    assign doorbell_enable_group[g] = (doorbell_qp[QP_BITS-1 -: GROUP_BITS] == GROUP_BITS'(g))
+                                      & enable_group[doorbell_qp[QP_BITS-GROUP_BITS-1:0]];
   end
 
+  // Flag a doorbell whose QP is disabled, or whose QP an enable or disable meets in P3. The
+  // tail writes can't serve here, since an enable of another QP also writes its own tail.
+  logic doorbell_enabled;
+  logic doorbell_meets_control;
+
+  assign doorbell_enabled = |doorbell_enable_group;
+  assign doorbell_meets_control = update_valid & (update_qp == doorbell_qp) & update_control;
+  assign doorbell_dropped = doorbell_valid & ~(doorbell_enabled & ~doorbell_meets_control);
+
   // Read port, with the queue state of a disabled QP shown as zero
   logic [QP_COUNT-1:0] read_select;
 
--- a/rtl/txs_pkg.sv
+++ b/rtl/txs_pkg.sv
@@ -93,6 +93,9 @@
   localparam int ERROR_INVALID_TARGET = 4;
   localparam int ERROR_BITS = 5;
 
+  // ERROR bit kept in the global registers alone
+  localparam int ERROR_DOORBELL_DROPPED = 5;
+
   // Per-QP error_flags bits
   localparam int QP_ERROR_BEYOND_BUFFER = 0;
   localparam int QP_ERROR_COMMAND_ID = 1;
