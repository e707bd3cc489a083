# ==============================================================================
# return_clear_rtl.patch   Release 1.1 return payload clear
# ==============================================================================
# Applied to a copy of rtl/. The return payload reads zero whenever
# sp_ret_valid is low, and a beat that waits for sp_ret_ready keeps all of it.
--- a/rtl/ckb_return_aligner.sv
+++ b/rtl/ckb_return_aligner.sv
@@ -230,6 +230,18 @@
   assign groups_pop = beat_take & head_answer_hit;
   assign answer_pop = beat_take & (~head_answer_hit | groups_last);
 
+  // Outside a beat the payload loads zero. The reset qualifies the beat
+  // select at its root, so the first reset cycle loads zero and not a beat
+  // that was ready. An idle register clears once, and its data gates then
+  // stay closed.
+  logic beat_load;
+  logic payload_load;
+  logic data_load;
+
+  assign beat_load = beat_ready & reset_n;
+  assign payload_load = output_load | ~reset_n;
+  assign data_load = (output_load & (sp_ret_valid | beat_ready)) | ~reset_n;
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       sp_ret_valid <= 1'b0;
@@ -244,11 +256,13 @@
     end
   end
 
+  // These have no clock gate and take the data's load select, not beat_take,
+  // so a beat that waits for ready keeps its tag, last and error
   always_ff @(posedge clk) begin
-    if (beat_take) begin
-      sp_ret_tag <= head_answer_tag;
-      sp_ret_last <= ~head_answer_hit | groups_last;
-      sp_ret_error <= ~head_answer_hit;
+    if (payload_load) begin
+      sp_ret_tag <= beat_load ? head_answer_tag : '0;
+      sp_ret_last <= beat_load & (~head_answer_hit | groups_last);
+      sp_ret_error <= beat_load & ~head_answer_hit;
     end
   end
 
@@ -257,7 +271,7 @@
 
     ckb_clock_gate u_gate (
       .clk       (clk),
-      .enable    (beat_take || !reset_n),
+      .enable    (data_load),
       .test_mode (test_mode),
       .gated_clk (output_clk)
     );
@@ -265,7 +279,7 @@
     logic [GROUP_BITS-1:0] output_data;
 
     always_ff @(posedge output_clk) begin
-      output_data <= groups_data[g*GROUP_BITS +: GROUP_BITS];
+      output_data <= beat_load ? groups_data[g*GROUP_BITS +: GROUP_BITS] : '0;
     end
 
     assign sp_ret_data[g*GROUP_BITS +: GROUP_BITS] = output_data;
