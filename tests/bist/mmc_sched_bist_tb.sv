// ============================================================================
// mmc_sched_bist_tb.sv : scheduler macros tested over the BIST bus
// ============================================================================

`timescale 1ns/1ps

module mmc_sched_bist_tb;

  import mmc_pkg::*;

  localparam real PERIOD_NS       = 1.111;
  localparam int  RESET_CYCLES    = 16;
  localparam int  WATCHDOG_CYCLES = 60000;

  logic clk    = 1'b0;
  logic rst_n  = 1'b0;
  logic mode   = 1'b0;
  logic armed  = 1'b0;
  int   errors = 0;

  logic [MACROS_SCHED-1:0] expected;
  logic [MACROS_SCHED-1:0] bist_fail;

  always #(PERIOD_NS / 2) clk = ~clk;

  // ---------------------------------------------------------------- BIST bus
  logic       done;
  int         cycles;
  logic       bist_run;
  logic       bist_clear;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic [1:0] bist_pattern;

  mmc_bist_driver u_driver (
    .clk          (clk),
    .mode         (mode),
    .done         (done),
    .cycles       (cycles),
    .bist_run     (bist_run),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern)
  );

  // Functional inputs are idle and the configuration holds the register
  // reset values for the whole run
  mmc_sched dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .stripe_valid   (1'b0),
    .stripe_op      ('0),
    .stripe_page    ('0),
    .stripe_tag     ('0),
    .stripe_ready   (),
    .done_valid     (),
    .done_tag       (),
    .done_code      (),
    .done_dead      (),
    .done_started   (),
    .tbl_req        (1'b0),
    .tbl_write      (1'b0),
    .tbl_addr       ('0),
    .tbl_wdata      ('0),
    .tbl_ack        (),
    .tbl_rdata      (),
    .cfg_start      (1'b0),
    .cfg_t_read     (16'h0200),
    .cfg_t_prog     (16'h0800),
    .cfg_t_erase    (16'h2000),
    .cfg_t_reset    (16'h0010),
    .cfg_t_poll     (8'h04),
    .cfg_t_limit    (16'hffff),
    .cfg_die_mask   (32'h0),
    .ch0_cmd_valid  (),
    .ch0_cmd_op     (),
    .ch0_cmd_die    (),
    .ch0_cmd_row    (),
    .ch0_cmd_ready  (1'b0),
    .ch0_cpl_valid  (1'b0),
    .ch0_cpl_op     ('0),
    .ch0_cpl_die    ('0),
    .ch0_cpl_status ('0),
    .ch1_cmd_valid  (),
    .ch1_cmd_op     (),
    .ch1_cmd_die    (),
    .ch1_cmd_row    (),
    .ch1_cmd_ready  (1'b0),
    .ch1_cpl_valid  (1'b0),
    .ch1_cpl_op     ('0),
    .ch1_cpl_die    ('0),
    .ch1_cpl_status ('0),
    .ch2_cmd_valid  (),
    .ch2_cmd_op     (),
    .ch2_cmd_die    (),
    .ch2_cmd_row    (),
    .ch2_cmd_ready  (1'b0),
    .ch2_cpl_valid  (1'b0),
    .ch2_cpl_op     ('0),
    .ch2_cpl_die    ('0),
    .ch2_cpl_status ('0),
    .ch3_cmd_valid  (),
    .ch3_cmd_op     (),
    .ch3_cmd_die    (),
    .ch3_cmd_row    (),
    .ch3_cmd_ready  (1'b0),
    .ch3_cpl_valid  (1'b0),
    .ch3_cpl_op     ('0),
    .ch3_cpl_die    ('0),
    .ch3_cpl_status ('0),
    .bist_run       (bist_run),
    .bist_clear     (bist_clear),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_fail      (bist_fail)
  );

  // ---------------------------------------------------------------- checks
  task automatic expect_flags(string when, logic [MACROS_SCHED-1:0] value);
    if (bist_fail !== value) begin
      $display("BENCH FAIL mmc_sched bist: bist_fail %b %s, expected %b", bist_fail, when, value);
      errors++;
    end
  endtask

  // no flag outside the expected macros, and never unknown, once out of reset
  always @(negedge clk) begin
    if (armed && (bist_fail & ~expected) !== '0) begin
      if (errors < 20) begin
        $display("BENCH FAIL mmc_sched bist: bist_fail %b at pass cycle %0d, expected at most %b", bist_fail, cycles, expected);
      end
      errors++;
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("BENCH FAIL mmc_sched bist: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // ---------------------------------------------------------------- sequence
  initial begin
    expected = '0;
    void'($value$plusargs("bist_expect=%h", expected));

    repeat (RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (8) @(posedge clk);
    armed = 1'b1;
    expect_flags("after reset", '0);

    #0.05 mode = 1'b1;
    wait (done);
    $display("FIGURE bist_cycles %0d", cycles);
    expect_flags("after the pass", expected);

    mode = 1'b0;
    wait (!done);
    expect_flags("after bist_clear", '0);

    if (errors != 0) begin
      $error("BENCH FAIL mmc_sched bist: %0d errors", errors);
    end else begin
      $display("BIST: bist_fail was %b, %0d macros", expected, MACROS_SCHED);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
