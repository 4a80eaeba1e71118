deliberate test bug: a write that leaves a valid R2T entry with no data remaining is taken
--- a/rtl/txs_context_pipe.sv
+++ b/rtl/txs_context_pipe.sv
@@ -399,7 +399,7 @@
   logic write_invalid;
 
   assign write_memory = p2_write & target_memory;
-  assign write_reject = write_memory & read_enable & (contradictory | empty_burst);
+  assign write_reject = write_memory & read_enable & contradictory;
   assign write_accept = write_memory & ~write_reject;
   assign control = p2_write & target_control & byte_enable[0];
   assign enable_request = control & write_data[CONTROL_ENABLE_BIT];
