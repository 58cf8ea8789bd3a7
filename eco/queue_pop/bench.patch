--- a/tests/mmc_top_tb.sv
+++ b/tests/mmc_top_tb.sv
@@ -2226,19 +2226,19 @@
     $display("fail_count: STATUS counts a group whose last word is taken up to edge %0d", last_counted);
     expect_held("fail_count: after the STATUS trials");
 
-    // Full queue: a group in the read's execute cycle is lost whole, one in
-    // its removal cycle or later finds one entry
+    // Full queue: a group in the read's execute cycle or later finds the
+    // entry that the read frees, and a group that meets no read is lost whole
     clear_events(32'hff);
-    timed_page(REG_FAIL_QUEUE, last_counted + 1, 1'b0, seed, word, page, data);
+    timed_page(REG_FAIL_QUEUE, last_counted + 1, 1'b1, seed, word, page, data);
     expect_held("fail_count: full queue, group in the execute cycle of a read");
     reg_expect_bits(REG_EVENTS, 32'h1 << EV_FAIL_LOST, 32'h1 << EV_FAIL_LOST,
                     "fail_count: EVENTS.FAIL_LOST after a group met a full queue");
     send_page(seed, word, page);
-    expect_held("fail_count: full queue after a group filled the last entry");
+    expect_held("fail_count: full queue after a group that met no read");
     timed_page(REG_FAIL_QUEUE, last_counted + 2, 1'b1, seed, word, page, data);
-    expect_held("fail_count: full queue, group in the removal cycle of a read");
+    expect_held("fail_count: full queue, group in the cycle after the execute cycle of a read");
     timed_page(REG_FAIL_QUEUE, last_counted + 3, 1'b1, seed, word, page, data);
-    expect_held("fail_count: full queue, group after the removal of a read");
+    expect_held("fail_count: full queue, group two cycles after the execute cycle of a read");
     timed_page(REG_STATUS, last_counted, 1'b0, seed, word, page, data);
     if ((data & ST_FAIL_BITS) !== fail_bits(FAIL_ENTRIES)) begin
       fail($sformatf("fail_count: STATUS %h after a group met a full queue", data));
@@ -2247,9 +2247,9 @@
     // Reads that meet a group with room: the count moves once, by three
     drain_to(2, "fail_count: drain to two");
     timed_page(REG_FAIL_QUEUE, last_counted + 2, 1'b1, seed, word, page, data);
-    expect_held("fail_count: group in the removal cycle of a read, two held");
+    expect_held("fail_count: group in the cycle after the execute cycle of a read, two held");
     timed_page(REG_FAIL_QUEUE, last_counted + 1, 1'b1, seed, word, page, data);
-    expect_held("fail_count: group in the execute cycle of a read, five held");
+    expect_held("fail_count: group in the execute and removal cycle of a read, five held");
     drain_to(0, "fail_count: drain after the reads with room");
     timed_page(REG_FAIL_QUEUE, last_counted + 1, 1'b1, seed, word, page, data);
     expect_held("fail_count: group in the execute cycle of a read of the empty queue");
@@ -2332,6 +2332,268 @@
     $display("fail_count: %0d STATUS reads checked", status_reads);
   endtask
 
+  // ================================================================ queue pop model
+  // FAIL_QUEUE exactly, oldest first. Reports of one cycle enter in channel
+  // order while entries are free, so the lowest channels are the ones kept.
+  logic [31:0] queue_expected [$];
+  bit          queue_lost;
+  int          queue_reads;
+
+  // Ways 0 to 5 of block group 5 report on all four channels, ways 6 and 7
+  // on channel 2 alone
+  function automatic logic [3:0] pop_channels(int page);
+    return (way_of(page) < 6) ? 4'b1111 : 4'b0100;
+  endfunction
+
+  function automatic string pop_kind(logic [3:0] channels);
+    return (channels == 4'b1111) ? "a group" : "a single report";
+  endfunction
+
+  function automatic void queue_enter(int page);
+    logic [3:0] channels;
+    channels = pop_channels(page);
+    for (int channel = 0; channel < 4; channel++) begin
+      if (channels[channel] && queue_expected.size() < FAIL_ENTRIES) begin
+        queue_expected.push_back(fail_report(CODE_UNMAPPED, KIND_PROGRAM, channel, page));
+      end else if (channels[channel]) begin
+        queue_lost = 1'b1;
+      end
+    end
+  endfunction
+
+  function automatic void queue_check(logic [31:0] value, string what);
+    logic [31:0] head;
+    head = 32'h0;
+    if (queue_expected.size() > 0) begin
+      head = queue_expected.pop_front();
+    end
+    queue_reads++;
+    if (value !== head) begin
+      fail($sformatf("%s: FAIL_QUEUE read %h, expected %h", what, value, head));
+    end
+  endfunction
+
+  task automatic queue_drain(int held, string what);
+    logic [31:0] value;
+    while (queue_expected.size() > held) begin
+      reg_read(REG_FAIL_QUEUE, value);
+      queue_check(value, what);
+    end
+    reg_expect_bits(REG_STATUS, ST_FAIL_BITS, fail_bits(queue_expected.size()), what);
+  endtask
+
+  // ================================================================ queue pop pages
+  // Every page starts once the pages before it are complete. A channel's
+  // reports come out behind the commands in its lane, so a page would
+  // otherwise report out of page order behind the programs of mapped
+  // channels, and the stream could stall its timed last word.
+  task automatic pop_settle(string what);
+    logic [31:0] value;
+    longint      start;
+    start = cycle;
+    forever begin
+      reg_read(REG_OLDEST_PAGE, value);
+      if (value[31] == 1'b0) begin
+        break;
+      end
+      if (cycle - start > 8 * T_BUS) begin
+        fatal($sformatf("%s: OLDEST_PAGE %h after %0d cycles", what, value, cycle - start));
+      end
+    end
+  endtask
+
+  task automatic pop_send(int unsigned seed, ref longint word, ref int page, input bit last);
+    pop_settle($sformatf("queue_pop: page %0d", page));
+    source.send(seed, word, STRIPE_WORDS, last);
+    word += STRIPE_WORDS;
+    queue_enter(page);
+    page++;
+  endtask
+
+  // Sends pages until the next one reports on the given channels with the
+  // given number of reports held. Reports are read out ahead of each page
+  // so that none is lost.
+  task automatic pop_advance(logic [3:0] channels, int held, int unsigned seed, ref longint word, ref int page,
+                             input string what);
+    int target;
+    int reports;
+    reports = 0;
+    target  = page;
+    while (pop_channels(target) != channels || queue_expected.size() + reports < held) begin
+      reports += $countones(pop_channels(target));
+      target++;
+    end
+    while (page < target) begin
+      queue_drain((held > reports) ? held - reports : 0, what);
+      reports -= $countones(pop_channels(page));
+      pop_send(seed, word, page, 1'b0);
+    end
+    queue_drain(held, what);
+  endtask
+
+  task automatic pop_timed(logic [11:0] address, int delta, int unsigned seed, ref longint word, ref int page,
+                           output logic [31:0] data);
+    int taken;
+    pop_settle($sformatf("queue_pop: page %0d", page));
+    source.send(seed, word, STRIPE_WORDS - 1, 1'b0);
+    word += STRIPE_WORDS - 1;
+    timed_read(address, delta, seed, word, 1'b0, data, taken);
+    word++;
+    if (taken != delta) begin
+      fatal($sformatf("queue_pop: last word of page %0d taken at edge %0d, not %0d", page, taken, delta));
+    end
+  endtask
+
+  // ================================================================ queue pop steps
+  // STATUS reads with the last word of a page taken at edges first to last
+  // after the reference. Returns the last edge whose reports the read counts,
+  // the edge that places them in the cycle before a read's execute cycle.
+  task automatic pop_calibrate(logic [3:0] channels, int first, int last, int unsigned seed, ref longint word,
+                               ref int page, output int last_counted);
+    logic [31:0] data;
+    int          size;
+    int          held;
+    int          held_before;
+    bit          counted [int];
+    size = $countones(channels);
+    for (int delta = first; delta <= last; delta++) begin
+      pop_advance(channels, FAIL_ENTRIES - size, seed, word, page, "queue_pop: calibration");
+      held_before = queue_expected.size();
+      pop_timed(REG_STATUS, delta, seed, word, page, data);
+      queue_enter(page);
+      page++;
+      held = int'(data[12:8]);
+      counted[delta] = (held == held_before + size);
+      if (held != held_before && held != held_before + size) begin
+        fail($sformatf("queue_pop: FAIL_COUNT %0d while %s enters at %0d held", held, pop_kind(channels),
+                       held_before));
+      end
+    end
+    last_counted = first - 1;
+    for (int delta = first; delta <= last; delta++) begin
+      if (counted[delta] && last_counted == delta - 1) begin
+        last_counted = delta;
+      end else if (counted[delta]) begin
+        fail($sformatf("queue_pop: %s taken at edge %0d counted, but not at an earlier edge", pop_kind(channels),
+                       delta));
+      end
+    end
+    if (last_counted < first || last_counted == last) begin
+      fatal($sformatf("queue_pop: the count of %s did not step within edges %0d to %0d", pop_kind(channels), first,
+                      last));
+    end
+    $display("queue_pop: STATUS counts %s whose last word is taken up to edge %0d", pop_kind(channels), last_counted);
+  endtask
+
+  function automatic string cycle_name(int offset);
+    if (offset < 0) begin
+      return $sformatf("%0d cycles before the execute cycle", -offset);
+    end else if (offset > 0) begin
+      return $sformatf("%0d cycles after the execute cycle", offset);
+    end
+    return "in the execute cycle";
+  endfunction
+
+  // A read of the full queue with the reports of a page entering offset
+  // cycles after the read's execute cycle, which is one edge after the last
+  // counted edge. From offset 0 on the read has freed its entry when they
+  // enter. The reports are read back while later pages are sent and at the
+  // end of the run.
+  task automatic pop_trial(logic [3:0] channels, int offset, int last_counted, int unsigned seed, ref longint word,
+                           ref int page);
+    logic [31:0] data;
+    int unsigned errors_before;
+    string       what;
+    what = $sformatf("queue_pop: full queue, %s %s", pop_kind(channels), cycle_name(offset));
+    pop_advance(channels, FAIL_ENTRIES, seed, word, page, what);
+    errors_before = errors;
+    clear_events(32'h1 << EV_FAIL_LOST);
+    queue_lost = 1'b0;
+    reg_expect_bits(REG_EVENTS, 32'h1 << EV_FAIL_LOST, 32'h0, {what, ": EVENTS.FAIL_LOST before the read"});
+    pop_timed(REG_FAIL_QUEUE, last_counted + 1 + offset, seed, word, page, data);
+    if (offset >= 0) begin
+      queue_check(data, what);
+      queue_enter(page);
+    end else begin
+      queue_enter(page);
+      queue_check(data, what);
+    end
+    page++;
+    reg_expect_bits(REG_STATUS, ST_FAIL_BITS, fail_bits(queue_expected.size()), {what, ": STATUS.FAIL_COUNT"});
+    reg_expect_bits(REG_EVENTS, 32'h1 << EV_FAIL_LOST, 32'(queue_lost) << EV_FAIL_LOST,
+                    {what, ": EVENTS.FAIL_LOST"});
+
+    // After a mismatch the queue is emptied unchecked and the model starts
+    // again, so that the later trials are judged on their own
+    if (errors != errors_before) begin
+      for (int read_index = 0; read_index <= FAIL_ENTRIES; read_index++) begin
+        reg_read(REG_FAIL_QUEUE, data);
+      end
+      queue_expected.delete();
+    end
+  endtask
+
+  // ================================================================ queue pop run
+  // Reads of a full FAIL_QUEUE met by a group of four reports or by one
+  // report, at each edge around the read's execute cycle
+  task automatic run_queue_pop();
+    int unsigned seed;
+    longint      word;
+    int          page;
+    int          group_edge;
+    int          single_edge;
+    int          group_trials;
+    int          single_trials;
+
+    default_busy_registers();
+    flash_ready_mode(PHY_ALWAYS);
+    queue_expected.delete();
+    queue_lost    = 1'b0;
+    queue_reads   = 0;
+    group_trials  = 0;
+    single_trials = 0;
+    for (int way = 0; way < 8; way++) begin
+      unmap_block(40 + way, pop_channels(5 * 1024 + way));
+    end
+    start_up(0, 20000);
+    clear_events(32'hff);
+
+    seed = 32'h0000fd01;
+    word = 0;
+    page = 5 * 1024;
+    source.session_open = 1'b1;
+    reg_write(REG_START_PAGE, page);
+    reg_write(REG_SESSION, OP_RECORD);
+
+    // The single reports are calibrated only around the step of the groups,
+    // because each of their pages waits for the programs of three channels.
+    pop_calibrate(4'b1111, -4, 3, seed, word, page, group_edge);
+    pop_calibrate(4'b0100, group_edge - 1, group_edge + 2, seed, word, page, single_edge);
+
+    // A group two cycles before the read's execute cycle to two cycles after
+    for (int offset = -2; offset <= 2; offset++) begin
+      pop_trial(4'b1111, offset, group_edge, seed, word, page);
+      group_trials++;
+    end
+
+    // One report in the cycle before the execute cycle to the cycle after
+    for (int offset = -1; offset <= 1; offset++) begin
+      pop_trial(4'b0100, offset, single_edge, seed, word, page);
+      single_trials++;
+    end
+
+    // Session end
+    pop_advance(pop_channels(page), FAIL_ENTRIES - $countones(pop_channels(page)), seed, word, page,
+                "queue_pop: before the last page");
+    pop_send(seed, word, page, 1'b1);
+    wait_event(EV_SESSION_DONE, 8 * T_BUS, "queue_pop: session end");
+    queue_drain(0, "queue_pop: drain after the session");
+    reg_expect(REG_FAIL_QUEUE, 32'h0, "queue_pop: FAIL_QUEUE when empty");
+    reg_expect_bits(REG_EVENTS, 32'h1 << EV_FAIL_LOST, 32'h0, "queue_pop: EVENTS.FAIL_LOST at the end");
+    $display("queue_pop: %0d groups and %0d single reports met a read of a full queue, %0d reports read back in order",
+             group_trials, single_trials, queue_reads);
+  endtask
+
   // ================================================================ main
   // Each run sits in its own process, which keeps the simulators' compiled
   // processes small.
@@ -2352,6 +2614,8 @@
       "r1_r2_playback", "r3_session_ends", "r4_core_reset", "r5_resets",
       "r7_status_fail", "remap": watchdog_cycles = 1500000;
       "fail_count": watchdog_cycles = 400000;
+      "queue_pop":  watchdog_cycles = 400000;
+      "fail_queue": watchdog_cycles = 800000;
       default: fatal($sformatf("unknown test %s", test));
     endcase
     $display("test %s", test);
@@ -2448,6 +2712,24 @@
       run_done = 1'b1;
     end
   end
+
+  initial begin
+    wait (run_go);
+    if (test == "queue_pop") begin
+      run_queue_pop();
+      run_done = 1'b1;
+    end
+  end
+
+  // Both FAIL_QUEUE runs in one, fail_count first
+  initial begin
+    wait (run_go);
+    if (test == "fail_queue") begin
+      run_fail_count();
+      run_queue_pop();
+      run_done = 1'b1;
+    end
+  end
 
   // ================================================================ watchdog
   always @(posedge clk) begin
