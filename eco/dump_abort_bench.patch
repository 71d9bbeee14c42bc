--- a/tb/gastropod_rfi_tb.sv
+++ b/tb/gastropod_rfi_tb.sv
@@ -15,7 +15,7 @@
   localparam int UNCHECKED = -2;
   localparam int UNCORRECTED = -1;
   localparam int PLAN_BLOCKS = 1024;
-  localparam int PLAN_DUMPS = 16;
+  localparam int PLAN_DUMPS = 32;
   localparam int CASE_DUMPS = 8;
   localparam int DUMP_WORDS = PAIRS * CHANNELS;
   localparam logic [31:0] ID_VALUE = 32'h52464900 + LANES;
@@ -85,6 +85,8 @@
     longint trigger_samples;
     int delay;
     bit raw;
+    int words;
+    int held_correct;
   } dump_t;
 
   typedef struct {
@@ -572,6 +574,9 @@
   int restate_acc = -1;
   int restate_clean = ZERO_GAIN;
 
+  // Block on each link whose first sample the link process times
+  int watch_key [4] = '{default: -1};
+
   // Link state, written at the edge
   int plan_next [4] = '{default: 0};
   block_t current [4];
@@ -582,6 +587,9 @@
   longint gap_cycles [4] = '{default: 0};
   longint blocks_done [4] = '{default: 0};
   int last_key_done [4] = '{default: -1};
+  longint block_last_cycle [4] = '{default: -1};
+  int watch_seen_key [4] = '{default: -1};
+  longint watch_cycle [4] = '{default: -1};
   int restates_done = 0;
   int unsigned link_random [4] = '{32'h1B873593, 32'h85EBCA6B, 32'hC2B2AE35, 32'h27D4EB2F};
   sent_t in_flight [4][$];
@@ -601,11 +609,11 @@
     b.acc = acc;
     b.acc_last = acc_last;
     b.clean = clean;
-    if (plan_count[p] >= PLAN_BLOCKS) begin
+    if (plan_count[p] - plan_next[p] >= PLAN_BLOCKS) begin
       fail($sformatf("link %0d plan is full", p));
       return;
     end
-    plan[p][plan_count[p]] = b;
+    plan[p][plan_count[p] % PLAN_BLOCKS] = b;
     plan_count[p]++;
     next_key[p]++;
   endfunction
@@ -615,7 +623,9 @@
     int c = first;
     // Stop at a full plan. This bound also keeps Verilator from unrolling the loop at every call site, which made
     // the bench's C++ 22 MB and its build about 50 s.
-    for (; c <= last && plan_count[p] < PLAN_BLOCKS; c++) add_block(p, c, intg, acc, ends && c == last, clean);
+    for (; c <= last && plan_count[p] - plan_next[p] < PLAN_BLOCKS; c++) begin
+      add_block(p, c, intg, acc, ends && c == last, clean);
+    end
     if (c <= last) fail($sformatf("link %0d plan is full at channel %0d", p, c));
   endfunction
 
@@ -676,18 +686,23 @@
       link_random[p] = xorshift(link_random[p]);
       if (smp_valid[p] && smp_ready[p]) begin
         take_sample(p);
+        if (position[p] == 0 && current[p].key == watch_key[p]) begin
+          watch_seen_key[p] = watch_key[p];
+          watch_cycle[p] = cycle;
+        end
         position[p]++;
         if (position[p] == current[p].length) begin
           has_block[p] = 1'b0;
           blocks_done[p]++;
           last_key_done[p] = current[p].key;
+          block_last_cycle[p] = cycle;
         end
       end else if (smp_valid[p]) begin
         hold_cycles[p]++;
       end
       if (!has_block[p] && link_enable[p] && cycle >= link_start[p] && plan_next[p] < plan_count[p]) begin
-        if (vout_lasts >= plan[p][plan_next[p]].wait_dumps) begin
-          current[p] = plan[p][plan_next[p]];
+        if (vout_lasts >= plan[p][plan_next[p] % PLAN_BLOCKS].wait_dumps) begin
+          current[p] = plan[p][plan_next[p] % PLAN_BLOCKS];
           plan_next[p]++;
           position[p] = 0;
           has_block[p] = 1'b1;
@@ -790,6 +805,9 @@
   int dumps_allowed = PLAN_DUMPS;
   longint vout_limit = -1;
 
+  // A dump whose first visibility waited longer than this was held at the boundary, and takes held_correct
+  localparam int BOUNDARY_WAIT = 64;
+
   // Visibility state, written at the edge
   int dump_taken = 0;
   dump_t dump_now;
@@ -807,6 +825,9 @@
   longint vin_gaps = 0;
   longint dump_first_cycle = 0;
   longint dump_wait_cycles = 0;
+  longint dump_offer_cycle = 0;
+  longint dump_last_cycle = 0;
+  longint dump_inner_waits = 0;
   int dumps_begun = 0;
   longint vout_passed = 0;
   real vis_rate_min = 1.0e9;
@@ -823,6 +844,8 @@
     d.trigger_samples = trigger_samples;
     d.delay = delay;
     d.raw = raw;
+    d.words = DUMP_WORDS;
+    d.held_correct = correct;
     if (dump_count >= PLAN_DUMPS) begin
       fail("the dump list is full");
       return;
@@ -838,7 +861,7 @@
     vin_ant_a <= 3'(stim_pair_a(pair));
     vin_ant_b <= 3'(stim_pair_b(pair));
     vin_intg <= 2'(dump_now.intg);
-    vin_last <= (dump_word == DUMP_WORDS - 1);
+    vin_last <= (dump_word == dump_now.words - 1);
     vin_data <= stim_vis(stim_seed, dump_now.key, dump_chan, pair, dump_chan == dump_now.loud_chan);
   endfunction
 
@@ -850,6 +873,7 @@
     end
     if (vin_valid && vin_ready && dump_active) begin
       vis_t v;
+      if (dump_word == 0 && dump_wait_cycles > BOUNDARY_WAIT) dump_now.correct = dump_now.held_correct;
       v.data = vin_data;
       v.chan = vin_chan;
       v.ant_a = vin_ant_a;
@@ -871,15 +895,17 @@
       end
       if (vin_last) begin
         real rate;
-        rate = 118.0 * real'(DUMP_WORDS) / real'(cycle - dump_first_cycle + 1);
+        rate = 118.0 * real'(dump_now.words) / real'(cycle - dump_first_cycle + 1);
         if ((dump_now.correct >= 0 || dump_now.expected_base >= 0) && rate < vis_rate_min) vis_rate_min = rate;
         note($sformatf("dump %0d (number %0d) in: %0d cycles from the first to the last visibility, %0d before the first",
                        dump_now.key, dump_now.intg, cycle - dump_first_cycle + 1, dump_wait_cycles));
+        dump_last_cycle = cycle;
         dump_active = 1'b0;
       end
     end else if (vin_valid) begin
       vin_hold_cycles++;
       if (dump_word == 0) dump_wait_cycles++;
+      else if (dump_active) dump_inner_waits++;
     end
     if (!dump_active && dump_taken < dump_count && dump_taken < dumps_allowed) begin
       if (transfers[dump_list[dump_taken].trigger_link] >= dump_list[dump_taken].trigger_samples) begin
@@ -894,6 +920,8 @@
           dump_position = 0;
           dump_word = 0;
           dump_wait_cycles = 0;
+          dump_inner_waits = 0;
+          dump_offer_cycle = cycle;
         end
       end
     end
@@ -2570,9 +2598,569 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Dump ends, dump boundaries and aborts in an integration's last updates
+  // ------------------------------------------------------------------
+
+  // Report a broken dump or abort rule as an assertion error and a bench failure
+  function automatic void violation(string message);
+    fail(message);
+    $error("%s", message);
+  endfunction
+
+  // Wait until dump list entry index has taken its last visibility
+  task automatic wait_dump_ended(int index, int limit, string what);
+    longint start = cycle;
+    while (dump_taken <= index || (dump_taken == index + 1 && dump_active)) begin
+      @(posedge clk_core);
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: %0d of %0d visibilities taken after %0d cycles", what,
+                       (dump_taken == index + 1) ? dump_word : 0, dump_list[index].words, limit));
+        return;
+      end
+    end
+  endtask
+
+  task automatic reset_status_reference();
+    status_expected = 32'd0;
+    ref_zero_base = ref_zero_count;
+    beam_clamp_base = beam_clamps;
+    vis_clamp_base = vis_clamps;
+  endtask
+
+  // Full-rate links and visibilities, and idle links, after whatever test came before
+  task automatic quiet_bench();
+    for (int p = 0; p < 4; p++) begin
+      gap_percent[p] = 0;
+      watch_key[p] = -1;
+      drop_plan(p);
+    end
+    vin_gap_percent = 0;
+    vout_stall_percent = 0;
+    vin_hold_chan = -1;
+    vout_limit = -1;
+    axi_skew = 0;
+    axi_ready_percent = 0;
+    hash_loaded = 1'b0;
+    modes_from_case = 1'b0;
+    dumps_allowed = PLAN_DUMPS;
+    wait_plans_done(4 * FRAME_CYCLES);
+    wait_dumps_done(2 * DUMP_WORDS);
+  endtask
+
+  // Visibilities that the corrector takes while vout_ready is low: its output queue and its input queue
+  localparam int STALLED_WORDS = 12;
+
+  // Bounds from a dump's vin_last, with vout_ready low throughout. The corrector's last operand fetch, eight
+  // words and a reciprocal, takes about 40 cycles, so release, count and STATE get 64. The links also wait for
+  // channel 0's gains of the next integration in all four partitions, four sequencer updates after it resumes
+  // (160 cycles with vout_ready high), so they get 400. All 256 updates (about 9,900 cycles) get 16,000.
+  localparam int END_CYCLES = 64;
+  localparam int RESUME_CYCLES = 400;
+  localparam int DONE_CYCLES = 16000;
+
+  // Offer a short dump of a done integration into a stalled vout while the links wait for its bank,
+  // and check that its end follows vin_last and not vout
+  task automatic stalled_dump(int intg, int serial, bit raw, int key, int hold_key [4], int integrations,
+                              int corrected, int passed);
+    string what = $sformatf("corrected dump of %0d with vout_ready low", intg);
+    string counter = "DUMPS_CORRECTED";
+    string other = "DUMPS_PASSED";
+    int index;
+    longint last;
+    longint vout_before;
+    logic [31:0] data;
+
+    // Choose the names with if, because Verilator pads a string literal that ?: selects with spaces
+    if (raw) begin
+      what = $sformatf("raw dump of %0d with vout_ready low", intg);
+      counter = "DUMPS_PASSED";
+      other = "DUMPS_CORRECTED";
+    end
+
+    // Stall vout, then offer the dump
+    for (int p = 0; p < 4; p++) begin
+      watch_key[p] = hold_key[p];
+      if (!(smp_valid[p] && !smp_ready[p])) fail($sformatf("link %0d is not held before the %s", p, what));
+    end
+    vout_limit = vout_passed;
+    core_cycles(4);
+    vout_before = vout_passed;
+    add_dump(intg, key, raw ? UNCORRECTED : serial);
+    index = dump_count - 1;
+    dump_list[index].words = STALLED_WORDS;
+    wait_dump_ended(index, 4000, what);
+    last = dump_last_cycle;
+    note($sformatf("%s: %0d visibilities taken, vin_last at cycle %0d", what, STALLED_WORDS, last));
+
+    // Bank release, count and STATE
+    while (cycle < last + END_CYCLES) @(posedge clk_core);
+    read_reg(REG_STATE, data);
+    if (data[8 + intg]) begin
+      violation($sformatf("%s: STATE reads %08h %0d cycles after vin_last, still showing %0d awaiting its dump",
+                          what, data, cycle - last, intg));
+    end
+    read_reg(raw ? REG_DUMPS_PASSED : REG_DUMPS_CORRECTED, data);
+    if (data != (raw ? passed : corrected)) begin
+      violation($sformatf("%s: %s reads %0d %0d cycles after vin_last, expected %0d", what, counter, data,
+                          cycle - last, raw ? passed : corrected));
+    end
+    read_reg(raw ? REG_DUMPS_CORRECTED : REG_DUMPS_PASSED, data);
+    if (data != (raw ? corrected : passed)) begin
+      violation($sformatf("%s: %s reads %0d, expected %0d", what, other, data, raw ? corrected : passed));
+    end
+
+    // Every link takes its held sample once bank and gains are ready
+    while (cycle < last + RESUME_CYCLES) @(posedge clk_core);
+    for (int p = 0; p < 4; p++) begin
+      if (watch_seen_key[p] != hold_key[p]) begin
+        violation($sformatf("%s: smp%0d_ready still low %0d cycles after vin_last", what, p, cycle - last));
+      end else begin
+        note($sformatf("%s: link %0d resumed %0d cycles after vin_last", what, p, watch_cycle[p] - last));
+        if (watch_cycle[p] <= last) fail($sformatf("%s: link %0d resumed before vin_last", what, p));
+      end
+    end
+
+    // The sequencer takes the next integration's reports
+    read_reg(REG_INTEGRATIONS, data);
+    while (data != integrations && cycle < last + DONE_CYCLES) begin
+      core_cycles(100);
+      read_reg(REG_INTEGRATIONS, data);
+    end
+    if (data != integrations) begin
+      violation($sformatf("%s: INTEGRATIONS reads %0d %0d cycles after vin_last, expected %0d", what, data,
+                          cycle - last, integrations));
+    end else begin
+      note($sformatf("%s: INTEGRATIONS reached %0d within %0d cycles of vin_last", what, integrations, cycle - last));
+    end
+    if (vout_passed != vout_before) fail($sformatf("%s: vout_ready was not held low", what));
+
+    // Let vout go; every visibility must leave, as the checker expects it
+    vout_limit = -1;
+    while (vis_flight.size() > 0 && cycle < last + DONE_CYCLES + 1000) @(posedge clk_core);
+    core_cycles(4);
+    if (vout_passed - vout_before != STALLED_WORDS) begin
+      violation($sformatf("%s: %0d visibilities left vout after vout_ready rose, not %0d", what,
+                          vout_passed - vout_before, STALLED_WORDS));
+    end
+    expect_counters(integrations, corrected, passed, {"after the ", what});
+    expect_all_status({"after the ", what});
+  endtask
+
+  // Dumps of done integrations into a stalled vout, corrected and raw, while the links wait for the dumped bank
+  task automatic test_dump_end_stall();
+    int hold_key [4];
+    int raw_hold_key [4];
+    stim_seed = 1010;
+    quiet_bench();
+    reset_both();
+    reset_status_reference();
+    write_reg(REG_FRAMES, 32'd2);
+    for (int s = 0; s < 4; s++) clear_serial(s);
+    for (int p = 0; p < 4; p++) begin
+      add_warm_up(p, 2);
+      add_frames(p, 2, 2, 0, ZERO_GAIN);
+      add_frames(p, 2, 3, 1, 0);
+      hold_key[p] = next_key[p];
+      add_frames(p, 2, 0, 2, 1);
+      raw_hold_key[p] = next_key[p];
+      add_run(p, 0, 7, 1, -1, 2);
+    end
+    start_links();
+    write_reg(REG_CONTROL, 32'd1);
+    note("dump end: run set, integrations 2 and 3 follow, the dump of 2 comes once the links wait for bank 0");
+
+    // Corrected dump of 2 once 3 has ended
+    for (int p = 0; p < 4; p++) wait_block_done(p, hold_key[p] - 1, 5 * FRAME_CYCLES);
+    core_cycles(600);
+    expect_reg(REG_STATE, 32'h400, "STATE with 2 awaiting its dump and the links held", 32'hF00);
+    stalled_dump(2, 0, 1'b0, 0, hold_key, 2, 1, 0);
+
+    // Raw dump of 3 once 0 has ended
+    write_reg(REG_CONTROL, 32'd3);
+    for (int p = 0; p < 4; p++) wait_block_done(p, raw_hold_key[p] - 1, 3 * FRAME_CYCLES);
+    core_cycles(600);
+    expect_reg(REG_STATE, 32'h800, "STATE with 3 awaiting its dump and the links held", 32'hF00);
+    stalled_dump(3, 1, 1'b1, 1, raw_hold_key, 3, 1, 1);
+    wait_plans_done(FRAME_CYCLES);
+    expect_all_status("at the end");
+    expect_counters(3, 1, 1, "at the end");
+  endtask
+
+  // Offsets of the abort's CONTROL write from the last sample of an integration, in core cycles
+  localparam int ABORT_FIRST = 110;
+  localparam int ABORT_LAST = 190;
+  localparam int ABORT_STEP = 10;
+  localparam logic [31:0] ABORT_STATUS = (32'd1 << ST_ABORTED) | (32'd1 << ST_DUMP_UNCORRECTED) |
+                                         (32'd1 << ST_DUMP_SKIPPED) | (32'd1 << ST_START_MISSED) |
+                                         (32'd1 << ST_STEP_ERROR);
+
+  // Offsets of a partition's faulty step from the last sample of an integration, in core cycles. A fault
+  // 141 to 181 cycles after that sample falls between the fourth channel 63 report and the end of its updates.
+  localparam int FAULT_FIRST = 131;
+  localparam int FAULT_LAST = 191;
+  localparam int FAULT_STEP = 10;
+
+  // A block added to an idle link sends its first sample in the next cycle
+  localparam int FAULT_LEAD = 1;
+
+  // Once next is armed, only number may be done, and only if it was done before the abort. A dump of next,
+  // offered before next has started anywhere, must then pass.
+  task automatic check_armed_dump(string when, int number, int next, bit done_first, int integrations, int passed,
+                                  int key, int start_key, logic [31:0] status_mask);
+    logic [31:0] awaiting = done_first ? 32'd1 << (8 + number) : 32'd0;
+    logic [31:0] data;
+
+    // The armed number is not done, and nothing else changed
+    read_reg(REG_STATE, data);
+    if (data[8 + next]) begin
+      violation($sformatf("%s: once %0d is armed, STATE reads %08h and shows it done and awaiting its dump before it started",
+                          when, next, data));
+    end else if ((data & 32'hF7F) != (awaiting | 32'h10 | (32'(next) << 5))) begin
+      violation($sformatf("%s: STATE reads %08h with the start on %0d armed", when, data, next));
+    end
+    read_reg(REG_INTEGRATIONS, data);
+    if (data != integrations) begin
+      violation($sformatf("%s: INTEGRATIONS reads %0d with the start on %0d armed, expected %0d; no integration was done",
+                          when, data, next, integrations));
+    end
+
+    // A dump of the armed number passes unchanged before it starts
+    add_dump(next, key, UNCORRECTED);
+    dump_list[dump_count - 1].words = PAIRS;
+    wait_dump_ended(dump_count - 1, 2000, $sformatf("%s: dump of %0d", when, next));
+    if (has_block[0] && current[0].key >= start_key || last_key_done[0] >= start_key) begin
+      fail($sformatf("%s: the dump of %0d ended after %0d had started", when, next, next));
+    end
+    while (vis_flight.size() > 0) @(posedge clk_core);
+    status_expected[ST_DUMP_UNCORRECTED] = 1'b1;
+    if (done_first) status_expected[ST_DUMP_SKIPPED] = 1'b1;
+    core_cycles(8);
+    read_reg(REG_DUMPS_PASSED, data);
+    if (data != passed) begin
+      violation($sformatf("%s: DUMPS_PASSED reads %0d after the dump of %0d, which had not started, expected %0d",
+                          when, data, next, passed));
+    end
+    expect_status(status_mask, {when, ", after the dump of the armed number"});
+    expect_counters(integrations, 0, passed, {when, ", after the dump of the armed number"});
+    expect_reg(REG_STATE, 32'h10 | (32'(next) << 5), {"STATE after the dump, ", when}, 32'hF7F);
+    clear_status();
+    if (done_first) note($sformatf("%s: it was done first, the dump of %0d passed", when, next));
+    else note($sformatf("%s: it was aborted, the dump of %0d passed", when, next));
+  endtask
+
+  // Clear run while the sequencer writes the updates of an integration's last reports, then arm again
+  // and pass a dump of the new start before it has started. Then let one partition abort on its own
+  // faulty step in the same place, while run stays set.
+  task automatic test_abort_last_update();
+    int number = 2;
+    int integrations = 0;
+    int passed = 0;
+    int last_key [4];
+    int start_key [4];
+    logic [31:0] data;
+    int resp;
+    stim_seed = 1008;
+    quiet_bench();
+    reset_both();
+    reset_status_reference();
+    write_reg(REG_FRAMES, 32'd2);
+    for (int p = 0; p < 4; p++) begin
+      add_warm_up(p, number);
+      add_frames(p, 2, number, -1, UNCHECKED);
+      last_key[p] = next_key[p] - 1;
+    end
+    start_links();
+    write_reg(REG_CONTROL, 32'd1);
+    note($sformatf("abort sweep: run set, integration %0d starts, run is cleared %0d to %0d cycles after its last sample",
+                   number, ABORT_FIRST, ABORT_LAST));
+
+    for (int offset = ABORT_FIRST; offset <= ABORT_LAST; offset += ABORT_STEP) begin
+      int next = (number + 3) % 4;
+      longint ended = 0;
+      bit done_first;
+      string when = $sformatf("run cleared %0d cycles after the last sample of %0d", offset, number);
+
+      // Clear run while the last reports are served
+      for (int p = 0; p < 4; p++) wait_block_done(p, last_key[p], 3 * FRAME_CYCLES);
+      for (int p = 0; p < 4; p++) if (block_last_cycle[p] > ended) ended = block_last_cycle[p];
+      if (cycle >= ended + offset) fail($sformatf("%s: the bench reached the offset too late", when));
+      while (cycle < ended + offset) @(posedge clk_core);
+      start_write(REG_CONTROL, 32'd0);
+      finish_write(resp);
+      if (resp != RESP_OKAY) fail($sformatf("%s: the write answered %0d", when, resp));
+      core_cycles(3000);
+
+      // Either the abort ended the integration, or it was done just before and awaits its dump
+      read_reg(REG_INTEGRATIONS, data);
+      done_first = data == integrations + 1;
+      if (data != integrations && !done_first) begin
+        violation($sformatf("%s: INTEGRATIONS reads %0d after the abort, expected %0d or %0d", when, data,
+                            integrations, integrations + 1));
+      end
+      if (done_first) integrations++;
+      read_reg(REG_STATE, data);
+      if ((data & 32'hF1F) != (done_first ? 32'd1 << (8 + number) : 32'd0)) begin
+        violation($sformatf("%s: STATE reads %08h after the abort with INTEGRATIONS at %0d", when, data,
+                            integrations));
+      end
+      status_expected[ST_ABORTED] = 1'b1;
+      expect_status(ABORT_STATUS, when);
+
+      // Restart the links two blocks before the next start, and arm it while the first is on link 0
+      for (int p = 0; p < 4; p++) begin
+        add_block(p, 62, number + 1, -1, 1'b0, UNCHECKED);
+        add_block(p, 63, number + 2, -1, 1'b0, UNCHECKED);
+        start_key[p] = next_key[p];
+        add_frames(p, 2, next, -1, UNCHECKED);
+        last_key[p] = next_key[p] - 1;
+      end
+      for (int p = 0; p < 4; p++) wait_block_started(p, start_key[p] - 2, 4000);
+      core_cycles(4);
+      write_reg(REG_CONTROL, 32'd1);
+
+      passed++;
+      check_armed_dump(when, number, next, done_first, integrations, passed, 2 * offset, start_key[0], ABORT_STATUS);
+      number = next;
+    end
+
+    note($sformatf("fault sweep: run stays set, one link faults at its step %0d to %0d cycles after the last sample",
+                   FAULT_FIRST, FAULT_LAST));
+    for (int offset = FAULT_FIRST; offset <= FAULT_LAST; offset += FAULT_STEP) begin
+      int round = (offset - FAULT_FIRST) / FAULT_STEP;
+      int link = round % 4;
+      bit framing = round % 2 == 1;
+      int carried = framing ? (number + 1) % 4 : (number + 3) % 4;
+      int next = ((link == 0 ? carried : number) + 2) % 4;
+      int fault_key = next_key[link];
+      int actual;
+      longint ended = 0;
+      bit done_first;
+      string when = "step error";
+
+      // Step to the next number on channel 1, or send channel 0 of the number before
+      for (int p = 0; p < 4; p++) wait_block_done(p, last_key[p], 3 * FRAME_CYCLES);
+      for (int p = 0; p < 4; p++) if (block_last_cycle[p] > ended) ended = block_last_cycle[p];
+      if (cycle >= ended + offset - FAULT_LEAD) fail($sformatf("the fault at %0d cycles came too late", offset));
+      while (cycle < ended + offset - FAULT_LEAD) @(posedge clk_core);
+      watch_key[link] = fault_key;
+      add_block(link, framing ? 1 : 0, carried, -1, 1'b0, UNCHECKED);
+      while (watch_seen_key[link] != fault_key && cycle < ended + offset + 1000) @(posedge clk_core);
+      actual = (watch_seen_key[link] == fault_key) ? int'(watch_cycle[link] - ended) : -1;
+      if (framing) when = "framing error";
+      when = $sformatf("%s on link %0d %0d cycles after the last sample of %0d", when, link, actual, number);
+      if (actual != offset) fail($sformatf("%s: the faulty sample was planned for %0d cycles", when, offset));
+
+      // The partition aborts, and the sequencer arms the next start by itself
+      wait_reg(REG_STATE, 32'h10 | (32'(next) << 5), 32'h7F, 2000, {"STATE after the ", when});
+      read_reg(REG_STATE, data);
+      done_first = data[8 + number];
+      if (done_first) integrations++;
+      status_expected[ST_ABORTED] = 1'b1;
+      status_expected[framing ? ST_FRAME_ERROR : ST_STEP_ERROR] = 1'b1;
+      passed++;
+      check_armed_dump(when, number, next, done_first, integrations, passed, 3 * offset + 1, next_key[0],
+                       ABORT_STATUS | (32'd1 << ST_FRAME_ERROR));
+
+      // Restart the links two blocks before the armed start, and clear the framing errors of that restart
+      for (int p = 0; p < 4; p++) begin
+        add_block(p, 62, next + 2, -1, 1'b0, UNCHECKED);
+        add_block(p, 63, next + 3, -1, 1'b0, UNCHECKED);
+        start_key[p] = next_key[p];
+        add_frames(p, 2, next, -1, UNCHECKED);
+        last_key[p] = next_key[p] - 1;
+      end
+      for (int p = 0; p < 4; p++) wait_block_started(p, start_key[p] + 1, 4000);
+      expect_reg(REG_STATE, 32'h0F | (32'(next) << 5), $sformatf("STATE once every partition has started %0d", next),
+                 32'h7F);
+      clear_status();
+      number = next;
+    end
+    for (int p = 0; p < 4; p++) drop_plan(p);
+    wait_plans_done(2000);
+  endtask
+
+  // Offsets of a dump's offer from partition 0's first sample of its integration, in core cycles
+  localparam int BOUNDARY_FIRST = -3;
+  localparam int BOUNDARY_LAST = 5;
+  localparam int BOUNDARY_WORDS = 40;
+  localparam int BOUNDARY_LEAD = 16;
+
+  // A pass may pause for a pipeline bubble, never for the integration
+  localparam int BOUNDARY_STALLS = 8;
+
+  // Offer the dump of m = n+1 at m's first sample, for each offset, and require one decision for the whole dump
+  task automatic test_dump_boundary();
+    int first_key [32];
+    int planned = 0;
+    int j = 1;
+    int integrations = 0;
+    int corrected = 0;
+    int passed = 0;
+    int offset_min = 1000;
+    int offset_max = -1000;
+    int key0;
+    longint base;
+    logic [31:0] data;
+    stim_seed = 1009;
+    quiet_bench();
+    reset_both();
+    reset_status_reference();
+    write_reg(REG_FRAMES, 32'd2);
+    base = transfers[0];
+    for (int p = 0; p < 4; p++) add_warm_up(p, 2);
+    key0 = next_key[0] - 2;
+
+    for (int offset = BOUNDARY_FIRST; offset <= BOUNDARY_LAST; offset++) begin
+      int n_number;
+      int m_number;
+      int index;
+      int begun;
+      int actual;
+      longint offered;
+      string when;
+
+      // Keep two integrations planned ahead
+      while (planned < j + 3) begin
+        clear_serial(planned % SERIALS);
+        first_key[planned] = next_key[0];
+        for (int p = 0; p < 4; p++) add_frames(p, 2, 2 + planned, planned % SERIALS, UNCHECKED);
+        planned++;
+      end
+      if (j == 1) begin
+        start_links();
+        write_reg(REG_CONTROL, 32'd1);
+        note($sformatf("dump boundary: run set, dumps offered %0d to %0d cycles from an integration's first sample",
+                       BOUNDARY_FIRST, BOUNDARY_LAST));
+      end
+      n_number = (1 + j) % 4;
+      m_number = (2 + j) % 4;
+
+      // Offer the dump of m near its first sample on link 0
+      watch_key[0] = first_key[j];
+      begun = dumps_begun;
+      add_dump(m_number, 100 + j, UNCORRECTED, 0,
+               base + longint'(first_key[j] - key0) * BLOCK_SAMPLES - BOUNDARY_LEAD,
+               BOUNDARY_LEAD + offset);
+      index = dump_count - 1;
+      dump_list[index].words = BOUNDARY_WORDS;
+      dump_list[index].held_correct = j % SERIALS;
+      while (dump_taken <= index) @(posedge clk_core);
+      offered = dump_offer_cycle + 1;
+      while (watch_seen_key[0] != first_key[j]) @(posedge clk_core);
+      actual = int'(offered - watch_cycle[0]);
+      if (actual < offset_min) offset_min = actual;
+      if (actual > offset_max) offset_max = actual;
+      when = $sformatf("dump of %0d offered %0d cycles from its first sample on link 0", m_number, actual);
+
+      // Wait for the first visibility, or for the hold at the boundary
+      while (dumps_begun == begun && cycle < offered + BOUNDARY_WAIT + 4) @(posedge clk_core);
+      if (dumps_begun != begun && dump_wait_cycles <= BOUNDARY_WAIT) begin
+
+        // Passed: the rest streams, and n, not yet done, is kept
+        while ((dump_taken == index + 1 && dump_active) && cycle < dump_first_cycle + BOUNDARY_WORDS + BOUNDARY_STALLS)
+          @(posedge clk_core);
+        if (dump_taken == index + 1 && dump_active) begin
+          violation($sformatf("%s: %0d of its %0d visibilities passed, then the next waited %0d cycles inside the dump",
+                              when, dump_word, BOUNDARY_WORDS, dump_inner_waits));
+          return;
+        end
+        if (dump_inner_waits > BOUNDARY_STALLS) begin
+          violation($sformatf("%s: the passed dump stalled for %0d cycles", when, dump_inner_waits));
+        end
+        passed++;
+        add_dump(n_number, 200 + j, (j - 1) % SERIALS);
+        dump_list[dump_count - 1].words = PAIRS;
+        wait_dump_ended(dump_count - 1, 4000, $sformatf("%s: dump of %0d", when, n_number));
+        while (vis_flight.size() > 0) @(posedge clk_core);
+        core_cycles(8);
+        integrations = j;
+        corrected++;
+        read_reg(REG_STATUS, data);
+        if (data[ST_DUMP_SKIPPED]) begin
+          violation($sformatf("%s: STATUS reads %08h, %0d was dropped though it was not done when the dump of %0d began",
+                              when, data, n_number, m_number));
+        end
+        status_expected[ST_DUMP_UNCORRECTED] = 1'b1;
+        note($sformatf("%s: passed whole, then the dump of %0d corrected", when, n_number));
+        j++;
+      end else begin
+
+        // Held: no visibility until m is done. n, done meanwhile, is dropped, or m could never be done.
+        bit seen_done = 1'b0;
+        while (dumps_begun == begun && cycle < offered + 3 * FRAME_CYCLES) begin
+          read_reg(REG_INTEGRATIONS, data);
+          if (data >= j + 1) seen_done = 1'b1;
+          if (dumps_begun == begun) core_cycles(40);
+        end
+        if (dumps_begun == begun) begin
+          read_reg(REG_STATE, data);
+          violation($sformatf("%s: held, and not taken %0d cycles after the offer (STATE %08h)", when,
+                              cycle - offered, data));
+          return;
+        end
+        if (!seen_done) begin
+          read_reg(REG_INTEGRATIONS, data);
+          if (data < j + 1) begin
+            violation($sformatf("%s: its first visibility was taken %0d cycles after the offer, before %0d was done",
+                                when, dump_first_cycle - offered, m_number));
+          end
+        end
+        wait_dump_ended(index, 4000, when);
+        corrected++;
+        add_dump(n_number, 200 + j, UNCORRECTED);
+        dump_list[dump_count - 1].words = PAIRS;
+        wait_dump_ended(dump_count - 1, 4000, $sformatf("%s: dump of %0d", when, n_number));
+        while (vis_flight.size() > 0) @(posedge clk_core);
+        core_cycles(8);
+        integrations = j + 1;
+        passed++;
+        status_expected[ST_DUMP_UNCORRECTED] = 1'b1;
+        status_expected[ST_DUMP_SKIPPED] = 1'b1;
+        note($sformatf("%s: held until %0d was done, then corrected; %0d was dropped", when, m_number, n_number));
+        j += 2;
+      end
+      expect_counters(integrations, corrected, passed, {"after the ", when});
+      expect_status(STATUS_ALL & ~(32'd1 << ST_VIS_SATURATION) & ~(32'd1 << ST_BEAM_SATURATION) & ~(32'd1 << ST_REF_ZERO),
+                    {"after the ", when});
+      clear_status();
+    end
+    if (offset_min > -1 || offset_max < 3) begin
+      fail($sformatf("the offers fell %0d to %0d cycles from the first sample, not across -1 to 3", offset_min,
+                     offset_max));
+    end
+    for (int p = 0; p < 4; p++) drop_plan(p);
+    wait_plans_done(FRAME_CYCLES);
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------
 
+  string then_name = "";
+
+  // Tests of dump ends, dump boundaries and aborts, each with its own watchdog
+  function automatic bit is_dump_test(string name);
+    return name == "abort_last_update" || name == "dump_boundary" || name == "dump_end_stall";
+  endfunction
+
+  task automatic run_dump_test(string name);
+    case (name)
+      "abort_last_update": begin
+        cycle_limit = cycle + 700000;
+        test_abort_last_update();
+      end
+      "dump_boundary": begin
+        cycle_limit = cycle + 700000;
+        test_dump_boundary();
+      end
+      "dump_end_stall": begin
+        cycle_limit = cycle + 200000;
+        test_dump_end_stall();
+      end
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     void'($value$plusargs("max_errors=%d", max_errors));
@@ -2607,10 +3195,19 @@
     end else if (test_name == "queues") begin
       cycle_limit = 200000;
       test_queues();
+    end else if (is_dump_test(test_name)) begin
+      run_dump_test(test_name);
     end else begin
       fail($sformatf("unknown test %s", test_name));
     end
 
+    // A second test in the same run, because the bench may have twelve runs only
+    if (errors == 0 && $value$plusargs("then=%s", then_name)) begin
+      test_name = then_name;
+      note($sformatf("test %s follows", test_name));
+      run_dump_test(test_name);
+    end
+
     note($sformatf("checked %0d beam samples (%0d against the reference, %0d blocks hashed), %0d visibilities (%0d compared), %0d register accesses",
                    samples_checked, samples_exact, blocks_hashed, vis_checked, vis_compared, regs_checked));
     note($sformatf("beam latency %0d to %0d cycles, link holds %0d %0d %0d %0d cycles, vin held %0d cycles",
--- a/design.json
+++ b/design.json
@@ -35,8 +35,8 @@
     "data": ["tests/cases"],
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=late_dump", "+test=start_skew", "+test=wrong_step", "+test=errors",
-                 "+test=stalls", "+test=core_reset", "+test=ctrl_reset", "+test=resets", "+test=framing",
-                 "+test=missed", "+test=queues"]
+                 "+test=stalls", "+test=core_reset", "+test=ctrl_reset +then=dump_boundary", "+test=resets",
+                 "+test=framing", "+test=missed +then=abort_last_update", "+test=queues +then=dump_end_stall"]
   },
   "spec": "doc/specification.rst",
   "model": "model/rfi_model.py",
