--- a/tb/gastropod_rfi_tb.sv
+++ b/tb/gastropod_rfi_tb.sv
@@ -87,6 +87,8 @@
     bit raw;
     int words;
     int held_correct;
+    int first_chan;
+    int chan_words [4];
   } dump_t;
 
   typedef struct {
@@ -846,6 +848,8 @@
     d.raw = raw;
     d.words = DUMP_WORDS;
     d.held_correct = correct;
+    d.first_chan = 0;
+    d.chan_words = '{PAIRS, PAIRS, PAIRS, PAIRS};
     if (dump_count >= PLAN_DUMPS) begin
       fail("the dump list is full");
       return;
@@ -854,6 +858,14 @@
     dump_count++;
   endfunction
 
+  // Visibilities of a channel in a dump. The plan counts them for its first four channels, where zero skips the
+  // channel, and every channel after those takes PAIRS.
+  function automatic int plan_words(dump_t d, int chan);
+    int step = chan - d.first_chan;
+    if (step >= 0 && step < 4) return d.chan_words[step];
+    return PAIRS;
+  endfunction
+
   function automatic void drive_vis();
     int pair = stim_pair_at(stim_seed, dump_now.key, dump_chan, dump_position);
     vin_valid <= 1'b1;
@@ -889,9 +901,10 @@
       end
       dump_word++;
       dump_position++;
-      if (dump_position == PAIRS) begin
+      if (dump_position == plan_words(dump_now, dump_chan)) begin
         dump_position = 0;
         dump_chan++;
+        while (plan_words(dump_now, dump_chan) == 0) dump_chan++;
       end
       if (vin_last) begin
         real rate;
@@ -916,7 +929,7 @@
           dump_active = 1'b1;
           dump_fresh = 1'b1;
           dump_triggered = -1;
-          dump_chan = 0;
+          dump_chan = dump_now.first_chan;
           dump_position = 0;
           dump_word = 0;
           dump_wait_cycles = 0;
@@ -2658,14 +2671,41 @@
   localparam int RESUME_CYCLES = 400;
   localparam int DONE_CYCLES = 16000;
 
+  // Dump endings whose three queued visibilities need two channels of one parity: 10 x c, c+1, c+2;
+  // 11 x c, c+2; 9 x c, c+1, c+2, c+3. A count of zero skips the channel.
+  localparam int ENDINGS = 3;
+  localparam int ENDING_FIRST [ENDINGS] = '{40, 101, 190};
+  localparam int ENDING_WORDS [ENDINGS][4] = '{'{10, 1, 1, 0}, '{11, 0, 1, 0}, '{9, 1, 1, 1}};
+
+  // Bounds from vin_last. The boundary opens once c is cached, and the fetch of c+1 starts then and still runs at
+  // vin_last, 11 cycles later. Each later channel of the ending needs a fetch of its own, so the endings need 2, 2
+  // and 3 fetches of about 40 cycles. Release, count and STATE get 64 cycles per fetch, and the links the margin
+  // that a single fetch leaves them.
+  localparam int ENDING_FETCHES [ENDINGS] = '{2, 2, 3};
+  localparam int FETCH_CYCLES = 64;
+
+  // Channels of a dump ending, as 10 x 40, 41, 42
+  function automatic string ending_text(int ending);
+    string text = "";
+    for (int step = 0; step < 4; step++) begin
+      int count = ENDING_WORDS[ending][step];
+      string chan = $sformatf("%0d", ENDING_FIRST[ending] + step);
+      if (count > 1) chan = $sformatf("%0d x %s", count, chan);
+      if (count > 0 && text.len() > 0) text = {text, ", "};
+      if (count > 0) text = {text, chan};
+    end
+    return text;
+  endfunction
+
   // Offer a short dump of a done integration into a stalled vout while the links wait for its bank,
-  // and check that its end follows vin_last and not vout
+  // and check that its end follows vin_last and not vout. An ending other than -1 sets its channels.
   task automatic stalled_dump(int intg, int serial, bit raw, int key, int hold_key [4], int integrations,
-                              int corrected, int passed);
+                              int corrected, int passed, int ending = -1);
     string what = $sformatf("corrected dump of %0d with vout_ready low", intg);
     string counter = "DUMPS_CORRECTED";
     string other = "DUMPS_PASSED";
     int index;
