--- a/rtl/coyote_txs.sv
+++ b/rtl/coyote_txs.sv
@@ -339,6 +339,8 @@
   logic [QP_COUNT-1:0] cmd_request;
   logic [QP_COUNT-1:0] r2t_more;
   logic [QP_COUNT-1:0] cmd_more;
+  logic                r2t_follow;
+  logic                cmd_follow;
 
   txs_eligibility u_eligibility (
     .clk                  (clk),
@@ -372,6 +374,8 @@
     .cmd_request          (cmd_request),
     .r2t_more             (r2t_more),
     .cmd_more             (cmd_more),
+    .r2t_follow           (r2t_follow),
+    .cmd_follow           (cmd_follow),
     .elig_valid           (elig_valid),
     .elig_class           (elig_class),
     .elig_qp              (elig_qp),
@@ -390,6 +394,8 @@
     .cmd_request (cmd_request),
     .r2t_more    (r2t_more),
     .cmd_more    (cmd_more),
+    .r2t_follow  (r2t_follow),
+    .cmd_follow  (cmd_follow),
     .r2t_weight  (r2t_weight),
     .cmd_weight  (cmd_weight),
     .grant_valid (grant_valid),
--- a/rtl/txs_arbiter.sv
+++ b/rtl/txs_arbiter.sv
@@ -13,6 +13,10 @@
   input  logic [QP_COUNT-1:0] r2t_more,
   input  logic [QP_COUNT-1:0] cmd_more,
 
+  // Requests that a build's update leaves with a second PDU ready
+  input  logic                r2t_follow,
+  input  logic                cmd_follow,
+
   // Class weights
   input  logic [7:0]          r2t_weight,
   input  logic [7:0]          cmd_weight,
@@ -51,6 +55,9 @@
   logic [QP_BITS-1:0]      flight_qp [FLIGHT_DEPTH];
   logic                    flight_class [FLIGHT_DEPTH];
 
+  // Builds that reached P3
+  logic [FLIGHT_DEPTH-1:0] done_match;
+
   // Grant decision, formed in the final stage
   logic               capture;
   logic               choice;
@@ -67,6 +74,38 @@
     assign flight_hit[e] = flight_valid[e] ? (QP_COUNT'(1) << flight_qp[e]) : '0;
   end
 
+  // Offer a QP again in the cycle after the P3 of the older of its two builds in flight, when the
+  // update leaves a second PDU ready. Its requests are masked until that P3 and take two more
+  // cycles to sample and resolve, so without the offer the slot that an event took from a lone
+  // streaming QP is never made up. The offer yields to any QP that the groups resolve.
+  logic               follow_set;
+  logic               follow_valid;
+  logic [QP_BITS-1:0] follow_qp;
+  logic               follow_class;
+  logic               follow_clk;
+
+  assign follow_set = done_match[0] & flight_double & ~build_null & ((build_class == CLASS_CMD) ? cmd_follow : r2t_follow);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      follow_valid <= 1'b0;
+    end else begin
+      follow_valid <= follow_set;
+    end
+  end
+
+  txs_clock_gate u_follow_gate (
+    .clk       (clk),
+    .enable    (follow_set),
+    .scan_en   (scan_en),
+    .gated_clk (follow_clk)
+  );
+
+  always_ff @(posedge follow_clk) begin
+    follow_qp <= build_qp;
+    follow_class <= build_class;
+  end
+
   // Gate the group registers in the cycle after a sample change. One gate serves both classes,
   // because the five registers of one class would not pay for a gate of their own.
   logic [GROUP_COUNT-1:0] sample_open [2];
@@ -183,15 +222,21 @@
     assign later_groups = group_any_q & (16'hFFFE << pointer_group_q);
     assign winner_group = (|later_groups) ? first_of_16(later_groups) : first_of_16(group_any_q);
 
+    logic resolved;
+
+    assign resolved = upper_any_q | (|group_any_q);
+
     always_comb begin
       if (upper_any_q) begin
         winner[c] = {pointer_group_q, upper_first_q};
-      end else begin
+      end else if (resolved) begin
         winner[c] = {winner_group, group_first_q[winner_group]};
+      end else begin
+        winner[c] = follow_qp;
       end
     end
 
-    assign class_any[c] = upper_any_q | (|group_any_q);
+    assign class_any[c] = resolved | (follow_valid & (follow_class == 1'(c)));
 
     // Move the pointer past the granted QP
     logic pointer_clk;
@@ -343,7 +388,6 @@
   end
 
   // Track grants in flight, oldest first
-  logic [FLIGHT_DEPTH-1:0] done_match;
   logic                    pop_first;
   logic                    pop_second;
   logic                    push_second;
--- a/rtl/txs_eligibility.sv
+++ b/rtl/txs_eligibility.sv
@@ -44,6 +44,8 @@
   output logic [QP_COUNT-1:0] cmd_request,
   output logic [QP_COUNT-1:0] r2t_more,
   output logic [QP_COUNT-1:0] cmd_more,
+  output logic                r2t_follow,
+  output logic                cmd_follow,
 
   // Trace
   output logic                elig_valid,
@@ -416,6 +418,11 @@
   assign r2t_rose = update_r2t_ready_value & ~r2t_request[update_qp];
   assign cmd_rose = update_window_ok_value & pending_after & nonzero_after & ~cmd_request[update_qp];
 
+  // Show the arbiter an update that leaves a request with a second PDU ready
+  assign r2t_follow = update_r2t_ready_value & update_r2t_more_value;
+  assign cmd_follow = update_window_ok_value & pending_after & nonzero_after & update_cmd_more_value;
+
+  // Register the trace
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       elig_valid <= 1'b0;
