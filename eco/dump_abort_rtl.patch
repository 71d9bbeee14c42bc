--- a/rtl/top/rfi_sequencer.sv
+++ b/rtl/top/rfi_sequencer.sv
@@ -201,8 +201,8 @@
 
   assign awaiting = done_valid ? (4'b0001 << done_num) : 4'b0000;
 
-  // Started in at least one partition and not done. The mask is registered, because the
-  // corrector's advance decision fans out into its whole input queue.
+  // Started in at least one partition and not done. The mask is registered, because it
+  // feeds the corrector's vin_ready decision at a dump boundary.
   logic [3:0] pending_next;
 
   always_comb begin
@@ -353,10 +353,11 @@
     end
   end
 
+  // Clear the flags outside a session, because they belong to its oldest integration
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       reported_last <= '0;
-    end else if (cfg_arm || done_now) begin
+    end else if (!session || cfg_arm || done_now) begin
       reported_last <= '0;
     end else if (take_process && taken_chan[take_partition] == 6'(LOCAL_CHANNELS - 1)) begin
       reported_last[take_partition] <= 1'b1;
--- a/rtl/top/rfi_vis_corrector.sv
+++ b/rtl/top/rfi_vis_corrector.sv
@@ -146,6 +146,8 @@
   logic       offer_hit;
   logic       boundary_open;
   logic       admit;
+  logic       boundary_offer;
+  logic       decide;
   logic       take_next;
 
   assign in_dump_now = (in_fresh & in_held) ? ~in_last : in_dump;
@@ -158,6 +160,41 @@
   assign boundary_open = ~in_dump_now & ~in_held & ~head_valid & ~tail_valid & ~dump_active & ~closing;
   assign admit = offer & boundary_open & (offer_pass | (offer_done & offer_hit));
 
+  // Pair the dump only in the cycle that raises vin_ready. In the next cycle pending_mask
+  // or done_valid can already have moved on.
+  assign boundary_offer = offer & boundary_open & ~vin_ready;
+  assign decide = boundary_offer & (offer_pass | (offer_done & offer_hit));
+
+  // First visibility offered at the port. The input register can still hold the last
+  // visibility of the dump before, so the port is sampled on its own.
+  logic       port_offer;
+  logic [1:0] port_intg;
+  logic       offer_seen;
+  logic       offer_first;
+  logic       offer_drop;
+  logic       held_drop;
+
+  assign offer_first = port_offer & ~offer_seen;
+
+  // Drop a done integration when a dump of another number is offered. A dump held at the
+  // boundary drops one that is done later too, since the sequencer would wait for it.
+  assign offer_drop = offer_first & (done_num != port_intg) & ~(closing & (done_num == dump_num));
+  assign held_drop = boundary_offer & pending_mask[in_intg] & ~offer_done;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      port_offer <= 1'b0;
+      offer_seen <= 1'b0;
+    end else begin
+      port_offer <= vin_valid & ~vin_ready & ~in_dump_now;
+      offer_seen <= port_offer;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    port_intg <= vin_intg;
+  end
+
   // vin_valid and vin_last also reach the vin_ready flop through a few gates, because the
   // transfer of a dump's last visibility must close vin_ready at the next edge.
   assign take_next = vin_ready & vin_valid;
@@ -216,19 +253,35 @@
   assign hit_slot = head_chan[0];
   assign hit = slot_full[hit_slot] & (slot_chan[hit_slot] == head_chan[7:1]);
 
-  // Dump pairing, decided at the first visibility
-  logic       first;
-  logic       done_hit;
-  logic       mode_correct;
-  logic       mode_pass;
-  logic       credit;
-  logic       fetch_busy;
-
-  assign first = head_valid & ~dump_active & ~closing;
-  assign done_hit = done_valid & (done_num == head_intg);
-  assign mode_correct = dump_active ? dump_correct : done_hit;
-  assign mode_pass = dump_active ? ~dump_correct : (~done_hit & ~pending_mask[head_intg]);
-  assign advance = head_valid & ~closing & credit & (mode_pass | (mode_correct & hit));
+  // Operands of every visibility still queued
+  logic [7:0] tail_chan;
+  logic       tail_hit;
+  logic       queued_hit;
+  logic       queue_empty;
+
+  assign tail_chan = tail[71:64];
+  assign tail_hit = slot_full[tail_chan[0]] & (slot_chan[tail_chan[0]] == tail_chan[7:1]);
+  assign queued_hit = (~head_valid | hit) & (~tail_valid | tail_hit) & (~in_held | offer_hit);
+  assign queue_empty = ~head_valid & ~tail_valid & ~in_held;
+
+  // First and last visibility of a dump, the cycle after their transfer
+  logic in_arrived;
+  logic first_arrived;
+  logic last_arrived;
+
+  assign in_arrived = in_fresh & in_held;
+  assign first_arrived = in_arrived & ~in_dump;
+  assign last_arrived = in_arrived & in_last;
+
+  // Head stage, in the mode taken at the boundary
+  logic credit;
+  logic fetch_busy;
+  logic end_ready;
+  logic close_done;
+
+  assign advance = head_valid & credit & (~dump_correct | hit);
+  assign end_ready = closing & ~end_sent & ~fetch_busy & queued_hit;
+  assign close_done = end_sent & ~(done_valid & (done_num == dump_num)) & queue_empty;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -245,31 +298,31 @@
       dump_passed <= 1'b0;
     end else begin
       dump_end_valid <= 1'b0;
-      dump_uncorrected <= first & advance & mode_pass;
-      dump_passed <= advance & head_last & (mode_pass | dump_raw);
+      dump_uncorrected <= first_arrived & ~dump_correct;
+      dump_passed <= (last_arrived & ~dump_correct) | (end_ready & dump_raw);
 
-      // Drop a done integration that another dump has overtaken
-      skip_valid <= done_valid & ((first & ~done_hit) | (offer & boundary_open & ~offer_done));
+      skip_valid <= done_valid & (offer_drop | held_drop);
       skip_num <= done_num;
 
+      if (decide) begin
+        dump_correct <= offer_done;
+        dump_num <= in_intg;
+      end
       if (advance) begin
         dump_active <= ~head_last;
-        if (!dump_active) begin
-          dump_correct <= mode_correct;
-          dump_num <= head_intg;
-        end
-        if (head_last & mode_correct) begin
-          closing <= 1'b1;
-        end
       end
 
-      // Release after the last operand fetch has returned
-      if (closing & ~end_sent & ~fetch_busy) begin
+      // End at the last visibility's arrival, once the queued ones have their operands.
+      // The cache then holds still until the queue has drained.
+      if (last_arrived & dump_correct) begin
+        closing <= 1'b1;
+      end
+      if (end_ready) begin
         dump_end_valid <= 1'b1;
         dump_end_num <= dump_num;
         end_sent <= 1'b1;
       end
-      if (end_sent & ~(done_valid & (done_num == dump_num))) begin
+      if (close_done) begin
         closing <= 1'b0;
         end_sent <= 1'b0;
       end
@@ -288,7 +341,8 @@
   logic       start_next;
   logic [7:0] target_chan;
 
-  assign fetch_open = done_valid & ~closing & ~fetch_busy & (~dump_active | dump_correct);
+  assign fetch_open = done_valid & ~end_sent & ~fetch_busy & (~dump_active | dump_correct)
+                      & ~(closing & queued_hit);
 
   // The head register keeps the last word that left it, so while a dump is active it names
   // the channel in use even when no word waits
@@ -374,8 +428,8 @@
         end
       end
 
-      // Operands belong to the integration awaiting its dump
-      if (!done_valid) begin
+      // Operands belong to the integration awaiting its dump, or to the dump still draining
+      if (close_done || (!done_valid && !closing)) begin
         slot_full <= '0;
       end
     end
@@ -457,7 +511,7 @@
   logic [15:0]           s1_recip;
 
   always_ff @(posedge clk) begin
-    s1_correct <= mode_correct & ~dump_raw & cache_nonzero[hit_slot];
+    s1_correct <= dump_correct & ~dump_raw & cache_nonzero[hit_slot];
     s1_fields <= head;
     s1_a_re <= cache_re[hit_slot][head_ant_a];
     s1_a_im <= cache_im[hit_slot][head_ant_a];
