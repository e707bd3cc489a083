# ==============================================================================
# queue_order_rtl.patch   Status and answer queue depths, request order
# ==============================================================================
# Applied to the release copy of rtl/ after return_clear_rtl.patch. Sixteen
# status, pending-slot and report entries keep the spill port at one beat a
# cycle on back-to-back short tiles, sixteen answers keep one-beat hits
# streaming, and a queued request that sees a first beat admitted to its
# slot misses.
--- a/rtl/ckb_return_aligner.sv
+++ b/rtl/ckb_return_aligner.sv
@@ -35,7 +35,10 @@
   output logic                                  sp_ret_error
 );
 
-  localparam int ANSWER_DEPTH = 8;
+  // Sixteen answers cover the nine cycles that a one-beat answer is held
+  // from its hit check to its beat's output register, so back-to-back hits
+  // of one-beat tiles stream with no idle cycle.
+  localparam int ANSWER_DEPTH = 16;
   localparam int ANSWER_INDEX_BITS = $clog2(ANSWER_DEPTH);
   localparam int LANE_INDEX_BITS = $clog2(NUM_LANES);
 
--- a/rtl/ckb_tile_allocator.sv
+++ b/rtl/ckb_tile_allocator.sv
@@ -73,7 +73,13 @@
 
   localparam int LANE_BITS = $clog2(NUM_LANES);
   localparam int HIGH_BITS = TAG_BITS - SLOT_BITS;
-  localparam int STATUS_DEPTH = 4;
+  // Sixteen status entries keep the spill port at one beat a cycle on
+  // back-to-back one-beat tiles, whose status leaves about 12 cycles after
+  // the beat. Every stored tile holds a status entry until its report, so
+  // the pending-slot queue and each lane's report queue need no more.
+  localparam int STATUS_DEPTH = 16;
+  localparam int STATUS_INDEX_BITS = $clog2(STATUS_DEPTH);
+  localparam int STATUS_COUNT_BITS = STATUS_INDEX_BITS + 1;
   localparam int FETCH_DEPTH = 4;
   localparam int REPORT_DEPTH = STATUS_DEPTH;
 
@@ -283,12 +289,12 @@
   logic                 complete;
 
   for (genvar l = 0; l < NUM_LANES; l++) begin : gen_report
-    logic [REPORT_DEPTH-1:0] nospace_queue;
-    logic [2:0]              report_count;
-    logic [2:0]              count_after_pop;
-    logic [REPORT_DEPTH-1:0] queue_after_pop;
+    logic [REPORT_DEPTH-1:0]      nospace_queue;
+    logic [STATUS_COUNT_BITS-1:0] report_count;
+    logic [STATUS_COUNT_BITS-1:0] count_after_pop;
+    logic [REPORT_DEPTH-1:0]      queue_after_pop;
 
