# ==============================================================================
# return_clear_tb.patch   Release 1.1 bench checks of the payload clear
# ==============================================================================
# Applied to a copy of tb/ckb_tb.sv. The return payload must read zero in
# every cycle with sp_ret_valid low, and the clear run's records require the
# held-beat and reset cases of the payload clear to have occurred.
--- a/tb/ckb_tb.sv
+++ b/tb/ckb_tb.sv
@@ -49,6 +49,7 @@
   localparam logic [7:0] OP_WAIT_RETURN = 8'h0F;
   localparam logic [7:0] OP_HOLD        = 8'h10;
   localparam logic [7:0] OP_CHOOSE      = 8'h11;
+  localparam logic [7:0] OP_SEEN        = 8'h12;
   localparam logic [7:0] OP_HEADER      = 8'h7F;
 
   localparam int SPILL_HOLD_LAST     = 0;
@@ -68,6 +69,8 @@
   localparam int RESET_CONTROL       = 1;
   localparam int HOLD_DONE           = 0;
   localparam int HOLD_RETURN         = 1;
+  localparam int SEEN_HELD_LAST      = 0;
+  localparam int SEEN_RESET_HELD     = 1;
 
   localparam logic [31:0] ID_VALUE   = 32'h434B_4231;
   localparam logic [11:0] REG_CONFIG = 12'h004;
@@ -89,6 +92,10 @@
   localparam int HANG_CYCLES         = 5000;
   localparam int ERRORS_MAX          = 20;
 
+  // A hit streams one beat a cycle, so a beat that has waited this long with
+  // more of its answer to come has the next beat ready behind it.
+  localparam int NEXT_BEAT_WAIT      = 8;
+
   typedef struct packed {
     logic [10:0]  tag;
     logic [7:0]   beats;
@@ -1064,6 +1071,14 @@
   bit          write_open = 1'b0;
   bit          read_open = 1'b0;
 
+  // Return payload outside a beat
+  bit          payload_armed = 1'b0;
+  int          ret_wait_cycles = 0;
+  bit          ret_last_waited = 1'b0;
+  bit          ret_last_taken = 1'b0;
+  int unsigned held_last_seen = 0;
+  int unsigned reset_held_seen = 0;
+
   always @(posedge clk) begin : port_checks
     logic [40:0] axi_out;
     bit core_window;
@@ -1104,6 +1119,37 @@
                      axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
     end
 
+    // Return payload 0 while sp_ret_valid is low, in function mode, from the
+    // cycle by which the first core reset has reached the port. Before a
+    // later reset reaches the aligner the block runs on, where the same rule
+    // holds, so no cycle after that is exempt.
+    if (core_low >= CORE_RESET_GRACE) begin
+      payload_armed = 1'b1;
+    end
+    if (payload_armed && test_mode === 1'b0 && sp_ret_valid !== 1'b1
+        && {sp_ret_data, sp_ret_tag, sp_ret_last, sp_ret_error} !== '0) begin
+      fail($sformatf("return payload not 0 with sp_ret_valid %b: tag %03h last %b error %b data %0s",
+                     sp_ret_valid, sp_ret_tag, sp_ret_last, sp_ret_error,
+                     sp_ret_data === '0 ? "zero" : "not zero"));
+    end
+
+    // Cases of the payload clear seen at the ports: a last beat that waited
+    // for ready with no beat after it, and a core reset that ends a beat
+    // waiting with the next one ready.
+    if (ret_last_taken && sp_ret_valid === 1'b0) begin
+      held_last_seen++;
+    end
+    if (sp_ret_valid === 1'b0 && ret_wait_cycles >= NEXT_BEAT_WAIT && !ret_last_waited && core_low > 0) begin
+      reset_held_seen++;
+    end
+    ret_last_taken = sp_ret_valid === 1'b1 && sp_ret_ready && sp_ret_last === 1'b1 && ret_wait_cycles > 0;
+    if (sp_ret_valid === 1'b1 && !sp_ret_ready) begin
+      ret_wait_cycles++;
+    end else begin
+      ret_wait_cycles = 0;
+    end
+    ret_last_waited = sp_ret_last === 1'b1;
+
     if (armed) begin
       // known control outputs
       if ($isunknown({sp_spill_ready, sp_fetch_ready, sp_done_valid, sp_ret_valid, ctrl_phase,
@@ -1473,6 +1519,19 @@
           end
           aligned = 1'b0;
         end
+        OP_SEEN: begin
+          // each flagged case seen at the ports since the last such record
+          if (flags[SEEN_HELD_LAST] && held_last_seen == 0) begin
+            fail("no last beat waited for sp_ret_ready with no beat behind it");
+          end
+          if (flags[SEEN_RESET_HELD] && reset_held_seen == 0) begin
+            fail("no core reset met a waiting beat with the next beat ready");
+          end
+          $display("SEEN record %0d: %0d held last beats, %0d resets on a held beat", index, held_last_seen,
+                   reset_held_seen);
+          held_last_seen = 0;
+          reset_held_seen = 0;
+        end
         OP_WAIT_RETURN: begin
           while (answers_started < fetches_queued) begin
             @(negedge clk);
