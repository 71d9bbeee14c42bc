--- a/rtl/top/rfi_vis_corrector.sv
+++ b/rtl/top/rfi_vis_corrector.sv
@@ -53,7 +53,7 @@
 );
 
   localparam int FIELD_BITS = 81;
-  localparam int OUT_CAPACITY = 9;
+  localparam int OUT_CAPACITY = 12;
   localparam int BUFFER_DEPTH = OUT_CAPACITY - 1;
   localparam int BUFFER_BITS = $clog2(BUFFER_DEPTH);
 
@@ -145,6 +145,7 @@
   logic       offer_pass;
   logic       offer_hit;
   logic       boundary_open;
+  logic       space;
   logic       admit;
   logic       boundary_offer;
   logic       decide;
@@ -157,7 +158,7 @@
   assign offer_done = done_valid & (done_num == in_intg);
   assign offer_pass = ~offer_done & ~pending_mask[in_intg];
   assign offer_hit = slot_full[in_chan[0]] & (slot_chan[in_chan[0]] == in_chan[7:1]);
-  assign boundary_open = ~in_dump_now & ~in_held & ~head_valid & ~tail_valid & ~dump_active & ~closing;
+  assign boundary_open = ~in_dump_now & ~in_held & ~head_valid & ~tail_valid & ~dump_active & ~closing & space;
   assign admit = offer & boundary_open & (offer_pass | (offer_done & offer_hit));
 
   // Pair the dump only in the cycle that raises vin_ready. In the next cycle pending_mask
@@ -169,25 +170,17 @@
   // visibility of the dump before, so the port is sampled on its own.
   logic       port_offer;
   logic [1:0] port_intg;
-  logic       offer_seen;
-  logic       offer_first;
   logic       offer_drop;
-  logic       held_drop;
 
-  assign offer_first = port_offer & ~offer_seen;
-
-  // Drop a done integration when a dump of another number is offered. A dump held at the
-  // boundary drops one that is done later too, since the sequencer would wait for it.
-  assign offer_drop = offer_first & (done_num != port_intg) & ~(closing & (done_num == dump_num));
-  assign held_drop = boundary_offer & pending_mask[in_intg] & ~offer_done;
+  // Drop a done integration while a first visibility of another number waits, whatever holds
+  // it. The repeat in the next cycle finds the integration no longer done in the sequencer.
+  assign offer_drop = port_offer & (done_num != port_intg) & ~(closing & (done_num == dump_num));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       port_offer <= 1'b0;
-      offer_seen <= 1'b0;
     end else begin
       port_offer <= vin_valid & ~vin_ready & ~in_dump_now;
-      offer_seen <= port_offer;
     end
   end
 
@@ -216,9 +209,9 @@
       tail_valid <= 1'b0;
     end else begin
       if (take_next) begin
-        vin_ready <= ~vin_last & room;
+        vin_ready <= ~vin_last & room & space;
       end else begin
-        vin_ready <= in_dump_now ? room : admit;
+        vin_ready <= in_dump_now ? room & space : admit;
       end
       in_dump <= in_dump_now;
       if (advance) begin
@@ -274,12 +267,11 @@
   assign last_arrived = in_arrived & in_last;
 
   // Head stage, in the mode taken at the boundary
-  logic credit;
   logic fetch_busy;
   logic end_ready;
   logic close_done;
 
-  assign advance = head_valid & credit & (~dump_correct | hit);
+  assign advance = head_valid & (~dump_correct | hit);
   assign end_ready = closing & ~end_sent & ~fetch_busy & queued_hit;
   assign close_done = end_sent & ~(done_valid & (done_num == dump_num)) & queue_empty;
 
@@ -301,7 +293,7 @@
       dump_uncorrected <= first_arrived & ~dump_correct;
       dump_passed <= (last_arrived & ~dump_correct) | (end_ready & dump_raw);
 
-      skip_valid <= done_valid & (offer_drop | held_drop);
+      skip_valid <= done_valid & offer_drop;
       skip_num <= done_num;
 
       if (decide) begin
@@ -478,22 +470,24 @@
     end
   end
 
-  // Output queue occupancy, counted from the operand stage to the output register
-  logic [3:0] inflight;
-  logic [3:0] inflight_kept;
+  // Visibilities taken and not yet out. Each transfer reserves its place in the output queue,
+  // so a queued visibility never waits for vout_ready. This cycle's output transfer frees its
+  // place one cycle late, which keeps vout_ready out of the vin_ready flop's cone.
+  logic [3:0] reserved;
+  logic [3:0] reserved_kept;
   logic       out_take;
 
   assign out_take = vout_valid & vout_ready;
-  assign credit = inflight != 4'(OUT_CAPACITY);
-  assign inflight_kept = inflight + 4'(advance);
+  assign reserved_kept = reserved + 4'(take_next);
+  assign space = reserved_kept < 4'(OUT_CAPACITY);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      inflight <= '0;
+      reserved <= '0;
     end else if (out_take) begin
-      inflight <= inflight_kept - 4'd1;
+      reserved <= reserved_kept - 4'd1;
     end else begin
-      inflight <= inflight_kept;
+      reserved <= reserved_kept;
     end
   end
 
@@ -897,6 +891,10 @@
   assign out_word = buffer_empty ? s7_fields : buffer[buffer_read];
   assign count_kept = buffer_count + (BUFFER_BITS + 1)'(s7_valid);
 
+  function automatic logic [BUFFER_BITS-1:0] buffer_next(logic [BUFFER_BITS-1:0] index);
+    return (index == BUFFER_BITS'(BUFFER_DEPTH - 1)) ? '0 : index + BUFFER_BITS'(1);
+  endfunction
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       buffer_read <= '0;
@@ -906,10 +904,10 @@
       vout_last <= 1'b0;
     end else begin
       if (s7_valid) begin
-        buffer_write <= buffer_write + BUFFER_BITS'(1);
+        buffer_write <= buffer_next(buffer_write);
       end
       if (out_open & out_pending) begin
-        buffer_read <= buffer_read + BUFFER_BITS'(1);
+        buffer_read <= buffer_next(buffer_read);
         buffer_count <= count_kept - (BUFFER_BITS + 1)'(1);
       end else begin
         buffer_count <= count_kept;
