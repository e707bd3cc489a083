# ==============================================================================
# rotated_selects_rtl.patch   Late decisions off the rotators' wide selects
# ==============================================================================
# Applied to the release copy of rtl/ after pop_wait_rtl.patch. It changes
# only logic that a top with fewer lanes than groups builds, so the
# eight-lane products elaborate as before. Every port sees the same values
# in every cycle:
#   - the spill rotator's entries take their data and fields under their
#     clock gates, with a select that waits for no issue decision;
#   - the return aligner keeps the head answer's valid, hit and start lane
#     in registers, loaded with the next cycle's head;
#   - each return FIFO of the rotator keeps whether it holds one group and
#     two in registers, loaded from the next cycle's fill;
#   - each group column of the spill ingress selects its head data by its
#     own registered copies of the head's source and skid index.
--- a/rtl/ckb_return_aligner.sv
+++ b/rtl/ckb_return_aligner.sv
@@ -87,10 +87,58 @@
 
   assign answer_ready = ~answer_valid[answer_write_index];
   assign return_idle = ~(|answer_valid) & ~sp_ret_valid;
-  assign head_answer_valid = answer_valid[answer_read_index];
-  assign head_answer_hit = answer_hits[answer_read_index];
   assign head_answer_tag = answer_tags[answer_read_index];
-  assign head_start_lane = answer_start_lanes[answer_read_index];
+
+  if (NUM_LANES == GROUPS_PER_BEAT) begin : gen_head_select
+
+    assign head_answer_valid = answer_valid[answer_read_index];
+    assign head_answer_hit = answer_hits[answer_read_index];
+    assign head_start_lane = answer_start_lanes[answer_read_index];
+
+  end else begin : gen_head_register
+
+    // A rotated beat's groups are selected by the head's start lane and hit
+    // across the column boundaries, so the head's valid, hit and start lane
+    // are registers of their own, loaded with the entry that is the head in
+    // the next cycle: the one after the head on a pop, else the head, each
+    // from the answer pushed into it in this cycle. While the head is valid
+    // they equal its entry, which no push can write.
+    logic [ANSWER_INDEX_BITS-1:0] following_index;
+    logic                         push_head;
+    logic                         push_following;
+    logic                         head_valid_q;
+    logic                         head_hit_q;
+    logic [LANE_INDEX_BITS-1:0]   head_start_q;
+
+    assign following_index = answer_read_index + 1'b1;
+    assign push_head = answer_push & (answer_write_index == answer_read_index);
+    assign push_following = answer_push & (answer_write_index == following_index);
+
+    always_ff @(posedge clk) begin
+      if (!reset_n) begin
+        head_valid_q <= 1'b0;
+      end else if (answer_pop) begin
+        head_valid_q <= push_following | answer_valid[following_index];
+      end else begin
+        head_valid_q <= push_head | head_valid_q;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (answer_pop) begin
+        head_hit_q <= push_following ? answer_hit : answer_hits[following_index];
+        head_start_q <= push_following ? answer_start_lane : answer_start_lanes[following_index];
+      end else if (push_head) begin
+        head_hit_q <= answer_hit;
+        head_start_q <= answer_start_lane;
+      end
+    end
+
+    assign head_answer_valid = head_valid_q;
+    assign head_answer_hit = head_hit_q;
+    assign head_start_lane = head_start_q;
+
+  end
 
   // A tile is in use while an answer that hit it is queued or its last
   // beat waits in the output register
--- a/rtl/ckb_return_rotator.sv
+++ b/rtl/ckb_return_rotator.sv
@@ -70,6 +70,9 @@
     logic [FIFO_INDEX_BITS-1:0]            read_index;
     logic [FIFO_INDEX_BITS-1:0]            read_index_second;
     logic [FIFO_INDEX_BITS:0]              fill;
+    logic [FIFO_INDEX_BITS:0]              fill_next;
+    logic                                  fill_one;
+    logic                                  fill_two;
     logic [LANE_BITS-1:0]                  offset;
     logic [1:0]                            need;
     logic [1:0]                            pop_count;
@@ -86,17 +89,26 @@
     assign read_index = read_pointer[FIFO_INDEX_BITS-1:0];
     assign read_index_second = read_index + 1'b1;
     assign fill = write_pointer - read_pointer;
