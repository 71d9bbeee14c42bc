--- a/rtl/top/gastropod_rfi.sv
+++ b/rtl/top/gastropod_rfi.sv
@@ -269,6 +269,8 @@
 
   // Registers
   logic                                 run;
+  logic                                 raw;
+  logic                                 dump_raw;
   logic [8:0]                           status_events;
   logic                                 armed;
   logic [1:0]                           start_intg;
@@ -318,6 +320,7 @@
     .rsp_error           (core_rsp_error),
     .rsp_rdata           (core_rsp_rdata),
     .run                 (run),
+    .raw                 (raw),
     .frames              (frames),
     .status_events       (status_events),
     .state_started       (started_q),
@@ -399,6 +402,7 @@
     .dump_end_num        (dump_end_num),
     .skip_valid          (skip_valid),
     .skip_num            (skip_num),
+    .dump_raw            (dump_raw),
     .armed               (armed),
     .start_intg          (start_intg),
     .awaiting            (awaiting),
@@ -520,6 +524,8 @@
     .skip_num          (skip_num),
     .dump_uncorrected  (dump_uncorrected),
     .dump_passed       (dump_passed),
+    .raw               (raw),
+    .dump_raw          (dump_raw),
     .vis_saturation    (vis_saturation),
     .mem_req_valid     (corr_req_valid),
     .mem_req_ready     (corr_req_ready),
--- a/rtl/top/rfi_registers.sv
+++ b/rtl/top/rfi_registers.sv
@@ -19,6 +19,7 @@
   output logic [31:0]              rsp_rdata,
 
   output logic                     run,
+  output logic                     raw,
   output logic [15:0]              frames,
 
   input  logic [8:0]               status_events,
@@ -92,10 +93,12 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       run <= 1'b0;
+      raw <= 1'b0;
       frames <= 16'(FRAMES_RESET);
     end else begin
       if (write_control) begin
         run <= req_wdata[0];
+        raw <= req_wdata[1];
       end
       if (write_frames) begin
         frames <= req_wdata[15:0];
@@ -136,7 +139,7 @@
 
   always_comb begin
     case (index)
-      REG_CONTROL:         register_data = {31'd0, run};
+      REG_CONTROL:         register_data = {30'd0, raw, run};
       REG_FRAMES:          register_data = {16'd0, frames};
       REG_STATUS:          register_data = {23'd0, status};
       REG_STATE:           register_data = {20'd0, state_awaiting, 1'b0, state_start_intg, state_armed, state_started};
--- a/rtl/top/rfi_sequencer.sv
+++ b/rtl/top/rfi_sequencer.sv
@@ -45,6 +45,7 @@
   output logic [3:0]                           pending_mask,
   input  logic                                 dump_end_valid,
   input  logic [1:0]                           dump_end_num,
+  input  logic                                 dump_raw,
   input  logic                                 skip_valid,
   input  logic [1:0]                           skip_num,
 
@@ -187,7 +188,7 @@
       dump_skipped <= 1'b0;
     end else begin
       integrations_inc <= done_now;
-      dumps_corrected_inc <= end_hit;
+      dumps_corrected_inc <= end_hit & ~dump_raw;
       dump_skipped <= skip_hit;
       if (done_now) begin
         done_valid <= 1'b1;
--- a/rtl/top/rfi_vis_corrector.sv
+++ b/rtl/top/rfi_vis_corrector.sv
@@ -33,6 +33,8 @@
   output logic [1:0]                           skip_num,
   output logic                                 dump_uncorrected,
   output logic                                 dump_passed,
+  input  logic                                 raw,
+  output logic                                 dump_raw,
   output logic                                 vis_saturation,
 
   output logic                                 mem_req_valid,
@@ -160,6 +162,15 @@
   // transfer of a dump's last visibility must close vin_ready at the next edge.
   assign take_next = vin_ready & vin_valid;
 
+  // Take the dump's mode at the transfer of its first visibility
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dump_raw <= 1'b0;
+    end else if (take_next & ~in_dump_now) begin
+      dump_raw <= raw;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       vin_ready <= 1'b0;
@@ -235,7 +246,7 @@
     end else begin
       dump_end_valid <= 1'b0;
       dump_uncorrected <= first & advance & mode_pass;
-      dump_passed <= advance & head_last & mode_pass;
+      dump_passed <= advance & head_last & (mode_pass | dump_raw);
 
       // Drop a done integration that another dump has overtaken
       skip_valid <= done_valid & ((first & ~done_hit) | (offer & boundary_open & ~offer_done));
@@ -446,7 +457,7 @@
   logic [15:0]           s1_recip;
 
   always_ff @(posedge clk) begin
-    s1_correct <= mode_correct & cache_nonzero[hit_slot];
+    s1_correct <= mode_correct & ~dump_raw & cache_nonzero[hit_slot];
     s1_fields <= head;
     s1_a_re <= cache_re[hit_slot][head_ant_a];
     s1_a_im <= cache_im[hit_slot][head_ant_a];
