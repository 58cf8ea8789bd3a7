--- a/rtl/mmc_regs.sv
+++ b/rtl/mmc_regs.sv
@@ -114,7 +114,7 @@ module mmc_regs
   logic [REGISTERS-1:0]   select;
   logic                   access_error;
   logic                   write_strobe;
-  logic                   read_strobe;
+  logic                   read_execute;
   logic                   tbl_ack_q;
   logic [15:0]            tbl_rdata_q;
   logic [31:0]            read_word [REGISTERS];
@@ -199,7 +199,6 @@ module mmc_regs
   end
 
   assign write_strobe = (state == ST_EXECUTE) && access_write && !access_error;
-  assign read_strobe  = (state == ST_EXECUTE) && !access_write && !access_error;
 
   // ================================================================ configuration
   always_ff @(posedge clk) begin
@@ -267,18 +266,26 @@ module mmc_regs
   end
 
   // ================================================================ session start and queue pop
+  // read_execute is 1 in the execute cycle of every read, registered in the
+  // decode cycle before it, so that the pop is a short path from registers.
+  // A FAIL_QUEUE read is never an access error, so with its select the pop
+  // needs no error term. The queue takes the pop in the read's execute
+  // cycle, the cycle whose head the read returns, so that a report entering
+  // in that cycle finds the entry that the read frees.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       session_start <= 1'b0;
       session_op    <= '0;
-      fail_pop      <= 1'b0;
+      read_execute  <= 1'b0;
     end else begin
       session_start <= write_strobe && select[REG_SESSION] && access_wdata[1:0] != 2'd0;
       session_op    <= access_wdata[1:0];
-      fail_pop      <= read_strobe && select[REG_FAIL_QUEUE] && fail_head[31];
+      read_execute  <= (state == ST_DECODE) && !access_write;
     end
   end
 
+  assign fail_pop = read_execute && select[REG_FAIL_QUEUE] && fail_head[31];
+
   // ================================================================ events and interrupt
   // A set from the core wins over a clear in the same cycle.
   assign event_clear = (write_strobe && select[REG_EVENTS]) ? access_wdata[7:0] : 8'h00;
