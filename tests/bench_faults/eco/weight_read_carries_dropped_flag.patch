deliberate test bug: a read of CLASS_WEIGHT carries the flag in bit 5 beside the weight's bit
--- a/rtl/txs_config.sv
+++ b/rtl/txs_config.sv
@@ -100,6 +100,7 @@
     read_data = '0;
     if (select_weight) begin
       read_data[15:0] = {cmd_weight, r2t_weight};
+      read_data[ERROR_DOORBELL_DROPPED] = r2t_weight[5] | doorbell_dropped_flag;
     end else if (select_error) begin
       read_data[ERROR_BITS-1:0] = error;
       read_data[ERROR_DOORBELL_DROPPED] = doorbell_dropped_flag;
