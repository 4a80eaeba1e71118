--- a/rtl/txs_context_pipe.sv
+++ b/rtl/txs_context_pipe.sv
@@ -123,9 +123,39 @@
   assign event_ok = slot_free & event_valid & (~event_is_read | fifo_can_reserve);
   assign build_ok = slot_free & grant_valid & fifo_can_reserve;
 
+  // Mark a read at the head that found no free FIFO entry, until it issues
+  logic read_blocked;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_blocked <= 1'b0;
+    end else if (issue_event) begin
+      read_blocked <= 1'b0;
+    end else if (event_valid & event_is_read & ~fifo_can_reserve) begin
+      read_blocked <= 1'b1;
+    end
+  end
+
+  // Owe the next slot to the build once a read has gone ahead of it, so that
+  // reads above the event budget can't starve the builds either
+  logic build_owed;
+  logic read_first;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      build_owed <= 1'b0;
+    end else if (issue_build) begin
+      build_owed <= 1'b0;
+    end else if (issue_event & event_is_read & build_ok) begin
+      build_owed <= 1'b1;
+    end
+  end
+
   // Give an event that met no contention the slot ahead of a build, so that
-  // it waits one cycle at most; other events go after the build
-  assign issue_event = event_ok & (event_fresh | ~build_ok);
+  // it waits one cycle at most, and a blocked read the next free entry; a read
+  // waits for an owed build, and other events go after the build
+  assign read_first = ~event_is_read | ~build_owed;
+  assign issue_event = event_ok & (((event_fresh | read_blocked) & read_first) | ~build_ok);
   assign issue_build = build_ok & ~issue_event;
   assign issue = issue_event | issue_build;
 
@@ -350,6 +380,12 @@
   assign merged_split_min = merged[MACRO_CONN2][CONN_SPLIT_MIN_LSB +: 32];
   assign contradictory = (merged_split_min > merged_max_data_length) | (merged_max_data_length == 32'd0);
 
+  // Refuse a burst of no data, which would build an H2CData PDU without data. An enable clears
+  // the entry, so only a write to an enabled QP is checked.
+  logic empty_burst;
+
+  assign empty_burst = merged[MACRO_R2T1][R2T_VALID_BIT] & (merged[MACRO_R2T1][R2T_REMAINING_LSB +: 32] == 32'd0);
+
   // Decide configuration writes
   logic write_memory;
   logic write_reject;
@@ -363,7 +399,7 @@
   logic write_invalid;
 
   assign write_memory = p2_write & target_memory;
-  assign write_reject = write_memory & read_enable & contradictory;
+  assign write_reject = write_memory & read_enable & (contradictory | empty_burst);
   assign write_accept = write_memory & ~write_reject;
   assign control = p2_write & target_control & byte_enable[0];
   assign enable_request = control & write_data[CONTROL_ENABLE_BIT];
--- a/rtl/txs_event_ingress.sv
+++ b/rtl/txs_event_ingress.sv
@@ -189,13 +189,29 @@
   end
 
   // Flag unknown events and R2Ts beyond the credits as they leave
+  logic unknown_popped;
+  logic overrun_popped;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      unknown_popped <= 1'b0;
+      overrun_popped <= 1'b0;
+    end else begin
+      unknown_popped <= pop & head_unknown;
+      overrun_popped <= pop & (event_type == EVT_R2T) & head_overrun;
+    end
+  end
+
+  // Hold the flags one more cycle, so that each reaches ERROR after the P3 of the operation
+  // ahead of its event in the stream. That operation issued at least one cycle before the
+  // event left, and acts on ERROR in its P3.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_set <= '0;
     end else begin
       error_set <= '0;
-      error_set[ERROR_UNKNOWN_EVENT] <= pop & head_unknown;
-      error_set[ERROR_CREDIT_OVERRUN] <= pop & (event_type == EVT_R2T) & head_overrun;
+      error_set[ERROR_UNKNOWN_EVENT] <= unknown_popped;
+      error_set[ERROR_CREDIT_OVERRUN] <= overrun_popped;
     end
   end
 
--- a/rtl/txs_pdu_builder.sv
+++ b/rtl/txs_pdu_builder.sv
@@ -73,6 +73,14 @@
 
   localparam window_t ZERO = '0;
 
+  // Take split_min as one byte at least, so that no request waits on a window that holds the
+  // PDU's header alone
+  logic [31:0] split_floor;
+  logic [31:0] after_split_floor;
+
+  assign split_floor = {split_min[31:1], split_min[0] | (split_min[31:1] == 31'd0)};
+  assign after_split_floor = {after_split_min[31:1], after_split_min[0] | (after_split_min[31:1] == 31'd0)};
+
   // Widen the record as read
   window_t wnd;
   window_t una;
@@ -93,7 +101,7 @@
   assign overhead_minus = window_minus({26'd0, pdu_overhead});
   assign overhead_twice_minus = window_minus({25'd0, pdu_overhead, 1'b0});
   assign remaining_minus = window_minus({2'b00, r2t_remaining});
-  assign split_minus = window_minus({2'b00, split_min});
+  assign split_minus = window_minus({2'b00, split_floor});
   assign data_length_minus = window_minus({2'b00, max_data_length});
   assign data_length_twice_minus = window_minus({1'b0, max_data_length, 1'b0});
   assign capsule_minus = window_minus({18'd0, capsule_length});
@@ -215,11 +223,9 @@
                        & window_nonnegative(wnd, una, nxt_minus, overhead_minus, remaining_minus, capsule_twice_minus, ZERO, window_constant(4, wrapped));
 
   // Terms after a PDU that fills the window, which leaves a usable window of zero
-  logic full_r2t_ready;
   logic full_window_ok;
   logic full_cmd_more;
 
-  assign full_r2t_ready = (pdu_overhead == 8'd0) & (split_min == 32'd0);
   assign full_window_ok = capsule_length == 16'd0;
   assign full_cmd_more = queue_deep & full_window_ok;
 
@@ -235,7 +241,7 @@
       pdu_cmd_window_ok = data_length_window_ok;
       pdu_cmd_more = data_length_cmd_more;
     end else begin
-      pdu_r2t_ready = full_r2t_ready;
+      pdu_r2t_ready = 1'b0;
       pdu_r2t_more = 1'b0;
       pdu_cmd_window_ok = full_window_ok;
       pdu_cmd_more = full_cmd_more;
@@ -280,7 +286,7 @@
   assign after_overhead_minus = window_minus({26'd0, after_pdu_overhead});
   assign after_overhead_twice_minus = window_minus({25'd0, after_pdu_overhead, 1'b0});
   assign after_remaining_minus = window_minus({2'b00, after_r2t_remaining});
-  assign after_split_minus = window_minus({2'b00, after_split_min});
+  assign after_split_minus = window_minus({2'b00, after_split_floor});
   assign after_data_length_twice_minus = window_minus({1'b0, after_max_data_length, 1'b0});
   assign after_capsule_minus = window_minus({18'd0, after_capsule_length});
   assign after_capsule_twice_minus = window_minus({17'd0, after_capsule_length, 1'b0});
