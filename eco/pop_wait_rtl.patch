# ==============================================================================
# pop_wait_rtl.patch   Pops wait out a run of hits
# ==============================================================================
# Applied to the release copy of rtl/ after queue_order_rtl.patch. A due
# pop waits until eight cycles pass with no hit dispatched, unless a first
# beat waits for it, so that the pops of a run of releasing hits follow the
# run.
--- a/rtl/ckb_tile_allocator.sv
+++ b/rtl/ckb_tile_allocator.sv
@@ -248,12 +248,32 @@
 
   logic [1:0] top_state;
   logic       top_marked;
+  logic [3:0] hit_wait;
+  logic       pop_allow;
   logic       pop_due;
 
   assign query_slot = top_slot;
   assign top_state = slot_state[top_slot];
   assign top_marked = (stack_depth != 9'd0) && (top_state == SLOT_MARKED);
-  assign pop_due = top_marked & ~query_fetched & ~op_valid;
+
+  // While hits are dispatched, a due pop waits until eight cycles have
+  // passed without one, so the pops of a run of releasing hits follow the
+  // run. A waiting first beat lets the pop go at once, as it holds the
+  // spill behind the pop.
+  localparam int HIT_WAIT = 8;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      hit_wait <= '0;
+    end else if (rd_valid[0]) begin
+      hit_wait <= 4'(HIT_WAIT);
+    end else if (hit_wait != 4'd0) begin
+      hit_wait <= hit_wait - 4'd1;
+    end
+  end
+
+  assign pop_allow = ((hit_wait == 4'd0) & ~rd_valid[0]) | (head_valid & head_first);
+  assign pop_due = top_marked & ~query_fetched & ~op_valid & pop_allow;
 
   // One operation waits at a time. A clear empties the stack, so a pop due
   // in its cycle is dropped.