-    assign lane_ready[l] = fill >= (FIFO_INDEX_BITS+1)'(need);
+
+    // Whether the FIFO holds one group and two are registers of their own,
+    // loaded from the next cycle's fill, so the beat's readiness waits for
+    // no subtraction of the pointers
+    assign fill_next = fill + (FIFO_INDEX_BITS+1)'(ret_valid[l]) - (FIFO_INDEX_BITS+1)'(pop_count);
+    assign lane_ready[l] = (need == 2'd2) ? fill_two : fill_one;
 
     always_ff @(posedge clk) begin
       if (!reset_n) begin
         write_pointer <= '0;
         read_pointer <= '0;
+        fill_one <= 1'b0;
+        fill_two <= 1'b0;
       end else begin
         if (ret_valid[l]) begin
           write_pointer <= write_pointer + 1'b1;
         end
         read_pointer <= read_pointer + (FIFO_INDEX_BITS+1)'(pop_count);
+        fill_one <= fill_next >= (FIFO_INDEX_BITS+1)'(1);
+        fill_two <= fill_next >= (FIFO_INDEX_BITS+1)'(2);
       end
     end
 
--- a/rtl/ckb_spill_ingress.sv
+++ b/rtl/ckb_spill_ingress.sv
@@ -97,7 +97,6 @@
   // The head is the oldest skid entry, else the input register itself
   assign head_from_skid = skid_count != 2'd0;
   assign head_valid = head_from_skid | in_valid;
-  assign head_data = head_from_skid ? skid_data[skid_read_index] : in_data;
   assign head_tag = head_from_skid ? skid_tag[skid_read_index] : in_tag;
   assign head_last = head_from_skid ? skid_last[skid_read_index] : in_last;
 
@@ -121,6 +120,37 @@
     end
   end
 
+  // A rotated beat's groups go from the group's registers to every lane, so
+  // each group column selects its head data by copies of the head's source
+  // and skid index kept in registers of its own, loaded with the next
+  // cycle's, in place of one select that crosses the spine
+  if (NUM_LANES == GROUPS_PER_BEAT) begin : gen_head_select
+
+    assign head_data = head_from_skid ? skid_data[skid_read_index] : in_data;
+
+  end else begin : gen_head_columns
+
+    for (genvar g = 0; g < GROUPS_PER_BEAT; g++) begin : gen_column
+      logic column_from_skid;
+      logic column_read_index;
+
+      always_ff @(posedge clk) begin
+        if (!reset_n) begin
+          column_from_skid <= 1'b0;
+          column_read_index <= 1'b0;
+        end else begin
+          column_from_skid <= skid_count_next != 2'd0;
+          column_read_index <= skid_pop ? ~skid_read_index : skid_read_index;
+        end
+      end
+
+      assign head_data[g*GROUP_BITS +: GROUP_BITS] = column_from_skid ?
+        skid_data[column_read_index][g*GROUP_BITS +: GROUP_BITS] :
+        in_data[g*GROUP_BITS +: GROUP_BITS];
+    end
+
+  end
+
   for (genvar e = 0; e < SKID_DEPTH; e++) begin : gen_skid
     logic skid_enable;
 
--- a/rtl/ckb_spill_rotator.sv
+++ b/rtl/ckb_spill_rotator.sv
@@ -146,24 +146,21 @@
     for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
       logic write_first;
       logic write_second;
+      logic take_second;
       logic entry_clk;
 
       assign write_first = (enqueue_count != 2'd0) && (write_index == 2'(e));
       assign write_second = (enqueue_count == 2'd2) && (write_index_second == 2'(e));
 
+      // Only a beat with a second group for this lane writes the entry after
+      // the write index, so that entry takes the second group whenever it is
+      // written. The selects wait for no issue decision, which reaches the
+      // entry's clock gate alone.
+      assign take_second = second && (write_index_second == 2'(e));
+
       logic [ENTRY_BITS-1:0] entry_fields;
       logic [GROUP_BITS-1:0] entry_data;
 
-      always_ff @(posedge clk) begin
-        if (write_first) begin
-          entry_fields <= first_entry;
-        end else if (write_second) begin
-          entry_fields <= second_entry;
-        end
-      end
-
-      assign queue_entry[e] = entry_fields;
-
       ckb_clock_gate u_gate (
         .clk       (clk),
         .enable    (write_first || write_second || !reset_n),
@@ -172,9 +169,12 @@
       );
 
       always_ff @(posedge entry_clk) begin
-        entry_data <= write_second ? second_data : first_data;
+        entry_fields <= take_second ? second_entry : first_entry;
+        entry_data <= take_second ? second_data : first_data;
       end
 
+      assign queue_entry[e] = entry_fields;
+
       assign queue_data[e] = entry_data;
     end
 
