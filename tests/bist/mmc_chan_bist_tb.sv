// ============================================================================
// mmc_chan_bist_tb.sv : channel macros tested over the BIST bus
// ============================================================================

`timescale 1ns/1ps

module mmc_chan_bist_tb;

  import mmc_pkg::*;

  localparam real PERIOD_NS       = 1.111;
  localparam int  RESET_CYCLES    = 16;
  localparam int  WATCHDOG_CYCLES = 60000;

  logic clk    = 1'b0;
  logic rst_n  = 1'b0;
  logic mode   = 1'b0;
  logic armed  = 1'b0;
  int   errors = 0;

  logic [MACROS_CHAN-1:0] expected;
  logic [MACROS_CHAN-1:0] bist_fail;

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

  // Functional inputs are idle for the whole run
  mmc_chan dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (),
    .cmd_valid    (1'b0),
    .cmd_op       ('0),
    .cmd_die      ('0),
    .cmd_row      ('0),
    .cmd_ready    (),
    .cpl_valid    (),
    .cpl_op       (),
    .cpl_die      (),
    .cpl_status   (),
    .wr_valid     (1'b0),
    .wr_data      ('0),
    .wr_free      (),
    .rd_valid     (),
    .rd_data      (),
    .rd_user      (),
    .rd_credit    (1'b0),
    .bist_run     (bist_run),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail),
    .phy_tx_valid (),
    .phy_tx_ready (1'b1),
    .phy_tx_kind  (),
    .phy_tx_die   (),
    .phy_tx_byte  (),
    .phy_rx_valid (1'b0),
    .phy_rx_ready (),
    .phy_rx_byte  ('0),
    .phy_flush    ()
  );

  // ---------------------------------------------------------------- checks
  task automatic expect_flags(string when, logic [MACROS_CHAN-1:0] value);
    if (bist_fail !== value) begin
      $display("BENCH FAIL mmc_chan bist: bist_fail %b %s, expected %b", bist_fail, when, value);
      errors++;
    end
  endtask

  // no flag outside the expected macros, and never unknown, once out of reset
  always @(negedge clk) begin
    if (armed && (bist_fail & ~expected) !== '0) begin
      if (errors < 20) begin
        $display("BENCH FAIL mmc_chan bist: bist_fail %b at pass cycle %0d, expected at most %b", bist_fail, cycles, expected);
      end
      errors++;
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("BENCH FAIL mmc_chan bist: watchdog after %0d cycles", WATCHDOG_CYCLES);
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
      $error("BENCH FAIL mmc_chan bist: %0d errors", errors);
    end else begin
      $display("BIST: bist_fail was %b, %0d macros", expected, MACROS_CHAN);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
