--- a/tests/mmc_tb_pkg.sv
+++ b/tests/mmc_tb_pkg.sv
@@ -59,6 +59,11 @@
   localparam int ST_BIST_DONE    = 3;
   localparam int ST_BIST_FAIL    = 4;
   localparam int ST_FAIL_PENDING = 5;
+  localparam int ST_FAIL_COUNT   = 8;
+
+  // FAIL_PENDING and FAIL_COUNT, and the most reports FAIL_QUEUE holds
+  localparam logic [31:0] ST_FAIL_BITS = 32'h00001f20;
+  localparam int          FAIL_ENTRIES = 16;
 
   localparam int CODE_STATUS_FAIL = 1;
   localparam int CODE_DIE_DEAD    = 2;
@@ -101,6 +106,10 @@
     return {valid, die[2:0], block[11:0]};
   endfunction
 
+  function automatic logic [31:0] fail_bits(int held);
+    return (32'(held) << ST_FAIL_COUNT) | (32'(held != 0) << ST_FAIL_PENDING);
+  endfunction
+
   function automatic logic [31:0] fail_report(int code, int kind, int channel, int page);
     return {1'b1, 1'b0, code[1:0], kind[1:0], channel[1:0], 7'd0, page[16:0]};
   endfunction
--- a/tests/mmc_top_tb.sv
+++ b/tests/mmc_top_tb.sv
@@ -545,6 +545,78 @@
     end
   endtask
 
+  // ================================================================ STATUS on the bus
+  // Every STATUS read that completes is checked here, whoever issued it.
+  // Reports leave only by FAIL_QUEUE reads and core resets, so each count
+  // is a floor for the next count and for the reads in between. A FAIL_QUEUE
+  // read lowers the floor at its setup, because one that an APB reset
+  // abandons may still remove its report.
+  int          core_resets;
+  int          floor_epoch;
+  int          held_floor;
+  int          access_epoch;
+  int          access_floor;
+  bit          access_queue;
+  int unsigned status_reads;
+
+  initial begin
+    core_resets  = 0;
+    floor_epoch  = -1;
+    held_floor   = 0;
+    access_epoch = 0;
+    access_floor = 0;
+    access_queue = 1'b0;
+    status_reads = 0;
+  end
+
+  always @(negedge rst_n) begin
+    core_resets++;
+  end
+
+  function automatic void check_status_read(logic [31:0] data);
+    int held;
+    held = int'(data[12:8]);
+    status_reads++;
+    if (data[31:13] !== '0 || data[7:6] !== '0) begin
+      fail($sformatf("STATUS %h has unused bits set", data));
+    end
+    if (held > FAIL_ENTRIES) begin
+      fail($sformatf("STATUS %h: FAIL_COUNT %0d above %0d", data, held, FAIL_ENTRIES));
+    end
+    if (data[ST_FAIL_PENDING] !== (held != 0)) begin
+      fail($sformatf("STATUS %h: FAIL_PENDING %b with FAIL_COUNT %0d", data, data[ST_FAIL_PENDING], held));
+    end
+    if (access_epoch != core_resets) begin
+      return;
+    end
+    if (floor_epoch == core_resets && held < held_floor) begin
+      fail($sformatf("STATUS %h: FAIL_COUNT %0d below the %0d reports that no read has removed", data, held,
+                     held_floor));
+    end
+    held_floor  = held;
+    floor_epoch = core_resets;
+  endfunction
+
+  always @(posedge pclk) begin
+    if (presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b0) begin
+      access_epoch = core_resets;
+      access_floor = held_floor;
+      access_queue = apb_pwrite === 1'b0 && apb_paddr[11:2] == REG_FAIL_QUEUE[11:2];
+      if (access_queue && held_floor > 0) begin
+        held_floor--;
+      end
+    end
+    if (presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1
+        && apb_pwrite === 1'b0) begin
+      if (apb_paddr[11:2] == REG_STATUS[11:2]) begin
+        check_status_read(apb_prdata);
+      end else if (access_queue && access_floor > 0 && floor_epoch == core_resets
+                   && access_epoch == core_resets && apb_prdata[31] !== 1'b1) begin
+        fail($sformatf("FAIL_QUEUE read %h after STATUS showed %0d reports held", apb_prdata, access_floor));
+      end
+    end
+  end
+
   // ================================================================ start-up
   // The monitors hold the busy times in force to check the status polls
   function automatic void tell_monitors(int t_read, int t_prog, int t_erase, int t_reset, int t_poll);
@@ -685,8 +757,9 @@
     int          position [$];
     bit          used [$];
     int          found;
-    reg_expect_bits(REG_STATUS, 32'h1 << ST_FAIL_PENDING, (expected.size() > 0) << ST_FAIL_PENDING,
-                    {what, ": STATUS.FAIL_PENDING"});
+    reg_expect_bits(REG_STATUS, ST_FAIL_BITS,
+                    fail_bits(expected.size() < FAIL_ENTRIES ? expected.size() : FAIL_ENTRIES),
+                    {what, ": STATUS.FAIL_COUNT"});
     for (int read_index = 0; read_index < 18; read_index++) begin
       reg_read(REG_FAIL_QUEUE, value);
       if (value == 32'd0) begin
@@ -724,7 +797,7 @@
         end
       end
     end
-    reg_expect_bits(REG_STATUS, 32'h1 << ST_FAIL_PENDING, 32'h0, {what, ": STATUS.FAIL_PENDING after draining"});
+    reg_expect_bits(REG_STATUS, ST_FAIL_BITS, 32'h0, {what, ": STATUS.FAIL_COUNT after draining"});
   endtask
 
   // ================================================================ stored data
@@ -1728,6 +1801,7 @@
     end
     erase(erase_first, 5, 4 * T_BUS, "remap unmapped erase");
     reg_expect_bits(REG_EVENTS, 32'h1 << EV_FAIL_LOST, 32'h1 << EV_FAIL_LOST, "remap: EVENTS.FAIL_LOST");
+    reg_expect_bits(REG_STATUS, ST_FAIL_BITS, fail_bits(FAIL_ENTRIES), "remap: STATUS with the queue full");
     count = 0;
     for (int read_index = 0; read_index < 20; read_index++) begin
       reg_read(REG_FAIL_QUEUE, value);
@@ -1743,6 +1817,7 @@
     if (count != 16) begin
       fail($sformatf("remap: %0d reports kept from 20, expected 16", count));
     end
+    reg_expect_bits(REG_STATUS, ST_FAIL_BITS, 32'h0, "remap: STATUS after draining a full queue");
     clear_events(32'hff);
 
     // Twenty more, with the queue drained while they arrive. Every report
@@ -1790,6 +1865,425 @@
     check_irq("remap end");
   endtask
 
+  // ================================================================ fill level model
+  // The reports that FAIL_QUEUE should hold, oldest group first. The members
+  // of a group entered together and may be read in any order, and only
+  // group_left of them entered if the queue ran full.
+  logic [31:0] model_reports [$];
+  int          model_groups  [$];
+  int          group_left    [int];
+  int          model_held;
+  int          model_next;
+
+  function automatic void model_clear();
+    model_reports.delete();
+    model_groups.delete();
+    group_left.delete();
+    model_held = 0;
+  endfunction
+
+  function automatic void model_enter(int kind, int page, logic [3:0] channels);
+    int kept;
+    int size;
+    size = $countones(channels);
+    kept = (size < FAIL_ENTRIES - model_held) ? size : FAIL_ENTRIES - model_held;
+    if (kept > 0) begin
+      for (int channel = 0; channel < 4; channel++) begin
+        if (channels[channel]) begin
+          model_reports.push_back(fail_report(CODE_UNMAPPED, kind, channel, page));
+          model_groups.push_back(model_next);
+        end
+      end
+      group_left[model_next] = kept;
+      model_held += kept;
+    end
+    model_next++;
+  endfunction
+
+  // Takes one report of the oldest group out, the one read if it is known
+  function automatic void model_remove(logic [31:0] value, bit known, string what);
+    int group;
+    int found;
+    if (model_held == 0) begin
+      if (known && value !== 32'h0) begin
+        fail($sformatf("%s: FAIL_QUEUE read %h, expected 0", what, value));
+      end
+      return;
+    end
+    group = model_groups[0];
+    found = -1;
+    if (known) begin
+      foreach (model_reports[index]) begin
+        if (found < 0 && model_groups[index] == group && model_reports[index] === value) begin
+          found = index;
+        end
+      end
+      if (found < 0) begin
+        fail($sformatf("%s: FAIL_QUEUE read %h, expected %h or another of its group", what, value,
+                       model_reports[0]));
+      end else begin
+        model_reports.delete(found);
+        model_groups.delete(found);
+      end
+    end
+    model_held--;
+    group_left[group]--;
+    if (group_left[group] == 0) begin
+      for (int index = model_reports.size() - 1; index >= 0; index--) begin
+        if (model_groups[index] == group) begin
+          model_reports.delete(index);
+          model_groups.delete(index);
+        end
+      end
+    end
+  endfunction
+
+  task automatic read_queue(string what);
+    logic [31:0] value;
+    reg_read(REG_FAIL_QUEUE, value);
+    model_remove(value, 1'b1, what);
+  endtask
+
+  task automatic expect_held(string what);
+    reg_expect_bits(REG_STATUS, ST_FAIL_BITS, fail_bits(model_held), what);
+  endtask
+
+  // ================================================================ timed reads
+  // The last word of a stripe page is taken at the clk edge delta edges after
+  // the first clk edge that follows the setup edge of an APB read. A setup
+  // edge closer than 40 ps to the next clk edge is skipped, so the read
+  // reaches the core a fixed number of edges after that reference.
+  longint word_taken_ps;
+
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'($rtoi(now * 1000.0 + 0.5));
+  endfunction
+
+  always @(posedge clk) begin
+    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
+      word_taken_ps = now_ps();
+    end
+  end
+
+  task automatic timed_read(logic [11:0] address, int delta, int unsigned seed, longint word, bit last,
+                            output logic [31:0] data, output int taken);
+    longint period;
+    longint edge_ps;
+    longint setup_ps;
+    longint phase;
+    longint reference;
+    longint offer_ps;
+    int     lead;
+    bit     error;
+    bit     abandoned;
+    period = clk_low_ps + clk_high_ps;
+    lead = 2 + ((delta < 0 ? -delta : 0) + 3) * period / 10000;
+    forever begin
+      @(posedge pclk);
+      edge_ps  = now_ps();
+      setup_ps = edge_ps + lead * 10000;
+      phase    = (setup_ps - clk_low_ps) % period;
+      if (phase >= 5 && phase < period - 40) begin
+        break;
+      end
+    end
+    reference = setup_ps - phase + period;
+    offer_ps  = reference + (delta - 2) * period + 10;
+    fork
+      begin
+        repeat (lead - 1) @(posedge pclk);
+        #100ps;
+        apb.access(1'b0, address, 32'd0, data, error, abandoned);
+      end
+      begin
+        #((offer_ps - edge_ps) * 1ps);
+        source.send(seed, word, 1, last);
+      end
+    join
+    taken = int'((word_taken_ps - reference) / period);
+  endtask
+
+  // ================================================================ fill level run
+  task automatic unmap_block(int index, logic [3:0] channels);
+    for (int channel = 0; channel < 4; channel++) begin
+      map_field(index, channel, channels[channel] ? field(1'b0, 0, 0)
+                                                 : field(1'b1, index & 7, default_block(index, channel)));
+    end
+  endtask
+
+  // Erases one stripe block whose unmapped channels report together, with
+  // STATUS read back to back meanwhile
+  task automatic erase_group(int index, logic [3:0] channels, string what);
+    logic [31:0] status;
+    int          held_before;
+    int          held;
+    int          page;
+    page        = ((index >> 3) << 10) | (index & 7);
+    held_before = model_held;
+    reg_write(REG_START_PAGE, page);
+    reg_write(REG_LENGTH, 1);
+    reg_write(REG_SESSION, OP_ERASE);
+    model_enter(KIND_ERASE, page, channels);
+    repeat (3) begin
+      reg_read(REG_STATUS, status);
+      held = int'(status[12:8]);
+      if (held != held_before && held != model_held) begin
+        fail($sformatf("%s: FAIL_COUNT %0d while a group of %0d enters at %0d", what, held,
+                       $countones(channels), held_before));
+      end
+    end
+    wait_event(EV_SESSION_DONE, 20000, what);
+    clear_events(32'h1 << EV_SESSION_DONE);
+    expect_held(what);
+  endtask
+
+  // Sends a stripe page of the record session whose four channels are all
+  // unmapped, so its four reports enter together
+  task automatic send_page(int unsigned seed, ref longint word, ref int page);
+    source.send(seed, word, STRIPE_WORDS, 1'b0);
+    word += STRIPE_WORDS;
+    model_enter(KIND_PROGRAM, page, 4'b1111);
+    page++;
+  endtask
+
+  // A stripe page whose last word is timed against a read. The model takes
+  // the read before the new group when remove_first is set.
+  task automatic timed_page(logic [11:0] address, int delta, bit remove_first, int unsigned seed,
+                            ref longint word, ref int page, output logic [31:0] data);
+    int taken;
+    source.send(seed, word, STRIPE_WORDS - 1, 1'b0);
+    word += STRIPE_WORDS - 1;
+    timed_read(address, delta, seed, word, 1'b0, data, taken);
+    word++;
+    if (taken != delta) begin
+      fatal($sformatf("fail_count: last word of page %0d taken at edge %0d, not %0d", page, taken, delta));
+    end
+    if (address == REG_FAIL_QUEUE && remove_first) begin
+      model_remove(data, 1'b1, $sformatf("fail_count: read at edge %0d", delta));
+    end
+    model_enter(KIND_PROGRAM, page, 4'b1111);
+    if (address == REG_FAIL_QUEUE && !remove_first) begin
+      model_remove(data, 1'b1, $sformatf("fail_count: read at edge %0d", delta));
+    end
+    page++;
+  endtask
+
+  // FAIL_QUEUE reads, each after a STATUS read, down to the given count
+  task automatic drain_to(int held, string what);
+    while (model_held > held) begin
+      expect_held(what);
+      read_queue(what);
+    end
+    expect_held(what);
+  endtask
+
+  // FAIL_COUNT: groups of 2 to 4 reports, a full queue, reports lost, drains,
+  // reads that meet entering reports, and each reset alone
+  task automatic run_fail_count();
+    int unsigned seed;
+    longint      word;
+    int          page;
+    logic [31:0] data;
+    logic [31:0] status;
+    int          held;
+    int          held_before;
+    int          last_counted;
+    int          delta;
+    bit          counted [int];
+    bit          error;
+    bit          abandoned;
+
+    default_busy_registers();
+    flash_busy(-1, -1, FLASH_ERASE, 300, 300);
+    t_erase_ticks = 5;
+    flash_ready_mode(PHY_ALWAYS);
+    model_clear();
+    model_next = 0;
+
+    // Blocks 48 and 49 lose two and three channels and 50 to 52 all four.
+    // Every way of block group 5 is unmapped on every channel.
+    unmap_block(48, 4'b0011);
+    unmap_block(49, 4'b1110);
+    for (int index = 50; index < 53; index++) begin
+      unmap_block(index, 4'b1111);
+    end
+    for (int index = 40; index < 48; index++) begin
+      unmap_block(index, 4'b1111);
+    end
+    start_up(0, 20000);
+    clear_events(32'hff);
+
+    // Groups of two and three, then three of four, of which the last finds
+    // one entry free
+    erase_group(48, 4'b0011, "fail_count: group of two");
+    erase_group(49, 4'b1110, "fail_count: group of three");
+    reg_expect_bits(REG_EVENTS, (32'h1 << EV_FAIL) | (32'h1 << EV_FAIL_LOST), 32'h1 << EV_FAIL,
+                    "fail_count: EVENTS with five reports held");
+    for (int index = 50; index < 53; index++) begin
+      erase_group(index, 4'b1111, $sformatf("fail_count: group of four at %0d held", model_held));
+    end
+    reg_expect_bits(REG_EVENTS, 32'h1 << EV_FAIL_LOST, 32'h1 << EV_FAIL_LOST,
+                    "fail_count: EVENTS.FAIL_LOST after a report met a full queue");
+    reg_expect(REG_SESSION, 32'h0, "fail_count: SESSION after the erases");
+
+    // Every count from 16 down to 0
+    drain_to(0, "fail_count: drain after the erases");
+    reg_expect(REG_FAIL_QUEUE, 32'h0, "fail_count: FAIL_QUEUE when empty");
+    clear_events(32'hff);
+
+    // A record session on unmapped pages, each of which reports four at once
+    seed = 32'h0000fc01;
+    word = 0;
+    page = 5 * 1024;
+    source.session_open = 1'b1;
+    reg_write(REG_START_PAGE, page);
+    reg_write(REG_SESSION, OP_RECORD);
+
+    // STATUS read with the last word of a page taken from 4 edges before to
+    // 3 edges after the reference, at 0 to 12 reports held. The count is
+    // either the old one or the new one, and it takes the group up to some
+    // edge, which later trials use to place reads against entries. Edges -1
+    // and 0 meet an empty queue.
+    for (int trial = 0; trial < 8; trial++) begin
+      delta       = (trial < 4) ? -1 - trial : trial - 4;
+      held_before = model_held;
+      timed_page(REG_STATUS, delta, 1'b0, seed, word, page, data);
+      held = int'(data[12:8]);
+      if (held == held_before + 4) begin
+        counted[delta] = 1'b1;
+      end else if (held == held_before) begin
+        counted[delta] = 1'b0;
+      end else begin
+        counted[delta] = 1'b0;
+        fail($sformatf("fail_count: FAIL_COUNT %0d while a group of 4 enters at %0d held", held, held_before));
+      end
+      if (model_held == FAIL_ENTRIES && trial < 4) begin
+        reg_expect_bits(REG_EVENTS, 32'h1 << EV_FAIL_LOST, 32'h0, "fail_count: EVENTS.FAIL_LOST with 16 held");
+        drain_to(0, "fail_count: drain within the STATUS trials");
+      end
+    end
+    last_counted = -5;
+    for (delta = -4; delta < 4; delta++) begin
+      if (counted[delta] && last_counted == delta - 1) begin
+        last_counted = delta;
+      end else if (counted[delta]) begin
+        fail($sformatf("fail_count: a group taken at edge %0d counted, but not one at an earlier edge", delta));
+      end
+    end
+    if (last_counted < -4 || last_counted > 2) begin
+      fatal($sformatf("fail_count: the count did not step within edges -4 to 3 (last counted %0d)", last_counted));
+    end
+    $display("fail_count: STATUS counts a group whose last word is taken up to edge %0d", last_counted);
+    expect_held("fail_count: after the STATUS trials");
+
+    // Full queue: a group in the read's execute cycle is lost whole, one in
+    // its removal cycle or later finds one entry
+    clear_events(32'hff);
+    timed_page(REG_FAIL_QUEUE, last_counted + 1, 1'b0, seed, word, page, data);
+    expect_held("fail_count: full queue, group in the execute cycle of a read");
+    reg_expect_bits(REG_EVENTS, 32'h1 << EV_FAIL_LOST, 32'h1 << EV_FAIL_LOST,
+                    "fail_count: EVENTS.FAIL_LOST after a group met a full queue");
+    send_page(seed, word, page);
+    expect_held("fail_count: full queue after a group filled the last entry");
+    timed_page(REG_FAIL_QUEUE, last_counted + 2, 1'b1, seed, word, page, data);
+    expect_held("fail_count: full queue, group in the removal cycle of a read");
+    timed_page(REG_FAIL_QUEUE, last_counted + 3, 1'b1, seed, word, page, data);
+    expect_held("fail_count: full queue, group after the removal of a read");
+    timed_page(REG_STATUS, last_counted, 1'b0, seed, word, page, data);
+    if ((data & ST_FAIL_BITS) !== fail_bits(FAIL_ENTRIES)) begin
+      fail($sformatf("fail_count: STATUS %h after a group met a full queue", data));
+    end
+
+    // Reads that meet a group with room: the count moves once, by three
+    drain_to(2, "fail_count: drain to two");
+    timed_page(REG_FAIL_QUEUE, last_counted + 2, 1'b1, seed, word, page, data);
+    expect_held("fail_count: group in the removal cycle of a read, two held");
+    timed_page(REG_FAIL_QUEUE, last_counted + 1, 1'b1, seed, word, page, data);
+    expect_held("fail_count: group in the execute cycle of a read, five held");
+    drain_to(0, "fail_count: drain after the reads with room");
+    timed_page(REG_FAIL_QUEUE, last_counted + 1, 1'b1, seed, word, page, data);
+    expect_held("fail_count: group in the execute cycle of a read of the empty queue");
+
+    // APB reset alone while the stream runs. It cuts short a FAIL_QUEUE read
+    // whose request has reached the core, and a STATUS read follows at once.
+    send_page(seed, word, page);
+    fork
+      source.send(seed, word, STRIPE_WORDS - 1, 1'b0);
+    join_none
+    while (source.taken < 200) @(posedge clk);
+    fork
+      apb.access(1'b0, REG_FAIL_QUEUE, 32'd0, data, error, abandoned);
+    join_none
+    repeat (5) @(posedge pclk);
+    apb_reset(1700, 3);
+    wait (!apb.busy);
+    model_remove(data, !abandoned, "fail_count: FAIL_QUEUE read at an APB reset");
+    expect_held("fail_count: first access after an APB reset");
+    if (source.taken >= STRIPE_WORDS - 1) begin
+      fail("fail_count: page finished before the APB reset ended");
+    end
+    wait (source.taken == STRIPE_WORDS - 1);
+    word += STRIPE_WORDS - 1;
+    source.send(seed, word, 1, 1'b0);
+    word++;
+    model_enter(KIND_PROGRAM, page, 4'b1111);
+    page++;
+    expect_held("fail_count: after the APB reset");
+
+    // Core reset alone while the stream runs, with a STATUS read waiting
+    apb.long_wait_allowed = 1'b1;
+    fork
+      source.send(seed, word, STRIPE_WORDS - 1, 1'b0);
+    join_none
+    while (source.taken < 200) @(posedge clk);
+    fork
+      reg_read(REG_STATUS, status);
+      begin
+        @(posedge apb_psel);
+        core_reset(300, 40);
+      end
+    join
+    model_clear();
+    if ((status & ST_FAIL_BITS) !== 32'h0) begin
+      fail($sformatf("fail_count: STATUS %h waiting across a core reset", status));
+    end
+    reg_expect(REG_FAIL_QUEUE, 32'h0, "fail_count: FAIL_QUEUE after a core reset");
+    clear_events(32'hff);
+    default_busy_registers();
+    start_up(0, 20000);
+
+    // A second core reset in a new session, with a STATUS read set up at the
+    // first pclk edge after the release
+    seed = 32'h0000fc02;
+    word = 0;
+    source.session_open = 1'b1;
+    reg_write(REG_START_PAGE, page);
+    reg_write(REG_SESSION, OP_RECORD);
+    send_page(seed, word, page);
+    fork
+      source.send(seed, word, STRIPE_WORDS - 1, 1'b0);
+    join_none
+    while (source.taken < 200) @(posedge clk);
+    expect_held("fail_count: before the second core reset");
+    fork
+      core_reset(800, 40);
+      begin
+        @(posedge rst_n);
+        reg_read(REG_STATUS, status);
+      end
+    join
+    model_clear();
+    if ((status & ST_FAIL_BITS) !== 32'h0) begin
+      fail($sformatf("fail_count: first STATUS after a core reset %h", status));
+    end
+    reg_expect(REG_FAIL_QUEUE, 32'h0, "fail_count: FAIL_QUEUE after the second core reset");
+    reg_expect_bits(REG_EVENTS, 32'h1 << EV_CORE_RESET, 32'h1 << EV_CORE_RESET, "fail_count: EVENTS.CORE_RESET");
+    apb.long_wait_allowed = 1'b0;
+    $display("fail_count: %0d STATUS reads checked", status_reads);
+  endtask
+
   // ================================================================ main
   // Each run sits in its own process, which keeps the simulators' compiled
   // processes small.
@@ -1809,6 +2303,7 @@
       "bist_fault": watchdog_cycles = 100000;
       "r1_r2_playback", "r3_session_ends", "r4_core_reset", "r5_resets",
       "r7_status_fail", "remap": watchdog_cycles = 1500000;
+      "fail_count": watchdog_cycles = 400000;
       default: fatal($sformatf("unknown test %s", test));
     endcase
     $display("test %s", test);
@@ -1897,6 +2392,14 @@
       run_done = 1'b1;
     end
   end
+
+  initial begin
+    wait (run_go);
+    if (test == "fail_count") begin
+      run_fail_count();
+      run_done = 1'b1;
+    end
+  end
 
   // ================================================================ watchdog
   always @(posedge clk) begin
