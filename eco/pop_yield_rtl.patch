# ==============================================================================
# pop_yield_rtl.patch   A lane's pop reads its table only when no fetch does
# ==============================================================================
# Applied to the release copy of rtl/ after rotated_selects_rtl.patch. Each
# lane's allocation table grants a fetch read ahead of a pop's read, and the
# pop waits in its READ state for a cycle with no fetch read, so pops issued
# before a run of hits never cost the run a return cycle.
--- a/rtl/ckb_alloc_table.sv
+++ b/rtl/ckb_alloc_table.sv
@@ -27,6 +27,7 @@
   // Pop reads
   input  logic                 pop_request,
   input  logic [SLOT_BITS-1:0] pop_slot,
+  output logic                 pop_grant,
   output logic                 pop_return,
 
   output logic [31:0]          read_entry
@@ -78,15 +79,17 @@
   // Arbiter
   // ==========================================================================
 
-  // Pops come first. Tile end writes and fetch reads take turns when both wait.
-  logic pop_grant;
+  // Fetch reads come first: a pop reads the table only in a cycle that no
+  // fetch read takes, so pops never cost a run of hits a cycle. A waiting pop
+  // holds back tile end writes, and tile end writes and fetch reads take
+  // turns when both wait.
   logic fetch_request;
   logic fetch_last;
 
   assign fetch_request = fetch_pending & fetch_ready;
-  assign pop_grant = pop_request;
+  assign pop_grant = pop_request & !fetch_request;
   assign commit_grant = !pop_request & commit_request & !(fetch_request & !fetch_last);
-  assign fetch_grant = !pop_request & fetch_request & !commit_grant;
+  assign fetch_grant = fetch_request & !commit_grant;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -116,7 +119,7 @@
   logic [SLOT_BITS-1:0] address;
 
   always_comb begin
-    if (pop_request) begin
+    if (pop_grant) begin
       address = pop_slot;
     end else if (commit_grant) begin
       address = commit_slot;
--- a/rtl/ckb_lane.sv
+++ b/rtl/ckb_lane.sv
@@ -137,6 +137,7 @@
   logic                      commit_grant;
   logic                      pop_request;
   logic [SLOT_BITS-1:0]      pop_slot;
+  logic                      pop_grant;
   logic                      pop_return;
 
   // The lane stores the tag of each tile but never reads it back
@@ -180,6 +181,7 @@
     .commit_grant   (commit_grant),
     .pop_request    (pop_request),
     .pop_slot       (pop_slot),
+    .pop_grant      (pop_grant),
     .pop_return     (pop_return),
     .pop_length     (read_entry[LEN_BITS-1:0]),
     .done_valid     (done_valid),
@@ -291,6 +293,7 @@
     .commit_grant   (commit_grant),
     .pop_request    (pop_request),
     .pop_slot       (pop_slot),
+    .pop_grant      (pop_grant),
     .pop_return     (pop_return),
     .read_entry     (read_entry)
   );
--- a/rtl/ckb_lane_ctrl.sv
+++ b/rtl/ckb_lane_ctrl.sv
@@ -50,6 +50,7 @@
   input  logic                      commit_grant,
   output logic                      pop_request,
   output logic [SLOT_BITS-1:0]      pop_slot,
+  input  logic                      pop_grant,
   input  logic                      pop_return,
   input  logic [LEN_BITS-1:0]       pop_length,
 
@@ -121,7 +122,8 @@
 
   // A pop or clear reaches a lane only after every earlier tile has ended
   // there, so it is taken at once. It holds back the groups behind it until
-  // the head has moved.
+  // the head has moved. A pop waits in READ until the table grants its read,
+  // which it does only in a cycle with no fetch read.
   typedef enum logic [1:0] {
     IDLE = 2'd0,
     READ = 2'd1,
@@ -161,7 +163,7 @@
     end else begin
       case (state)
         IDLE:    state <= (operation_take & !queue_head.op[1]) ? READ : IDLE;
-        READ:    state <= APPLY;
+        READ:    state <= pop_grant ? APPLY : READ;
         default: state <= IDLE;
       endcase
     end