-    assign count_after_pop = report_count - 3'(complete);
+    assign count_after_pop = report_count - STATUS_COUNT_BITS'(complete);
     assign queue_after_pop = complete ? {1'b0, nospace_queue[REPORT_DEPTH-1:1]} : nospace_queue;
 
     always_ff @(posedge clk) begin
@@ -296,15 +302,15 @@
         report_count <= '0;
         nospace_queue <= '0;
       end else begin
-        report_count <= count_after_pop + 3'(done_valid[l]);
+        report_count <= count_after_pop + STATUS_COUNT_BITS'(done_valid[l]);
         nospace_queue <= queue_after_pop;
         if (done_valid[l]) begin
-          nospace_queue[count_after_pop[1:0]] <= done_nospace[l];
+          nospace_queue[count_after_pop[STATUS_INDEX_BITS-1:0]] <= done_nospace[l];
         end
       end
     end
 
-    assign lane_reported[l] = report_count != 3'd0;
+    assign lane_reported[l] = report_count != '0;
     assign lane_nospace[l] = nospace_queue[0];
   end
 
@@ -320,13 +326,13 @@
   logic [STATUS_DEPTH-1:0]               status_pushed;
   logic [STATUS_DEPTH-1:0]               status_final;
   logic [STATUS_DEPTH-1:0]               status_nospace;
-  logic [1:0]                            status_write_index;
-  logic [1:0]                            status_read_index;
-  logic [2:0]                            status_count;
+  logic [STATUS_INDEX_BITS-1:0]          status_write_index;
+  logic [STATUS_INDEX_BITS-1:0]          status_read_index;
+  logic [STATUS_COUNT_BITS-1:0]          status_count;
   logic                                  status_allocate;
   logic                                  status_close_busy;
   logic                                  status_pop;
-  logic [1:0]                            complete_index;
+  logic [STATUS_INDEX_BITS-1:0]          complete_index;
 
   assign status_allocate = beat_issue & head_first;
 
@@ -336,18 +342,18 @@
   // Stored tiles complete in order. Their slots and status entries wait in
   // a queue of their own, which keeps a search of the status queue off the
   // admission path.
-  logic [STATUS_DEPTH-1:0][SLOT_BITS-1:0] pending_slot;
-  logic [STATUS_DEPTH-1:0][1:0]           pending_status;
-  logic [1:0]                             pending_write_index;
-  logic [1:0]                             pending_read_index;
+  logic [STATUS_DEPTH-1:0][SLOT_BITS-1:0]         pending_slot;
+  logic [STATUS_DEPTH-1:0][STATUS_INDEX_BITS-1:0] pending_status;
+  logic [STATUS_INDEX_BITS-1:0]                   pending_write_index;
+  logic [STATUS_INDEX_BITS-1:0]                   pending_read_index;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       pending_write_index <= '0;
       pending_read_index <= '0;
     end else begin
-      pending_write_index <= pending_write_index + 2'(admit_write);
-      pending_read_index <= pending_read_index + 2'(complete);
+      pending_write_index <= pending_write_index + STATUS_INDEX_BITS'(admit_write);
+      pending_read_index <= pending_read_index + STATUS_INDEX_BITS'(complete);
     end
   end
 
@@ -369,18 +375,18 @@
       status_final <= '0;
     end else begin
       if (status_allocate) begin
-        status_write_index <= status_write_index + 2'd1;
+        status_write_index <= status_write_index + 1'b1;
         status_final[status_write_index] <= head_last & ~admit;
       end else if (status_close_busy) begin
-        status_final[status_write_index - 2'd1] <= 1'b1;
+        status_final[status_write_index - 1'b1] <= 1'b1;
       end
       if (complete) begin
         status_final[complete_index] <= 1'b1;
       end
       if (status_pop) begin
-        status_read_index <= status_read_index + 2'd1;
+        status_read_index <= status_read_index + 1'b1;
       end
-      status_count <= status_count + 3'(status_allocate) - 3'(status_pop);
+      status_count <= status_count + STATUS_COUNT_BITS'(status_allocate) - STATUS_COUNT_BITS'(status_pop);
     end
   end
 
@@ -394,10 +400,10 @@
     end
   end
 
-  assign spill_hold = status_count == 3'(STATUS_DEPTH);
+  assign spill_hold = status_count == STATUS_COUNT_BITS'(STATUS_DEPTH);
 
   // Status output register
-  assign status_pop = (status_count != 3'd0) && status_final[status_read_index] &&
+  assign status_pop = (status_count != '0) && status_final[status_read_index] &&
                       (!sp_done_valid || sp_done_ready);
 
   always_ff @(posedge clk) begin
@@ -427,6 +433,7 @@
   logic                                fetch_in_valid;
   logic [FETCH_DEPTH-1:0][TAG_BITS-1:0] fetch_queue_tag;
   logic [FETCH_DEPTH-1:0]              fetch_queue_release;
+  logic [FETCH_DEPTH-1:0]              fetch_queue_stale;
   logic [1:0]                          fetch_write_index;
   logic [1:0]                          fetch_read_index;
   logic [2:0]                          fetch_count;
@@ -435,6 +442,8 @@
   logic                                fetch_head_valid;
   logic [TAG_BITS-1:0]                 fetch_head_tag;
   logic                                fetch_head_release;
+  logic                                fetch_head_stale;
+  logic                                fetch_in_stale;
   logic                                fetch_push;
   logic                                fetch_pop;
   logic                                dispatch;
@@ -460,6 +469,15 @@
   assign fetch_head_tag = fetch_from_queue ? fetch_queue_tag[fetch_read_index] : fetch_in_tag;
   assign fetch_head_release = fetch_from_queue ? fetch_queue_release[fetch_read_index] : fetch_in_release;
 
+  // A request must not hit a tile whose first beat was taken after the
+  // request. A first beat reaches admission at least one cycle after the
+  // port took it, so a request is marked stale by every admission to its
+  // slot from the cycle after its own transfer on, and its hit check then
+  // misses. In that first cycle the admitted tile is not yet resident, so
+  // only a request that waits in the queue carries the mark.
+  assign fetch_in_stale = admit_write && (admit_slot == fetch_in_tag[SLOT_BITS-1:0]);
+  assign fetch_head_stale = fetch_from_queue & fetch_queue_stale[fetch_read_index];
+
   assign fetch_pop = dispatch & fetch_from_queue;
   assign fetch_push = fetch_in_valid & ~(dispatch & ~fetch_from_queue);
   assign fetch_count_next = fetch_count + 3'(fetch_push) - 3'(fetch_pop);
@@ -486,6 +504,16 @@
     end
   end
 
+  for (genvar e = 0; e < FETCH_DEPTH; e++) begin : gen_stale
+    always_ff @(posedge clk) begin
+      if (fetch_push && (fetch_write_index == 2'(e))) begin
+        fetch_queue_stale[e] <= fetch_in_stale;
+      end else if (admit_write && (admit_slot == fetch_queue_tag[e][SLOT_BITS-1:0])) begin
+        fetch_queue_stale[e] <= 1'b1;
+      end
+    end
+  end
+
   // ==========================================================================
   // Hit check and dispatch
   // ==========================================================================
@@ -494,6 +522,7 @@
   logic                      read_ready;
   logic [TAG_BITS-1:0]       lookup_tag;
   logic                      lookup_resident;
+  logic                      fetch_hit;
 
   always_comb begin
     read_ready = 1'b1;
@@ -508,11 +537,13 @@
   assign lookup_resident = (slot_state[lookup_slot] == SLOT_RESIDENT) &&
                            (slot_high[lookup_slot] == lookup_tag[TAG_BITS-1:SLOT_BITS]);
 
+  assign fetch_hit = lookup_resident & ~fetch_head_stale;
+
   assign dispatch = fetch_head_valid & ~free_pending & answer_ready & read_ready;
-  assign mark_write = free_pending ? lookup_resident : (dispatch & lookup_resident & fetch_head_release);
+  assign mark_write = free_pending ? lookup_resident : (dispatch & fetch_hit & fetch_head_release);
 
   assign answer_push = dispatch;
-  assign answer_hit = lookup_resident;
+  assign answer_hit = fetch_hit;
   assign answer_tag = fetch_head_tag;
   assign answer_start_lane = lookup_start_lane;
 
@@ -526,8 +557,8 @@
         rd_valid[l] <= 1'b0;
         read_credits[l] <= 3'(LANE_RD_CREDITS);
       end else begin
-        rd_valid[l] <= dispatch & lookup_resident;
-        read_credits[l] <= (dispatch & lookup_resident) ? read_credits_returned - 3'd1 : read_credits_returned;
+        rd_valid[l] <= dispatch & fetch_hit;
+        read_credits[l] <= (dispatch & fetch_hit) ? read_credits_returned - 3'd1 : read_credits_returned;
       end
     end
 
@@ -550,7 +581,7 @@
                         (complete && complete_nospace && (complete_slot == top_slot));
 
   assign first_allow = ~op_valid & ~top_marked & ~(mark_top_now & (stack_depth != 9'd0)) &
-                       (status_count != 3'(STATUS_DEPTH));
+                       (status_count != STATUS_COUNT_BITS'(STATUS_DEPTH));
   assign admit = slot_state[admit_slot] == SLOT_EMPTY;
   assign admit_write = beat_issue & head_first & admit;
 
@@ -558,7 +589,7 @@
   // Idle, events
   // ==========================================================================
 
-  assign idle_now = ~head_valid & head_first & (status_count == 3'd0) & ~sp_done_valid &
+  assign idle_now = ~head_valid & head_first & (status_count == '0) & ~sp_done_valid &
                     ~fetch_head_valid & return_idle & stream_idle & ~op_valid;
 
   always_ff @(posedge clk) begin
@@ -575,7 +606,7 @@
       event_spill_ok <= complete & ~complete_nospace;
       event_slot_busy <= status_close_busy;
       event_no_space <= complete & complete_nospace;
-      event_fetch_miss <= dispatch & ~lookup_resident;
+      event_fetch_miss <= dispatch & ~fetch_hit;
       event_free_miss <= free_pending & ~lookup_resident;
       event_clear_refused <= clear_pending & ~idle_now;
     end
