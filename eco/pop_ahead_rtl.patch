# ==============================================================================
# pop_ahead_rtl.patch   A pop with a later tile's groups behind it reads first
# ==============================================================================
# Applied to the release copy of rtl/ after pop_yield_rtl.patch. Each lane's
# write stream queue counts the groups it holds. While a pop waits for its
# table read with groups behind it, the allocation table grants the pop ahead
# of a fetch read, so a tile spilled behind a pop waits for that pop alone and
# not for a run of hits. A pop with no group behind it still reads only in a
# cycle with no fetch read.
--- a/rtl/ckb_alloc_table.sv
+++ b/rtl/ckb_alloc_table.sv
@@ -26,6 +26,7 @@
 
   // Pop reads
   input  logic                 pop_request,
+  input  logic                 groups_behind,
   input  logic [SLOT_BITS-1:0] pop_slot,
   output logic                 pop_grant,
   output logic                 pop_return,
@@ -79,17 +80,19 @@
   // Arbiter
   // ==========================================================================
 
-  // Fetch reads come first: a pop reads the table only in a cycle that no
-  // fetch read takes, so pops never cost a run of hits a cycle. A waiting pop
-  // holds back tile end writes, and tile end writes and fetch reads take
-  // turns when both wait.
+  // A pop with the groups of a later tile behind it in the lane's write
+  // stream reads the table first, so that tile waits for the pop alone and
+  // not for a run of hits. Any other pop reads only in a cycle that no fetch
+  // read takes, so a pop with no group behind it never costs a run of hits
+  // a cycle. A waiting pop holds back tile end writes, and tile end writes
+  // and fetch reads take turns when both wait.
   logic fetch_request;
   logic fetch_last;
 
   assign fetch_request = fetch_pending & fetch_ready;
-  assign pop_grant = pop_request & !fetch_request;
+  assign pop_grant = pop_request & (groups_behind | !fetch_request);
   assign commit_grant = !pop_request & commit_request & !(fetch_request & !fetch_last);
-  assign fetch_grant = fetch_request & !commit_grant;
+  assign fetch_grant = fetch_request & !pop_grant & !commit_grant;
 
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/ckb_lane.sv
+++ b/rtl/ckb_lane.sv
@@ -136,6 +136,7 @@
   logic [31:0]               commit_entry;
   logic                      commit_grant;
   logic                      pop_request;
+  logic                      groups_behind;
   logic [SLOT_BITS-1:0]      pop_slot;
   logic                      pop_grant;
   logic                      pop_return;
@@ -180,6 +181,7 @@
     .commit_entry   (commit_entry),
     .commit_grant   (commit_grant),
     .pop_request    (pop_request),
+    .groups_behind  (groups_behind),
     .pop_slot       (pop_slot),
     .pop_grant      (pop_grant),
     .pop_return     (pop_return),
@@ -292,6 +294,7 @@
     .commit_entry   (commit_entry),
     .commit_grant   (commit_grant),
     .pop_request    (pop_request),
+    .groups_behind  (groups_behind),
     .pop_slot       (pop_slot),
     .pop_grant      (pop_grant),
     .pop_return     (pop_return),
--- a/rtl/ckb_lane_ctrl.sv
+++ b/rtl/ckb_lane_ctrl.sv
@@ -49,6 +49,7 @@
   output logic [31:0]               commit_entry,
   input  logic                      commit_grant,
   output logic                      pop_request,
+  output logic                      groups_behind,
   output logic [SLOT_BITS-1:0]      pop_slot,
   input  logic                      pop_grant,
   input  logic                      pop_return,
@@ -82,6 +83,7 @@
   logic [2:0]    queue_write;
   logic [2:0]    queue_read;
   logic [3:0]    queue_count;
+  logic [3:0]    group_count;
   logic          dequeue;
 
   for (genvar k = 0; k < DEPTH; k++) begin : g_queue
@@ -114,6 +116,17 @@
     end
   end
 
+  // Groups in the queue. While a pop waits in READ every entry of the queue
+  // is behind it, so a group there belongs to a later tile.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      group_count <= '0;
+    end else begin
+      group_count <= group_count + 4'(stream_valid & (stream_op == OP_GROUP)) - 4'(group_valid & group_ready);
+    end
+  end
+
+  assign groups_behind = (group_count != 4'd0);
   assign queue_head = queue[queue_read];
 
   // ==========================================================================
@@ -123,7 +136,8 @@
   // A pop or clear reaches a lane only after every earlier tile has ended
   // there, so it is taken at once. It holds back the groups behind it until
   // the head has moved. A pop waits in READ until the table grants its read,
-  // which it does only in a cycle with no fetch read.
+  // at once when groups wait behind it and otherwise in a cycle with no fetch
+  // read.
   typedef enum logic [1:0] {
     IDLE = 2'd0,
     READ = 2'd1,
