// ============================================================================
// mmc_sched_lane.sv : remap, die queues and dispatch for one channel
// ============================================================================

module mmc_sched_lane
  import mmc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // ---------------------------------------------------------------- remap macro port
  input  logic                       remap_ce,
  input  logic                       remap_we,
  input  logic [7:0]                 remap_addr,
  input  logic [63:0]                remap_wdata,
  output logic [63:0]                remap_rdata,

  // ---------------------------------------------------------------- stripe lookup
  input  logic                       lookup_valid,
  input  logic [1:0]                 lookup_field,
  input  logic                       entry_valid,
  input  logic [1:0]                 entry_op,
  input  logic [FLASH_PAGE_BITS-1:0] entry_page,
  input  logic [TAG_BITS-1:0]        entry_tag,
  output logic [4:0]                 room,

  // ---------------------------------------------------------------- configuration and start-up
  input  logic                       tick,
  input  logic [15:0]                cfg_t_read,
  input  logic [15:0]                cfg_t_prog,
  input  logic [15:0]                cfg_t_erase,
  input  logic [15:0]                cfg_t_reset,
  input  logic [7:0]                 cfg_t_poll,
  input  logic [15:0]                cfg_t_limit,
  input  logic                       start,
  input  logic [DIES-1:0]            die_mask,
  output logic                       up,
  output logic [DIES-1:0]            dead,

  // ---------------------------------------------------------------- channel
  output logic                       cmd_valid,
  output logic [2:0]                 cmd_op,
  output logic [2:0]                 cmd_die,
  output logic [ROW_BITS-1:0]        cmd_row,
  input  logic                       cmd_ready,
  input  logic                       cpl_valid,
  input  logic [2:0]                 cpl_op,
  input  logic [2:0]                 cpl_die,
  // status bit 6 is ready and bit 0 is fail, the others are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                 cpl_status,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- completions
  output logic                       done_valid,
  output logic [TAG_BITS-1:0]        done_tag,
  output logic [1:0]                 done_code,

  // ---------------------------------------------------------------- BIST
  input  logic                       bist_run,
  input  logic                       bist_clear,
  input  logic                       bist_ce,
  input  logic                       bist_queue_ce,
  input  logic                       bist_we,
  input  logic [7:0]                 bist_addr,
  input  logic [1:0]                 bist_pattern,
  output logic [1:0]                 bist_fail
);

  // queue entry {unmapped, op, tag, row}
  localparam int ENTRY_BITS = 1 + 2 + TAG_BITS + ROW_BITS;

  // ---------------------------------------------------------------- lookup and queue port
  logic [15:0]                   field;
  logic [2:0]                    entry_die;
  logic                          entry_unmapped;
  logic [ENTRY_BITS-1:0]         entry_word;

  logic                          port_ce;
  logic                          port_we;
  logic [5:0]                    port_addr;
  logic [ENTRY_BITS-1:0]         port_wdata;
  // bit 27 of the queue word is spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]                   queue_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          port_enqueue;
  logic                          port_refill;
  logic                          port_direct;
  logic                          port_bypass;
  logic [2:0]                    port_die;
  logic [1:0]                    port_op;
  logic                          port_program;

  logic                          refill_wait;
  logic [2:0]                    refill_wait_die;
  logic [DIES-1:0]               refill_pending;
  logic [DIES-1:0]               refill_want;
  logic [2:0]                    refill_die;
  logic                          refill_free;
  logic [ENTRY_BITS-1:0]         head_entry;

  // ---------------------------------------------------------------- channel inputs
  logic                          ready_q;
  logic                          cpl_valid_q;
  logic [2:0]                    cpl_op_q;
  logic [2:0]                    cpl_die_q;
  logic                          cpl_ready_q;
  logic                          cpl_fail_q;
  logic [15:0]                   busy_ticks;

  // ---------------------------------------------------------------- dies
  logic [DIES-1:0]               die_enqueue;
  logic [DIES-1:0]               die_load_direct;
  logic [DIES-1:0]               die_load_refill;
  logic [DIES-1:0]               die_issue;
  logic [DIES-1:0]               die_drain;
  logic [DIES-1:0]               die_cpl;
  logic [DIES-1:0][2:0]          die_write_slot;
  logic [DIES-1:0][2:0]          die_read_slot;
  logic [DIES-1:0][3:0]          die_count;
  logic [DIES-1:0]               die_head_valid;
  logic [DIES-1:0]               die_head_unmapped;
  logic [DIES-1:0][TAG_BITS-1:0] die_head_tag;
  logic [DIES-1:0][ROW_BITS-1:0] die_head_row;
  logic [DIES-1:0]               die_can_move;
  logic [DIES-1:0][2:0]          die_move_op;
  logic [DIES-1:0]               die_can_poll;
  logic [DIES-1:0]               die_can_array;
  logic [DIES-1:0][2:0]          die_array_op;
  logic [DIES-1:0]               die_can_drain;
  logic [DIES-1:0]               die_complete;
  logic [DIES-1:0][1:0]          die_complete_code;
  logic [DIES-1:0]               die_up;
  logic [DIES-1:0]               touched;
  logic [2:0]                    die_issue_op;

  // ---------------------------------------------------------------- order and dispatch
  logic                          order_push;
  logic                          order_pop;
  logic                          order_valid;
  logic [2:0]                    order_die;
  logic                          bypass;
  logic [2:0]                    bypass_op;
  logic                          issue;
  logic                          issue_move;
  logic [2:0]                    issue_die;
  logic [2:0]                    issue_op;
  logic [ROW_BITS-1:0]           issue_row;
  logic                          drain;
  logic [2:0]                    drain_die;
  logic                          cpl_complete;
  logic                          armed;

  // ============================================================================
  // Remap macro and field register (edges 2 and 3)
  // ============================================================================

  mmc_sram_256x64 u_remap (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (remap_ce),
    .we           (remap_we),
    .addr         (remap_addr),
    .wdata        (remap_wdata),
    .rdata        (remap_rdata),
    .bist_run     (bist_run),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail[0])
  );

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      field <= remap_rdata[16*lookup_field +: 16];
    end
  end

  // An unused op value is completed as unmapped, without a channel command.
  assign entry_die      = field[14:12];
  assign entry_unmapped = !field[15] || entry_op == 2'd3;
  assign entry_word     = {entry_unmapped, entry_op, entry_tag, field[11:0], entry_page};

  // ============================================================================
  // Queue port register (edge 4) and queue macro (edge 5)
  // ============================================================================

  // head reloads
  for (genvar die = 0; die < DIES; die++) begin : g_refill
    assign refill_pending[die] = ((port_refill || (port_enqueue && port_direct)) && port_die == 3'(die)) ||
                                 (refill_wait && refill_wait_die == 3'(die));
    assign refill_want[die]    = !die_head_valid[die] && die_count[die] != 4'd0 && !refill_pending[die];
  end

  always_comb begin
    refill_die = '0;
    for (int die = DIES - 1; die >= 0; die--) begin
      if (refill_want[die]) begin
        refill_die = 3'(die);
      end
    end
  end

  // Stripe entries have the port first. A head reload also keeps clear of an
  // entry one stage behind, so that at most one head is loaded per cycle.
  assign refill_free = !entry_valid && !lookup_valid && refill_want != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce      <= 1'b0;
      port_we      <= 1'b0;
      port_enqueue <= 1'b0;
      port_refill  <= 1'b0;
    end else begin
      port_ce      <= entry_valid || refill_free;
      port_we      <= entry_valid;
      port_enqueue <= entry_valid;
      port_refill  <= refill_free;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      port_addr   <= {entry_die, die_write_slot[entry_die]};
      port_wdata  <= entry_word;
      port_die    <= entry_die;
      port_direct <= die_count[entry_die] == 4'd0;
      port_bypass <= die_count[entry_die] == 4'd0 && !entry_unmapped && !dead[entry_die];
    end else begin
      port_addr   <= {refill_die, die_read_slot[refill_die]};
      port_die    <= refill_die;
    end
  end

  mmc_sram_64x28 u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .ce           (port_ce),
    .we           (port_we),
    .addr         (port_addr),
    .wdata        ({1'b0, port_wdata}),
    .rdata        (queue_rdata),
    .bist_run     (bist_run),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_queue_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr[5:0]),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_wait     <= 1'b0;
      refill_wait_die <= '0;
    end else begin
      refill_wait     <= port_refill;
      refill_wait_die <= port_die;
    end
  end

  // ============================================================================
  // Bypass (edge 5)
  // ============================================================================

  assign port_op      = port_wdata[25:24];
  assign port_program = port_op == STRIPE_PROGRAM;

  // A program may only pass when no older data move waits in the lane.
  assign bypass = port_enqueue && port_bypass && ready_q && (!port_program || !order_valid);

  always_comb begin
    if (port_program) begin
      bypass_op = CMD_PROGRAM;
    end else if (port_op == STRIPE_READ) begin
      bypass_op = CMD_READ_ARRAY;
    end else begin
      bypass_op = CMD_ERASE;
    end
  end

  // ============================================================================
  // Data-move order
  // ============================================================================

  // The pop is registered to keep the commit decision off the FIFO's wide
  // shift. For that one cycle the head still names the die just sent, whose
  // candidates the dispatcher drops anyway, and a program bypass waits.
  assign order_push = port_enqueue && !port_op[1] && !(bypass && port_program);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_pop <= 1'b0;
    end else begin
      order_pop <= issue && issue_move;
    end
  end

  mmc_sched_fifo #(
    .WIDTH        (3),
    .DEPTH        (32),
    .COUNT_BITS   (6)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (order_push),
    .push_data (port_die),
    .pop       (order_pop),
    .valid     (order_valid),
    .head      (order_die)
  );

  // ============================================================================
  // Channel inputs
  // ============================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      cpl_valid_q <= 1'b0;
    end else begin
      ready_q     <= cmd_ready;
      cpl_valid_q <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    cpl_op_q    <= cpl_op;
    cpl_die_q   <= cpl_die;
    cpl_ready_q <= cpl_status[6];
    cpl_fail_q  <= cpl_status[0];
  end

  always_comb begin
    case (cpl_op_q)
      CMD_RESET:   busy_ticks = cfg_t_reset;
      CMD_PROGRAM: busy_ticks = cfg_t_prog;
      CMD_ERASE:   busy_ticks = cfg_t_erase;
      default:     busy_ticks = cfg_t_read;
    endcase
  end

  // ============================================================================
  // Dies
  // ============================================================================

  assign die_issue_op = bypass ? bypass_op : issue_op;
  assign head_entry   = refill_wait ? queue_rdata[ENTRY_BITS-1:0] : port_wdata;

  for (genvar die = 0; die < DIES; die++) begin : g_die
    assign die_enqueue[die]     = entry_valid && entry_die == 3'(die);
    assign die_load_direct[die] = port_enqueue && port_direct && port_die == 3'(die);
    assign die_load_refill[die] = refill_wait && refill_wait_die == 3'(die);
    assign die_issue[die]       = (bypass && port_die == 3'(die)) || (issue && issue_die == 3'(die));
    assign die_drain[die]       = drain && drain_die == 3'(die);
    assign die_cpl[die]         = cpl_valid_q && cpl_die_q == 3'(die);

    assign touched[die] = die_cpl[die] || die_issue[die] || die_load_direct[die] ||
                          die_load_refill[die] || die_drain[die];

    mmc_sched_die u_die (
      .clk           (clk),
      .rst_n         (rst_n),
      .tick          (tick),
      .busy_ticks    (busy_ticks),
      .poll_ticks    (cfg_t_poll),
      .limit_ticks   (cfg_t_limit),
      .start         (start),
      .masked        (die_mask[die]),
      .enqueue       (die_enqueue[die]),
      .write_slot    (die_write_slot[die]),
      .read_slot     (die_read_slot[die]),
      .count         (die_count[die]),
      .load_head     (die_load_direct[die] || die_load_refill[die]),
      .load_entry    (head_entry),
      .head_valid    (die_head_valid[die]),
      .head_unmapped (die_head_unmapped[die]),
      .head_tag      (die_head_tag[die]),
      .head_row      (die_head_row[die]),
      .issue         (die_issue[die]),
      .issue_op      (die_issue_op),
      .drain         (die_drain[die]),
      .can_move      (die_can_move[die]),
      .move_op       (die_move_op[die]),
      .can_poll      (die_can_poll[die]),
      .can_array     (die_can_array[die]),
      .array_op      (die_array_op[die]),
      .can_drain     (die_can_drain[die]),
      .cpl           (die_cpl[die]),
      .cpl_op        (cpl_op_q),
      .cpl_ready     (cpl_ready_q),
      .cpl_fail      (cpl_fail_q),
      .complete      (die_complete[die]),
      .complete_code (die_complete_code[die]),
      .dead          (dead[die]),
      .up            (die_up[die])
    );
  end

  // ============================================================================
  // Dispatcher and output register
  // ============================================================================

  mmc_sched_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (rst_n),
    .order_valid   (order_valid),
    .order_die     (order_die),
    .can_move      (die_can_move),
    .move_op       (die_move_op),
    .can_poll      (die_can_poll),
    .can_array     (die_can_array),
    .array_op      (die_array_op),
    .can_drain     (die_can_drain),
    .head_row      (die_head_row),
    .touched       (touched),
    .channel_ready (ready_q),
    .bypass        (bypass),
    .done_busy     (cpl_valid_q),
    .issue         (issue),
    .issue_move    (issue_move),
    .issue_die     (issue_die),
    .issue_op      (issue_op),
    .issue_row     (issue_row),
    .drain         (drain),
    .drain_die     (drain_die)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op    <= '0;
      cmd_die   <= '0;
      cmd_row   <= '0;
    end else begin
      cmd_valid <= bypass || issue;
      if (bypass) begin
        cmd_op  <= bypass_op;
        cmd_die <= port_die;
        cmd_row <= port_wdata[ROW_BITS-1:0];
      end else if (issue) begin
        cmd_op  <= issue_op;
        cmd_die <= issue_die;
        cmd_row <= issue_row;
      end
    end
  end

  // ============================================================================
  // Completions
  // ============================================================================

  // Channel completions first. A dropped erase waits for a free cycle.
  assign cpl_complete = die_complete != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_tag   <= '0;
      done_code  <= '0;
    end else begin
      done_valid <= cpl_complete || drain;
      if (cpl_complete) begin
        done_tag  <= die_head_tag[cpl_die_q];
        done_code <= die_complete_code[cpl_die_q];
      end else if (drain) begin
        done_tag  <= die_head_tag[drain_die];
        done_code <= die_head_unmapped[drain_die] ? DONE_UNMAPPED : DONE_DEAD;
      end
    end
  end

  // ============================================================================
  // Queue room and start-up
  // ============================================================================

  // room[k] is set while every die queue holds at most 7 - k entries
  always_comb begin
    room = '1;
    for (int level = 0; level < 5; level++) begin
      for (int die = 0; die < DIES; die++) begin
        if (die_count[die] > 4'(7 - level)) begin
          room[level] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      up    <= 1'b0;
    end else begin
      if (start) begin
        armed <= 1'b1;
      end
      up <= armed && die_up == '1;
    end
  end

endmodule
