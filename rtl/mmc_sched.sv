// ============================================================================
// mmc_sched.sv : scheduler partition
// ============================================================================

module mmc_sched
  import mmc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // ---------------------------------------------------------------- test
  // the scan chains are stitched after placement and no clock gate is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS_SCHED-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_SCHED-1:0] scan_out,

  // ---------------------------------------------------------------- stripe commands from the sequencer
  input  logic                         stripe_valid,
  input  logic [1:0]                   stripe_op,
  input  logic [PAGE_BITS-1:0]         stripe_page,
  input  logic [TAG_BITS-1:0]          stripe_tag,
  output logic                         stripe_ready,

  // ---------------------------------------------------------------- completions, one port per lane
  output logic [3:0]                   done_valid,
  output logic [4*TAG_BITS-1:0]        done_tag,
  output logic [7:0]                   done_code,
  output logic [31:0]                  done_dead,
  output logic                         done_started,

  // ---------------------------------------------------------------- remap table access
  input  logic                         tbl_req,
  input  logic                         tbl_write,
  input  logic [TABLE_BITS+1:0]        tbl_addr,
  input  logic [15:0]                  tbl_wdata,
  output logic                         tbl_ack,
  output logic [15:0]                  tbl_rdata,

  // ---------------------------------------------------------------- configuration
  input  logic                         cfg_start,
  input  logic [15:0]                  cfg_t_read,
  input  logic [15:0]                  cfg_t_prog,
  input  logic [15:0]                  cfg_t_erase,
  input  logic [15:0]                  cfg_t_reset,
  input  logic [7:0]                   cfg_t_poll,
  input  logic [15:0]                  cfg_t_limit,
  input  logic [31:0]                  cfg_die_mask,

  // ---------------------------------------------------------------- channel command and completion ports
  output logic                         ch0_cmd_valid,
  output logic [2:0]                   ch0_cmd_op,
  output logic [2:0]                   ch0_cmd_die,
  output logic [ROW_BITS-1:0]          ch0_cmd_row,
  input  logic                         ch0_cmd_ready,
  input  logic                         ch0_cpl_valid,
  input  logic [2:0]                   ch0_cpl_op,
  input  logic [2:0]                   ch0_cpl_die,
  input  logic [7:0]                   ch0_cpl_status,

  output logic                         ch1_cmd_valid,
  output logic [2:0]                   ch1_cmd_op,
  output logic [2:0]                   ch1_cmd_die,
  output logic [ROW_BITS-1:0]          ch1_cmd_row,
  input  logic                         ch1_cmd_ready,
  input  logic                         ch1_cpl_valid,
  input  logic [2:0]                   ch1_cpl_op,
  input  logic [2:0]                   ch1_cpl_die,
  input  logic [7:0]                   ch1_cpl_status,

  output logic                         ch2_cmd_valid,
  output logic [2:0]                   ch2_cmd_op,
  output logic [2:0]                   ch2_cmd_die,
  output logic [ROW_BITS-1:0]          ch2_cmd_row,
  input  logic                         ch2_cmd_ready,
  input  logic                         ch2_cpl_valid,
  input  logic [2:0]                   ch2_cpl_op,
  input  logic [2:0]                   ch2_cpl_die,
  input  logic [7:0]                   ch2_cpl_status,

  output logic                         ch3_cmd_valid,
  output logic [2:0]                   ch3_cmd_op,
  output logic [2:0]                   ch3_cmd_die,
  output logic [ROW_BITS-1:0]          ch3_cmd_row,
  input  logic                         ch3_cmd_ready,
  input  logic                         ch3_cpl_valid,
  input  logic [2:0]                   ch3_cpl_op,
  input  logic [2:0]                   ch3_cpl_die,
  input  logic [7:0]                   ch3_cpl_status,

  // ---------------------------------------------------------------- BIST bus
  input  logic                         bist_run,
  input  logic                         bist_clear,
  input  logic                         bist_ce,
  input  logic                         bist_we,
  input  logic [7:0]                   bist_addr,
  input  logic [1:0]                   bist_pattern,
  output logic [MACROS_SCHED-1:0]      bist_fail
);

  logic                                reset_n;

  // ---------------------------------------------------------------- configuration copies
  logic                                start_request;
  logic [15:0]                         t_read;
  logic [15:0]                         t_prog;
  logic [15:0]                         t_erase;
  logic [15:0]                         t_reset;
  logic [7:0]                          t_poll;
  logic [15:0]                         t_limit;
  logic [31:0]                         die_mask;

  // ---------------------------------------------------------------- BIST bus copies
  logic                                bist_run_q;
  logic                                bist_clear_q;
  logic                                bist_ce_q;
  logic                                bist_queue_ce_q;
  logic                                bist_we_q;
  logic [7:0]                          bist_addr_q;
  logic [1:0]                          bist_pattern_q;

  // ---------------------------------------------------------------- ticks and start-up
  logic [5:0]                          prescale;
  logic                                tick;
  logic                                armed;
  logic                                start;
  logic [CHANNELS-1:0]                 lane_up;

  // ---------------------------------------------------------------- intake and table
  logic [CHANNELS-1:0][4:0]            lane_room;
  logic                                access_request;
  logic                                access_write;
  logic [1:0]                          access_lane;
  logic [7:0]                          access_word;
  logic                                access_taken;
  logic [7:0]                          remap_addr;
  logic [CHANNELS-1:0]                 remap_ce;
  logic [CHANNELS-1:0]                 remap_we;
  logic [63:0]                         remap_wdata;
  logic [CHANNELS-1:0][63:0]           remap_rdata;
  logic                                lookup_valid;
  logic [1:0]                          lookup_field;
  logic                                entry_valid;
  logic [1:0]                          entry_op;
  logic [FLASH_PAGE_BITS-1:0]          entry_page;
  logic [TAG_BITS-1:0]                 entry_tag;

  // ---------------------------------------------------------------- channel ports as arrays
  logic [CHANNELS-1:0]                 cmd_valid;
  logic [CHANNELS-1:0][2:0]            cmd_op;
  logic [CHANNELS-1:0][2:0]            cmd_die;
  logic [CHANNELS-1:0][ROW_BITS-1:0]   cmd_row;
  logic [CHANNELS-1:0]                 cmd_ready;
  logic [CHANNELS-1:0]                 cpl_valid;
  logic [CHANNELS-1:0][2:0]            cpl_op;
  logic [CHANNELS-1:0][2:0]            cpl_die;
  logic [CHANNELS-1:0][7:0]            cpl_status;
  logic [CHANNELS-1:0][1:0]            lane_bist_fail;

  // ============================================================================
  // Partition inputs
  // ============================================================================

  // the one reset register of the partition
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= cfg_start;
    end
  end

  // static configuration
  always_ff @(posedge clk) begin
    t_read   <= cfg_t_read;
    t_prog   <= cfg_t_prog;
    t_erase  <= cfg_t_erase;
    t_reset  <= cfg_t_reset;
    t_poll   <= cfg_t_poll;
    t_limit  <= cfg_t_limit;
    die_mask <= cfg_die_mask;
  end

  // The queue macros have 64 words, so their enable is decoded here and
  // registered rather than gated after the register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_run_q      <= 1'b0;
      bist_clear_q    <= 1'b0;
      bist_ce_q       <= 1'b0;
      bist_queue_ce_q <= 1'b0;
      bist_we_q       <= 1'b0;
    end else begin
      bist_run_q      <= bist_run;
      bist_clear_q    <= bist_clear;
      bist_ce_q       <= bist_ce;
      bist_queue_ce_q <= bist_ce && bist_addr[7:6] == 2'b00;
      bist_we_q       <= bist_we;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q    <= bist_addr;
    bist_pattern_q <= bist_pattern;
  end

  // ============================================================================
  // Busy-time ticks and start-up
  // ============================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prescale <= '0;
      tick     <= 1'b0;
    end else begin
      tick <= prescale == 6'(TICK_CYCLES - 1);
      if (prescale == 6'(TICK_CYCLES - 1)) begin
        prescale <= '0;
      end else begin
        prescale <= prescale + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed        <= 1'b0;
      start        <= 1'b0;
      done_started <= 1'b0;
    end else begin
      armed        <= armed || start_request;
      start        <= start_request && !armed;
      done_started <= done_started || lane_up == '1;
    end
  end

  // ============================================================================
  // Intake and table port
  // ============================================================================

  mmc_sched_intake u_intake (
    .clk            (clk),
    .rst_n          (reset_n),
    .stripe_valid   (stripe_valid),
    .stripe_op      (stripe_op),
    .stripe_page    (stripe_page),
    .stripe_tag     (stripe_tag),
    .stripe_ready   (stripe_ready),
    .started        (done_started),
    .lane_room      (lane_room),
    .table_request  (access_request),
    .table_write    (access_write),
    .table_lane     (access_lane),
    .table_word     (access_word),
    .table_taken    (access_taken),
    .remap_addr     (remap_addr),
    .remap_ce       (remap_ce),
    .remap_we       (remap_we),
    .lookup_valid   (lookup_valid),
    .lookup_field   (lookup_field),
    .entry_valid    (entry_valid),
    .entry_op       (entry_op),
    .entry_page     (entry_page),
    .entry_tag      (entry_tag)
  );

  mmc_sched_table u_table (
    .clk            (clk),
    .rst_n          (reset_n),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .access_request (access_request),
    .access_write   (access_write),
    .access_lane    (access_lane),
    .access_word    (access_word),
    .access_taken   (access_taken),
    .remap_rdata    (remap_rdata),
    .remap_wdata    (remap_wdata)
  );

  // ============================================================================
  // Lanes
  // ============================================================================

  assign ch0_cmd_valid = cmd_valid[0];
  assign ch0_cmd_op    = cmd_op[0];
  assign ch0_cmd_die   = cmd_die[0];
  assign ch0_cmd_row   = cmd_row[0];
  assign ch1_cmd_valid = cmd_valid[1];
  assign ch1_cmd_op    = cmd_op[1];
  assign ch1_cmd_die   = cmd_die[1];
  assign ch1_cmd_row   = cmd_row[1];
  assign ch2_cmd_valid = cmd_valid[2];
  assign ch2_cmd_op    = cmd_op[2];
  assign ch2_cmd_die   = cmd_die[2];
  assign ch2_cmd_row   = cmd_row[2];
  assign ch3_cmd_valid = cmd_valid[3];
  assign ch3_cmd_op    = cmd_op[3];
  assign ch3_cmd_die   = cmd_die[3];
  assign ch3_cmd_row   = cmd_row[3];

  assign cmd_ready  = {ch3_cmd_ready, ch2_cmd_ready, ch1_cmd_ready, ch0_cmd_ready};
  assign cpl_valid  = {ch3_cpl_valid, ch2_cpl_valid, ch1_cpl_valid, ch0_cpl_valid};
  assign cpl_op     = {ch3_cpl_op, ch2_cpl_op, ch1_cpl_op, ch0_cpl_op};
  assign cpl_die    = {ch3_cpl_die, ch2_cpl_die, ch1_cpl_die, ch0_cpl_die};
  assign cpl_status = {ch3_cpl_status, ch2_cpl_status, ch1_cpl_status, ch0_cpl_status};

  for (genvar lane = 0; lane < CHANNELS; lane++) begin : g_lane
    mmc_sched_lane u_lane (
      .clk           (clk),
      .rst_n         (reset_n),
      .test_mode     (test_mode),
      .remap_ce      (remap_ce[lane]),
      .remap_we      (remap_we[lane]),
      .remap_addr    (remap_addr),
      .remap_wdata   (remap_wdata),
      .remap_rdata   (remap_rdata[lane]),
      .lookup_valid  (lookup_valid),
      .lookup_field  (lookup_field),
      .entry_valid   (entry_valid),
      .entry_op      (entry_op),
      .entry_page    (entry_page),
      .entry_tag     (entry_tag),
      .room          (lane_room[lane]),
      .tick          (tick),
      .cfg_t_read    (t_read),
      .cfg_t_prog    (t_prog),
      .cfg_t_erase   (t_erase),
      .cfg_t_reset   (t_reset),
      .cfg_t_poll    (t_poll),
      .cfg_t_limit   (t_limit),
      .start         (start),
      .die_mask      (die_mask[DIES*lane +: DIES]),
      .up            (lane_up[lane]),
      .dead          (done_dead[DIES*lane +: DIES]),
      .cmd_valid     (cmd_valid[lane]),
      .cmd_op        (cmd_op[lane]),
      .cmd_die       (cmd_die[lane]),
      .cmd_row       (cmd_row[lane]),
      .cmd_ready     (cmd_ready[lane]),
      .cpl_valid     (cpl_valid[lane]),
      .cpl_op        (cpl_op[lane]),
      .cpl_die       (cpl_die[lane]),
      .cpl_status    (cpl_status[lane]),
      .done_valid    (done_valid[lane]),
      .done_tag      (done_tag[TAG_BITS*lane +: TAG_BITS]),
      .done_code     (done_code[2*lane +: 2]),
      .bist_run      (bist_run_q),
      .bist_clear    (bist_clear_q),
      .bist_ce       (bist_ce_q),
      .bist_queue_ce (bist_queue_ce_q),
      .bist_we       (bist_we_q),
      .bist_addr     (bist_addr_q),
      .bist_pattern  (bist_pattern_q),
      .bist_fail     (lane_bist_fail[lane])
    );

    assign bist_fail[lane]            = lane_bist_fail[lane][0];
    assign bist_fail[CHANNELS + lane] = lane_bist_fail[lane][1];
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
