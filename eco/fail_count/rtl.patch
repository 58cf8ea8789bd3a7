--- a/rtl/mmc_fail_queue.sv
+++ b/rtl/mmc_fail_queue.sv
@@ -16,6 +16,7 @@
   // ---------------------------------------------------------------- register side
   input  logic                          pop,
   output logic [31:0]                   head,
+  output logic [4:0]                    count,
   output logic                          event_fail,
   output logic                          event_lost
 );
@@ -170,6 +171,29 @@
     end
   end
 
+  // ================================================================ fill level
+  // The held entries are the zeros at the top of free_map, so held_map is a
+  // thermometer code of their number, decoded here without a register.
+  logic [ENTRIES-1:0]           held_map;
+
+  always_comb begin
+    for (int index = 0; index < ENTRIES; index++) begin
+      held_map[index] = !free_map[ENTRIES-1-index];
+    end
+  end
+
+  always_comb begin
+    count    = '0;
+    count[4] = held_map[ENTRIES-1];
+    for (int bit_index = 0; bit_index < 4; bit_index++) begin
+      for (int group = 0; group < ENTRIES >> (bit_index + 1); group++) begin
+        count[bit_index] = count[bit_index]
+                         | (held_map[(group << (bit_index + 1)) + (1 << bit_index) - 1]
+                            && !held_map[((group + 1) << (bit_index + 1)) - 1]);
+      end
+    end
+  end
+
   // ================================================================ head in register format
   // The head is registered, so it trails a push or pop by one cycle. The
   // register engine pops only the report that it returned.
--- a/rtl/mmc_regs.sv
+++ b/rtl/mmc_regs.sv
@@ -33,6 +33,7 @@
   input  logic                  started,
   input  logic                  space_full,
   input  logic [31:0]           fail_head,
+  input  logic [4:0]            fail_count,
   input  logic [27:0]           session_words,
   input  logic                  oldest_valid,
   input  logic [PAGE_BITS-1:0]  oldest_page,
@@ -121,7 +122,7 @@
   logic [7:0]             events;
   logic [7:0]             irq_enable;
   logic [7:0]             event_clear;
-  logic [5:0]             status;
+  logic [12:0]            status;
 
   mmc_sync #(
     .WIDTH       (1),
@@ -312,7 +313,7 @@
   end
 
   // ================================================================ read data
-  assign status = {fail_head[31], bist_failed, bist_done, space_full, started, active_op != 2'd0};
+  assign status = {fail_count, 2'd0, fail_count != 5'd0, bist_failed, bist_done, space_full, started, active_op != 2'd0};
 
   always_comb begin
     for (int index = 0; index < REGISTERS; index++) begin
@@ -323,7 +324,7 @@
     read_word[REG_SESSION]       = {30'd0, active_op};
     read_word[REG_START_PAGE]    = {15'd0, start_page};
     read_word[REG_LENGTH]        = {4'd0, length};
-    read_word[REG_STATUS]        = {26'd0, status};
+    read_word[REG_STATUS]        = {19'd0, status};
     read_word[REG_EVENTS]        = {24'd0, events};
     read_word[REG_IRQ_ENABLE]    = {24'd0, irq_enable};
     read_word[REG_FAIL_QUEUE]    = fail_head;
@@ -344,11 +345,17 @@
     read_word[REG_BIST_CYCLES]   = {16'd0, bist_cycles};
   end
 
+  // FAIL_PENDING stands alone in bit 5 of a STATUS read, so that bit can be
+  // chosen in front of the result register without the other registers'
+  // terms, which select being one-hot makes 0 anyway.
   always_comb begin
     read_data = '0;
     for (int index = 0; index < REGISTERS; index++) begin
       read_data = read_data | (select[index] ? read_word[index] : 32'd0);
     end
+    if (select[REG_STATUS]) begin
+      read_data[5] = status[5];
+    end
   end
 
   // The result is held without reset, because the APB side may sample it
--- a/rtl/mmc_stripe_seq.sv
+++ b/rtl/mmc_stripe_seq.sv
@@ -26,6 +26,7 @@
   output logic                         started,
   output logic                         space_full,
   output logic [31:0]                  fail_head,
+  output logic [4:0]                   fail_count,
   output logic [27:0]                  session_words,
   output logic                         oldest_valid,
   output logic [PAGE_BITS-1:0]         oldest_page,
@@ -443,6 +444,7 @@
     .push_report (push_report),
     .pop         (fail_pop),
     .head        (fail_head),
+    .count       (fail_count),
     .event_fail  (event_fail),
     .event_lost  (event_fail_lost)
   );
--- a/rtl/mmc_top.sv
+++ b/rtl/mmc_top.sv
@@ -157,6 +157,7 @@
   logic                  started;
   logic                  space_full;
   logic [31:0]           fail_head;
+  logic [4:0]            fail_count;
   logic [27:0]           session_words;
   logic                  oldest_valid;
   logic [PAGE_BITS-1:0]  oldest_page;
@@ -218,6 +219,7 @@
     .started       (started),
     .space_full    (space_full),
     .fail_head     (fail_head),
+    .fail_count    (fail_count),
     .session_words (session_words),
     .oldest_valid  (oldest_valid),
     .oldest_page   (oldest_page),
@@ -283,6 +285,7 @@
     .started            (started),
     .space_full         (space_full),
     .fail_head          (fail_head),
+    .fail_count         (fail_count),
     .session_words      (session_words),
     .oldest_valid       (oldest_valid),
     .oldest_page        (oldest_page),