+    int end_cycles = END_CYCLES;
     longint last;
     longint vout_before;
     logic [31:0] data;
@@ -2676,6 +2716,10 @@
       counter = "DUMPS_PASSED";
       other = "DUMPS_CORRECTED";
     end
+    if (ending >= 0) begin
+      what = $sformatf("corrected dump of %0d ending %s with vout_ready low", intg, ending_text(ending));
+      end_cycles = ENDING_FETCHES[ending] * FETCH_CYCLES;
+    end
 
     // Stall vout, then offer the dump
     for (int p = 0; p < 4; p++) begin
@@ -2688,12 +2732,16 @@
     add_dump(intg, key, raw ? UNCORRECTED : serial);
     index = dump_count - 1;
     dump_list[index].words = STALLED_WORDS;
+    if (ending >= 0) begin
+      dump_list[index].first_chan = ENDING_FIRST[ending];
+      dump_list[index].chan_words = ENDING_WORDS[ending];
+    end
     wait_dump_ended(index, 4000, what);
     last = dump_last_cycle;
     note($sformatf("%s: %0d visibilities taken, vin_last at cycle %0d", what, STALLED_WORDS, last));
 
     // Bank release, count and STATE
-    while (cycle < last + END_CYCLES) @(posedge clk_core);
+    while (cycle < last + end_cycles) @(posedge clk_core);
     read_reg(REG_STATE, data);
     if (data[8 + intg]) begin
       violation($sformatf("%s: STATE reads %08h %0d cycles after vin_last, still showing %0d awaiting its dump",
@@ -2710,7 +2758,7 @@
     end
 
     // Every link takes its held sample once bank and gains are ready
-    while (cycle < last + RESUME_CYCLES) @(posedge clk_core);
+    while (cycle < last + end_cycles + RESUME_CYCLES - END_CYCLES) @(posedge clk_core);
     for (int p = 0; p < 4; p++) begin
       if (watch_seen_key[p] != hold_key[p]) begin
         violation($sformatf("%s: smp%0d_ready still low %0d cycles after vin_last", what, p, cycle - last));
@@ -3132,6 +3180,181 @@
     wait_plans_done(FRAME_CYCLES);
   endtask
 
+  // Corrected dumps of done integrations into a stalled vout, one for each ending that the operand cache cannot
+  // hold at once, while the links wait for the dumped bank
+  task automatic test_dump_end_parity();
+    int hold_key [ENDINGS][4];
+    stim_seed = 1011;
+    quiet_bench();
+    reset_both();
+    reset_status_reference();
+    write_reg(REG_FRAMES, 32'd2);
+    for (int s = 0; s <= ENDINGS; s++) clear_serial(s);
+    for (int p = 0; p < 4; p++) begin
+      add_warm_up(p, 2);
+      add_frames(p, 2, 2, 0, ZERO_GAIN);
+      for (int k = 0; k < ENDINGS; k++) begin
+        add_frames(p, 2, 3 + k, 1 + k, k);
+        hold_key[k][p] = next_key[p];
+      end
+      add_run(p, 0, 7, 3 + ENDINGS, -1, ENDINGS);
+    end
+    start_links();
+    write_reg(REG_CONTROL, 32'd1);
+    note("dump end parity: run set, each dump comes once the next integration has ended and the links wait");
+
+    for (int k = 0; k < ENDINGS; k++) begin
+      int number = (2 + k) % 4;
+      for (int p = 0; p < 4; p++) wait_block_done(p, hold_key[k][p] - 1, 5 * FRAME_CYCLES);
+      core_cycles(600);
+      expect_reg(REG_STATE, 32'h100 << number, $sformatf("STATE with %0d awaiting its dump and the links held", number),
+                 32'hF00);
+      stalled_dump(number, k, 1'b0, 10 + k, hold_key[k], 2 + k, 1 + k, 0, k);
+    end
+    wait_plans_done(FRAME_CYCLES);
+    expect_all_status("at the end");
+    expect_counters(1 + ENDINGS, ENDINGS, 0, "at the end");
+  endtask
+
+  // Bound for a drop, which waits for no fetch and no update
+  localparam int DROP_CYCLES = 64;
+
+  // Offer a dump of a number that has not started right behind a dump whose queue vout holds, so that its first
+  // visibility waits at the boundary while the next integration becomes done, which must then be dropped
+  task automatic test_dump_held_drop();
+    int hold_key [4];
+    int resume_key [4];
+    int index;
+    int begun;
+    longint zero_ended [4];
+    longint last;
+    longint done_cycle;
+    longint rise_cycle;
+    longint ended = 0;
+    longint vout_before;
+    logic [31:0] data;
+    string what = "dump of 1 held at the boundary behind the dump of 2";
+    stim_seed = 1012;
+    quiet_bench();
+    reset_both();
+    reset_status_reference();
+    write_reg(REG_FRAMES, 32'd2);
+    for (int s = 0; s < 3; s++) clear_serial(s);
+    for (int p = 0; p < 4; p++) begin
+      add_warm_up(p, 2);
+      add_frames(p, 2, 2, 0, ZERO_GAIN);
+      add_frames(p, 2, 3, 1, 0);
+      hold_key[p] = next_key[p];
+      add_frames(p, 2, 0, 2, 1);
+      resume_key[p] = next_key[p];
+      watch_key[p] = resume_key[p];
+      add_run(p, 0, 7, 1, -1, 2);
+    end
+    start_links();
+    write_reg(REG_CONTROL, 32'd1);
+    note("dump held drop: run set, integrations 2 and 3 follow, the dumps come once the links wait for bank 0");
+
+    // 2 awaits its dump and 3 has ended everywhere
+    for (int p = 0; p < 4; p++) wait_block_done(p, hold_key[p] - 1, 5 * FRAME_CYCLES);
+    core_cycles(600);
+    expect_reg(REG_STATE, 32'h400, "STATE with 2 awaiting its dump and the links held", 32'hF00);
+    clear_status();
+
+    // Dump of 2 on one channel into a stalled vout, the dump of 1 right behind it
+    vout_limit = vout_passed;
+    core_cycles(4);
+    vout_before = vout_passed;
+    begun = dumps_begun;
+    add_dump(2, 20, 0);
+    dump_list[dump_count - 1].words = STALLED_WORDS;
+    add_dump(1, 21, UNCORRECTED);
+    index = dump_count - 1;
+    dump_list[index].words = PAIRS;
+    wait_dump_ended(index - 1, 4000, "dump of 2 with vout_ready low");
+    last = dump_last_cycle;
+    note($sformatf("dump of 2 with vout_ready low: %0d visibilities taken, vin_last at cycle %0d", STALLED_WORDS,
+                   last));
+
+    // 2 ends at its vin_last, and the sequencer takes the reports of 3
+    while (cycle < last + END_CYCLES) @(posedge clk_core);
+    read_reg(REG_STATE, data);
+    if (data[10]) begin
+      violation($sformatf("dump of 2 with vout_ready low: STATE reads %08h %0d cycles after vin_last, %s", data,
+                          cycle - last, "still showing 2 awaiting its dump"));
+    end
+    read_reg(REG_INTEGRATIONS, data);
+    while (data != 2 && cycle < last + DONE_CYCLES) begin
+      core_cycles(20);
+      read_reg(REG_INTEGRATIONS, data);
+    end
+    if (data != 2) begin
+      violation($sformatf("%s: INTEGRATIONS reads %0d %0d cycles after the vin_last of 2, expected 2", what, data,
+                          cycle - last));
+      return;
+    end
+    done_cycle = cycle;
+    note($sformatf("%s: 3 done %0d cycles after the vin_last of 2", what, done_cycle - last));
+
+    // 3 is dropped while the first visibility of 1 waits
+    core_cycles(DROP_CYCLES);
+    if (dump_taken != index + 1 || !dump_active || dumps_begun != begun + 1 || vout_passed != vout_before) begin
+      fail($sformatf("%s: the dump of 1 is not waiting at the boundary (%0d dumps begun, %0d visibilities left vout)",
+                     what, dumps_begun - begun, vout_passed - vout_before));
+    end
+    read_reg(REG_STATE, data);
+    if (data[11]) begin
+      violation($sformatf("%s: STATE reads %08h %0d cycles after 3 was done, so 3 still awaits its dump and %s", what,
+                          data, cycle - done_cycle, "was not dropped"));
+    end
+    read_reg(REG_STATUS, data);
+    if (!data[ST_DUMP_SKIPPED]) begin
+      violation($sformatf("%s: STATUS reads %08h %0d cycles after 3 was done, dump_skipped is clear", what, data,
+                          cycle - done_cycle));
+    end
+    status_expected[ST_DUMP_SKIPPED] = 1'b1;
+    expect_status(STATUS_ALL & ~(32'd1 << ST_VIS_SATURATION), {"with the ", what});
+    note($sformatf("%s: 3 dropped while vout_ready is low", what));
+
+    // Let vout go: the queue of 2 drains, then 1 passes whole and unchanged
+    vout_limit = -1;
+    rise_cycle = cycle;
+    wait_dump_ended(index, 4000, what);
+    while (vis_flight.size() > 0 && cycle < rise_cycle + 4000) @(posedge clk_core);
+    core_cycles(8);
+    if (vout_passed - vout_before != STALLED_WORDS + PAIRS) begin
+      violation($sformatf("%s: %0d visibilities left vout after vout_ready rose, not %0d", what,
+                          vout_passed - vout_before, STALLED_WORDS + PAIRS));
+    end
+    status_expected[ST_DUMP_UNCORRECTED] = 1'b1;
+    expect_counters(2, 1, 1, "after the dump of 1");
+    expect_all_status("after the dump of 1");
+    note($sformatf("%s: passed after vout_ready rose", what));
+
+    // The links go on from 0 to 1 in the bank that the drop released
+    for (int p = 0; p < 4; p++) begin
+      wait_block_done(p, resume_key[p] - 1, 3 * FRAME_CYCLES);
+      zero_ended[p] = block_last_cycle[p];
+      if (zero_ended[p] > ended) ended = zero_ended[p];
+    end
+    while (cycle < ended + RESUME_CYCLES) @(posedge clk_core);
+    for (int p = 0; p < 4; p++) begin
+      if (watch_seen_key[p] != resume_key[p]) begin
+        violation($sformatf("%s: smp%0d_ready still low %0d cycles after the last sample of 0, bank 1 still busy",
+                            what, p, cycle - zero_ended[p]));
+      end else begin
+        note($sformatf("%s: link %0d started 1 %0d cycles after its last sample of 0", what, p,
+                       watch_cycle[p] - zero_ended[p]));
+      end
+    end
+
+    // 0 is done and awaits its dump
+    wait_plans_done(FRAME_CYCLES);
+    wait_reg(REG_INTEGRATIONS, 32'd3, 32'hFFFFFFFF, DONE_CYCLES, "INTEGRATIONS once 0 is done");
+    expect_reg(REG_STATE, 32'h100, "STATE at the end, 0 awaiting its dump", 32'hF00);
+    expect_counters(3, 1, 1, "at the end");
+    expect_all_status("at the end");
+  endtask
+
   // ------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------
@@ -3140,7 +3363,8 @@
 
   // Tests of dump ends, dump boundaries and aborts, each with its own watchdog
   function automatic bit is_dump_test(string name);
-    return name == "abort_last_update" || name == "dump_boundary" || name == "dump_end_stall";
+    return name == "abort_last_update" || name == "dump_boundary" || name == "dump_end_stall" ||
+           name == "dump_end_parity" || name == "dump_held_drop";
   endfunction
 
   task automatic run_dump_test(string name);
@@ -3157,6 +3381,14 @@
         cycle_limit = cycle + 200000;
         test_dump_end_stall();
       end
+      "dump_end_parity": begin
+        cycle_limit = cycle + 300000;
+        test_dump_end_parity();
+      end
+      "dump_held_drop": begin
+        cycle_limit = cycle + 200000;
+        test_dump_held_drop();
+      end
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/design.json
+++ b/design.json
@@ -35,8 +35,9 @@
     "data": ["tests/cases"],
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=late_dump", "+test=start_skew", "+test=wrong_step", "+test=errors",
-                 "+test=stalls", "+test=core_reset", "+test=ctrl_reset +then=dump_boundary", "+test=resets",
-                 "+test=framing", "+test=missed +then=abort_last_update", "+test=queues +then=dump_end_stall"]
+                 "+test=stalls", "+test=core_reset", "+test=ctrl_reset +then=dump_boundary",
+                 "+test=resets +then=dump_end_parity", "+test=framing +then=dump_held_drop",
+                 "+test=missed +then=abort_last_update", "+test=queues +then=dump_end_stall"]
   },
   "spec": "doc/specification.rst",
   "model": "model/rfi_model.py",
