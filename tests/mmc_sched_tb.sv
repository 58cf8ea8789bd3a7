// ============================================================================
// mmc_sched_tb.sv : self-checking testbench of the scheduler partition
// ============================================================================

`timescale 1ns/1ps

module mmc_sched_tb;

  import mmc_pkg::*;

  // ================================================================ sizes
  localparam int MAX_IDS      = 2048;
  localparam int LANE_DEPTH   = 16;
  localparam int TAGS         = 32;
  localparam int STALL_LIMIT  = 60000;
  localparam int OP_READ      = 0;
  localparam int OP_PROGRAM   = 1;
  localparam int OP_ERASE     = 2;
  localparam int OP_RESET     = 3;
  localparam int UNKNOWN      = -1;
  localparam int PROBE_DIE    = 7;
  localparam logic [11:0] PROBE_BLOCK = 12'habc;
  localparam int PROBE_PAGE   = 17'h1ffff;

  // ================================================================ clock and reset
  real    period_ns;
  logic   clk;
  logic   rst_n;
  longint cycle;
  logic   rst_at_1;
  logic   rst_at_2;
  bit     reset_seen;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ================================================================ dut ports
  logic                         stripe_valid;
  logic [1:0]                   stripe_op;
  logic [PAGE_BITS-1:0]         stripe_page;
  logic [TAG_BITS-1:0]          stripe_tag;
  logic                         stripe_ready;
  logic [3:0]                   done_valid;
  logic [4*TAG_BITS-1:0]        done_tag;
  logic [7:0]                   done_code;
  logic [31:0]                  done_dead;
  logic                         done_started;
  logic                         tbl_req;
  logic                         tbl_write;
  logic [TABLE_BITS+1:0]        tbl_addr;
  logic [15:0]                  tbl_wdata;
  logic                         tbl_ack;
  logic [15:0]                  tbl_rdata;
  logic                         cfg_start;
  logic [15:0]                  cfg_t_read;
  logic [15:0]                  cfg_t_prog;
  logic [15:0]                  cfg_t_erase;
  logic [15:0]                  cfg_t_reset;
  logic [7:0]                   cfg_t_poll;
  logic [15:0]                  cfg_t_limit;
  logic [31:0]                  cfg_die_mask;
  logic                         bist_run;
  logic                         bist_clear;
  logic                         bist_ce;
  logic                         bist_we;
  logic [7:0]                   bist_addr;
  logic [1:0]                   bist_pattern;
  logic [MACROS_SCHED-1:0]      bist_fail;

  logic                         ch_cmd_valid  [CHANNELS];
  logic [2:0]                   ch_cmd_op     [CHANNELS];
  logic [2:0]                   ch_cmd_die    [CHANNELS];
  logic [ROW_BITS-1:0]          ch_cmd_row    [CHANNELS];
  logic                         ch_cmd_ready  [CHANNELS];
  logic                         ch_cpl_valid  [CHANNELS];
  logic [2:0]                   ch_cpl_op     [CHANNELS];
  logic [2:0]                   ch_cpl_die    [CHANNELS];
  logic [7:0]                   ch_cpl_status [CHANNELS];

  mmc_sched dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .stripe_valid   (stripe_valid),
    .stripe_op      (stripe_op),
    .stripe_page    (stripe_page),
    .stripe_tag     (stripe_tag),
    .stripe_ready   (stripe_ready),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .done_code      (done_code),
    .done_dead      (done_dead),
    .done_started   (done_started),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .cfg_start      (cfg_start),
    .cfg_t_read     (cfg_t_read),
    .cfg_t_prog     (cfg_t_prog),
    .cfg_t_erase    (cfg_t_erase),
    .cfg_t_reset    (cfg_t_reset),
    .cfg_t_poll     (cfg_t_poll),
    .cfg_t_limit    (cfg_t_limit),
    .cfg_die_mask   (cfg_die_mask),
    .ch0_cmd_valid  (ch_cmd_valid[0]),
    .ch0_cmd_op     (ch_cmd_op[0]),
    .ch0_cmd_die    (ch_cmd_die[0]),
    .ch0_cmd_row    (ch_cmd_row[0]),
    .ch0_cmd_ready  (ch_cmd_ready[0]),
    .ch0_cpl_valid  (ch_cpl_valid[0]),
    .ch0_cpl_op     (ch_cpl_op[0]),
    .ch0_cpl_die    (ch_cpl_die[0]),
    .ch0_cpl_status (ch_cpl_status[0]),
    .ch1_cmd_valid  (ch_cmd_valid[1]),
    .ch1_cmd_op     (ch_cmd_op[1]),
    .ch1_cmd_die    (ch_cmd_die[1]),
    .ch1_cmd_row    (ch_cmd_row[1]),
    .ch1_cmd_ready  (ch_cmd_ready[1]),
    .ch1_cpl_valid  (ch_cpl_valid[1]),
    .ch1_cpl_op     (ch_cpl_op[1]),
    .ch1_cpl_die    (ch_cpl_die[1]),
    .ch1_cpl_status (ch_cpl_status[1]),
    .ch2_cmd_valid  (ch_cmd_valid[2]),
    .ch2_cmd_op     (ch_cmd_op[2]),
    .ch2_cmd_die    (ch_cmd_die[2]),
    .ch2_cmd_row    (ch_cmd_row[2]),
    .ch2_cmd_ready  (ch_cmd_ready[2]),
    .ch2_cpl_valid  (ch_cpl_valid[2]),
    .ch2_cpl_op     (ch_cpl_op[2]),
    .ch2_cpl_die    (ch_cpl_die[2]),
    .ch2_cpl_status (ch_cpl_status[2]),
    .ch3_cmd_valid  (ch_cmd_valid[3]),
    .ch3_cmd_op     (ch_cmd_op[3]),
    .ch3_cmd_die    (ch_cmd_die[3]),
    .ch3_cmd_row    (ch_cmd_row[3]),
    .ch3_cmd_ready  (ch_cmd_ready[3]),
    .ch3_cpl_valid  (ch_cpl_valid[3]),
    .ch3_cpl_op     (ch_cpl_op[3]),
    .ch3_cpl_die    (ch_cpl_die[3]),
    .ch3_cpl_status (ch_cpl_status[3]),
    .bist_run       (bist_run),
    .bist_clear     (bist_clear),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_fail      (bist_fail)
  );

  // ================================================================ failure reporting
  int errors;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    $error("%s", text);
  endfunction

  // ================================================================ remap table copy
  logic [15:0] table_copy [1024][CHANNELS];
  bit          table_known [1024];

  // ================================================================ stripe commands
  int          id_op      [MAX_IDS];
  int          id_page    [MAX_IDS];
  logic [15:0] id_field   [MAX_IDS][CHANNELS];
  logic [3:0]  id_done    [MAX_IDS];
  int          id_expect  [MAX_IDS][CHANNELS];
  bit          id_moved   [MAX_IDS][CHANNELS];
  int          id_gap     [MAX_IDS];
  longint      id_sent_at [MAX_IDS];
  int          ids_made;
  int          ids_sent;
  int          ids_finished;
  int          tag_owner  [TAGS];
  bit          tag_barred [TAGS];
  int          send_queue [$];

  // ================================================================ sequencer side
  bit          skid_stress;
  bit          ready_copy;
  int          low_beats;
  int          low_beats_peak;
  int          ready_falls;
  int          send_gap_percent;
  longint      launch_cycle;
  int          latency_seen [CHANNELS];
  int          latency_worst;
  int          latency_id;
  int          probes_left;
  int          gap_waited;

  // ================================================================ table port side
  bit          table_busy;
  bit          table_is_write;
  int          table_index;
  int          table_channel;
  logic [15:0] table_value;
  int          table_acks;

  // ================================================================ channel models
  typedef struct packed {
    int     op;
    int     die;
    int     row;
    int     id;
    longint arrival;
  } lane_cmd_t;

  lane_cmd_t lane_fifo      [CHANNELS][$];
  lane_cmd_t lane_current   [CHANNELS];
  bit        lane_running   [CHANNELS];
  int        lane_left      [CHANNELS];
  bit        lane_ready_1   [CHANNELS];
  bit        lane_ready_2   [CHANNELS];
  int        lane_data_queue [CHANNELS][$];
  int        die_queue      [CHANNELS * DIES][$];
  int        stall_percent;
  int        transfer_cycles;
  longint    lane_commands;

  // ================================================================ dies
  longint      die_busy_until  [CHANNELS * DIES];
  bit          die_stuck       [CHANNELS * DIES];
  bit          die_fail        [CHANNELS * DIES];
  bit          die_confirmed   [CHANNELS * DIES];
  bit          die_reset_sent  [CHANNELS * DIES];
  bit          die_dead_seen   [CHANNELS * DIES];
  int          die_holding     [CHANNELS * DIES];
  int          die_inflight    [CHANNELS * DIES];
  int          die_op_kind     [CHANNELS * DIES];
  longint      die_op_start    [CHANNELS * DIES];
  longint      die_op_end      [CHANNELS * DIES];
  longint      die_last_poll   [CHANNELS * DIES];
  int          die_polls       [CHANNELS * DIES];
  int          busy_min        [CHANNELS * DIES][4];
  int          busy_max        [CHANNELS * DIES][4];
  bit          program_fail_at [bit [23:0]];
  bit          erase_fail_at   [bit [16:0]];

  // ================================================================ progress
  bit          started_seen;
  bit          strict_timing;
  int          poll_slack;
  int          poll_late;
  bit          start_given;
  longint      last_progress;
  longint      max_cycles;
  logic [MACROS_SCHED-1:0] bist_allowed;
  string       test_name;
  longint      dead_deadline   [CHANNELS * DIES];

  // ================================================================ helpers
  function automatic string op_name(input int op);
    case (op)
      CMD_RESET:      return "RESET";
      CMD_STATUS:     return "STATUS";
      CMD_READ_ARRAY: return "READ_ARRAY";
      CMD_READ_DATA:  return "READ_DATA";
      CMD_PROGRAM:    return "PROGRAM";
      CMD_ERASE:      return "ERASE";
      CMD_DROP_WRITE: return "DROP_WRITE";
      default:        return "DROP_READ";
    endcase
  endfunction

  function automatic int table_index_of(input int page);
    logic [PAGE_BITS-1:0] bits;
    bits = PAGE_BITS'(page);
    return {bits[16:10], bits[2:0]};
  endfunction

  function automatic int row_of(input int id, input int lane);
    logic [PAGE_BITS-1:0] bits;
    bits = PAGE_BITS'(id_page[id]);
    return {id_field[id][lane][11:0], bits[9:3]};
  endfunction

  function automatic int cfg_ticks(input int kind);
    case (kind)
      OP_READ:    return int'(cfg_t_read);
      OP_PROGRAM: return int'(cfg_t_prog);
      OP_ERASE:   return int'(cfg_t_erase);
      default:    return int'(cfg_t_reset);
    endcase
  endfunction

  function automatic bit die_is_busy(input int slot);
    return cycle < die_busy_until[slot];
  endfunction

  function automatic bit die_masked(input int slot);
    return cfg_die_mask[slot];
  endfunction

  // Removes one id from a die queue wherever it stands.
  function automatic void drop_from_die_queue(input int slot, input int id);
    for (int i = 0; i < die_queue[slot].size(); i++) begin
      if (die_queue[slot][i] == id) begin
        die_queue[slot].delete(i);
        return;
      end
    end
  endfunction

  function automatic void set_expect(input int id, input int lane, input int code);
    if (id_expect[id][lane] != UNKNOWN && id_expect[id][lane] != code) begin
      fail($sformatf("stripe %0d lane %0d: outcome %0d after %0d", id, lane, code, id_expect[id][lane]));
    end
    id_expect[id][lane] = code;
  endfunction

  // ================================================================ stripe command monitor
  function automatic void monitor_done(input int lane);
    int tag;
    int code;
    int id;
    int slot;
    int die;
    if (done_valid[lane] !== 1'b1) begin
      return;
    end
    last_progress = cycle;
    tag  = int'(done_tag[TAG_BITS*lane +: TAG_BITS]);
    code = int'(done_code[2*lane +: 2]);
    id   = tag_owner[tag];
    if (tag_barred[tag]) begin
      fail($sformatf("lane %0d completes tag %0d of the stripe command offered while the start-up ran", lane, tag));
      return;
    end
    if (id < 0) begin
      fail($sformatf("lane %0d completion with tag %0d, which is not in flight", lane, tag));
      return;
    end
    if (id_done[id][lane]) begin
      fail($sformatf("lane %0d completes stripe %0d (tag %0d) twice", lane, id, tag));
      return;
    end
    die  = int'(id_field[id][lane][14:12]);
    slot = DIES * lane + die;

    if (id_expect[id][lane] != UNKNOWN) begin
      if (code != id_expect[id][lane]) begin
        fail($sformatf("lane %0d stripe %0d (op %0d page %05h): code %0d, expected %0d",
                       lane, id, id_op[id], id_page[id], code, id_expect[id][lane]));
      end
    end else if (code == int'(DONE_DEAD) && id_field[id][lane][15]
                 && (die_stuck[slot] || die_masked(slot))
                 && (id_op[id] == int'(STRIPE_ERASE) || id_moved[id][lane])) begin
      if (dead_deadline[slot] == 0) begin
        dead_deadline[slot] = cycle + 4;
      end
    end else begin
      fail($sformatf("lane %0d stripe %0d (op %0d page %05h): code %0d before its outcome was known",
                     lane, id, id_op[id], id_page[id], code));
    end

    id_done[id][lane] = 1'b1;
    if (id_done[id] == 4'hf) begin
      tag_owner[tag] = -1;
      ids_finished++;
    end
  endfunction

  // ================================================================ channel model
  function automatic logic [7:0] status_byte(input int slot);
    logic [7:0] value;
    value    = 8'($urandom);
    value[6] = !die_is_busy(slot);
    value[0] = die_fail[slot];
    return value;
  endfunction

  // A stuck die never finishes an operation started from then on.
  function automatic longint draw_busy(input int slot, input int kind);
    if (die_stuck[slot]) begin
      return 64'd1 << 40;
    end
    return longint'($urandom_range(busy_max[slot][kind], busy_min[slot][kind]));
  endfunction

  // Checks made when the channel starts a command. The result is the
  // stripe command that it serves, or -1.
  function automatic int start_command(input int lane, input lane_cmd_t command);
    int slot;
    int id;
    int head;
    int expect_op;
    int elapsed;
    int ticks;
    string since;
    slot = DIES * lane + command.die;
    id = -1;

    if (command.die == PROBE_DIE && command.row == {PROBE_BLOCK, 7'h7f}) begin
      fail($sformatf("lane %0d: %s for the stripe command offered while the start-up ran", lane,
                     op_name(command.op)));
    end

    if (command.op != int'(CMD_DROP_WRITE) && command.op != int'(CMD_DROP_READ)) begin
      if (die_masked(slot)) begin
        fail($sformatf("lane %0d: %s to masked die %0d", lane, op_name(command.op), command.die));
      end
      if (die_dead_seen[slot]) begin
        fail($sformatf("lane %0d: %s to die %0d, which is marked dead", lane, op_name(command.op), command.die));
      end
      if (command.op != int'(CMD_STATUS) && command.op != int'(CMD_RESET) && die_is_busy(slot)) begin
        fail($sformatf("lane %0d: %s to busy die %0d", lane, op_name(command.op), command.die));
      end
    end

    case (command.op)
      CMD_RESET: begin
        if (started_seen) begin
          fail($sformatf("lane %0d: reset of die %0d after start-up", lane, command.die));
        end
        if (!start_given) begin
          fail($sformatf("lane %0d: reset of die %0d before cfg_start", lane, command.die));
        end
        if (die_reset_sent[slot]) begin
          fail($sformatf("lane %0d: second reset of die %0d in one start-up", lane, command.die));
        end
        die_reset_sent[slot] = 1'b1;
      end

      CMD_STATUS: begin
        if (!die_reset_sent[slot]) begin
          fail($sformatf("lane %0d: status poll of die %0d before its reset", lane, command.die));
        end
        // With one operation at a time on a lane the polls come on time, so
        // those tests also bound the wait from above.
        if (die_polls[slot] == 0) begin
          elapsed = int'(command.arrival - die_op_end[slot]);
          ticks   = cfg_ticks(die_op_kind[slot]);
          since   = "operation";
        end else begin
          elapsed = int'(command.arrival - die_last_poll[slot]);
          ticks   = int'(cfg_t_poll);
          since   = "previous poll";
        end
        if (strict_timing && elapsed - 64 * ticks > poll_late) begin
          poll_late = elapsed - 64 * ticks;
        end
        if (elapsed < 64 * (ticks - 1) || (strict_timing && elapsed > 64 * (ticks + 1) + poll_slack)) begin
          fail($sformatf("lane %0d die %0d: poll %0d came %0d cycles after the %s, the wait is %0d ticks",
                         lane, command.die, die_polls[slot] + 1, elapsed, since, ticks));
        end
        die_polls[slot]++;
        die_last_poll[slot] = command.arrival;
      end

      CMD_READ_ARRAY, CMD_ERASE, CMD_PROGRAM: begin
        if (!die_confirmed[slot] || die_holding[slot] >= 0 || die_inflight[slot] >= 0) begin
          fail($sformatf("lane %0d: %s to die %0d, which is not idle (ready seen %0d, holding %0d, in flight %0d)",
                         lane, op_name(command.op), command.die, die_confirmed[slot], die_holding[slot],
                         die_inflight[slot]));
        end
        expect_op = (command.op == int'(CMD_READ_ARRAY)) ? int'(STRIPE_READ)
                  : (command.op == int'(CMD_ERASE)) ? int'(STRIPE_ERASE) : int'(STRIPE_PROGRAM);
        if (die_queue[slot].size() == 0) begin
          fail($sformatf("lane %0d: %s to die %0d with no stripe command for it", lane, op_name(command.op),
                         command.die));
          return -1;
        end
        id = die_queue[slot][0];
        if (id_op[id] != expect_op) begin
          fail($sformatf("lane %0d die %0d: %s, but the oldest stripe command of the die is op %0d (page %05h)",
                         lane, command.die, op_name(command.op), id_op[id], id_page[id]));
        end else if (command.op == int'(CMD_ERASE)) begin
          if (command.row[ROW_BITS-1:FLASH_PAGE_BITS] != row_of(id, lane) >> FLASH_PAGE_BITS) begin
            fail($sformatf("lane %0d die %0d: erase row %05h, expected block %03h", lane, command.die,
                           command.row, row_of(id, lane) >> FLASH_PAGE_BITS));
          end
        end else if (command.row != row_of(id, lane)) begin
          fail($sformatf("lane %0d die %0d: %s row %05h, expected %05h (page %05h)", lane, command.die,
                         op_name(command.op), command.row, row_of(id, lane), id_page[id]));
        end
        if (command.op == int'(CMD_PROGRAM)) begin
          if (lane_data_queue[lane].size() == 0 || lane_data_queue[lane][0] != id) begin
            fail($sformatf("lane %0d: program of page %05h ahead of an older data move", lane, id_page[id]));
          end else begin
            void'(lane_data_queue[lane].pop_front());
          end
          id_moved[id][lane] = 1'b1;
        end
        void'(die_queue[slot].pop_front());
        die_inflight[slot] = id;
        die_op_start[slot] = command.arrival;
      end

      CMD_READ_DATA: begin
        head = (lane_data_queue[lane].size() > 0) ? lane_data_queue[lane][0] : -1;
        if (head < 0 || die_holding[slot] != head) begin
          fail($sformatf("lane %0d: read data of die %0d (holding stripe %0d), oldest data move is stripe %0d",
                         lane, command.die, die_holding[slot], head));
        end else begin
          void'(lane_data_queue[lane].pop_front());
          id_moved[head][lane] = 1'b1;
          id = head;
        end
      end

      default: begin
        head = (lane_data_queue[lane].size() > 0) ? lane_data_queue[lane][0] : -1;
        expect_op = (command.op == int'(CMD_DROP_WRITE)) ? int'(STRIPE_PROGRAM) : int'(STRIPE_READ);
        if (head < 0 || id_op[head] != expect_op) begin
          fail($sformatf("lane %0d: %s with oldest data move %0d", lane, op_name(command.op), head));
        end else begin
          slot = DIES * lane + int'(id_field[head][lane][14:12]);
          if (id_field[head][lane][15] && !die_stuck[slot] && !die_masked(slot)) begin
            fail($sformatf("lane %0d: %s of page %05h, whose die %0d is mapped and alive", lane,
                           op_name(command.op), id_page[head], id_field[head][lane][14:12]));
          end
          void'(lane_data_queue[lane].pop_front());
          if (id_field[head][lane][15]) begin
            drop_from_die_queue(slot, head);
          end
          id_moved[head][lane] = 1'b1;
          id = head;
        end
      end
    endcase
    return id;
  endfunction

  // Effects of a command at its completion, and the completion itself.
  function automatic logic [7:0] finish_command(input int lane, input lane_cmd_t command);
    int slot;
    int id;
    logic [7:0] status;
    slot = DIES * lane + command.die;
    status = 8'h00;
    case (command.op)
      CMD_RESET: begin
        die_confirmed[slot]  = 1'b0;
        die_holding[slot]    = -1;
        die_inflight[slot]   = -1;
        die_fail[slot]       = 1'b0;
        die_op_kind[slot]    = OP_RESET;
        die_op_start[slot]   = command.arrival;
        die_op_end[slot]     = cycle;
        die_polls[slot]      = 0;
        die_busy_until[slot] = cycle + draw_busy(slot, OP_RESET);
      end

      CMD_STATUS: begin
        status = status_byte(slot);
        if (status[6] && !die_confirmed[slot]) begin
          die_confirmed[slot] = 1'b1;
          id = die_inflight[slot];
          if (id >= 0) begin
            if (id_op[id] == int'(STRIPE_READ)) begin
              die_holding[slot] = id;
            end else begin
              set_expect(id, lane, status[0] ? int'(DONE_FAIL) : int'(DONE_OK));
            end
            die_inflight[slot] = -1;
          end
        end
      end

      CMD_READ_ARRAY, CMD_ERASE, CMD_PROGRAM: begin
        id = die_inflight[slot];
        die_confirmed[slot] = 1'b0;
        die_op_kind[slot]   = (command.op == int'(CMD_READ_ARRAY)) ? OP_READ
                            : (command.op == int'(CMD_ERASE)) ? OP_ERASE : OP_PROGRAM;
        die_op_end[slot]    = cycle;
        die_polls[slot]     = 0;
        die_busy_until[slot] = cycle + draw_busy(slot, die_op_kind[slot]);
        die_fail[slot] = 1'b0;
        if (command.op == int'(CMD_PROGRAM) && program_fail_at.exists({lane[1:0], command.die[2:0], command.row[18:0]})) begin
          die_fail[slot] = 1'b1;
        end
        if (command.op == int'(CMD_ERASE)
            && erase_fail_at.exists({lane[1:0], command.die[2:0], command.row[18:7]})) begin
          die_fail[slot] = 1'b1;
        end
      end

      CMD_READ_DATA: begin
        if (command.id >= 0) begin
          set_expect(command.id, lane, int'(DONE_OK));
        end
        die_holding[slot] = -1;
      end

      default: begin
        if (command.id >= 0) begin
          set_expect(command.id, lane, id_field[command.id][lane][15] ? int'(DONE_DEAD) : int'(DONE_UNMAPPED));
        end
      end
    endcase
    return status;
  endfunction

  function automatic void run_lane(input int lane, input logic rst_now);
    lane_cmd_t command;
    logic [7:0] status;

    if (!rst_now || rst_at_1 !== 1'b1) begin
      lane_fifo[lane].delete();
      lane_running[lane] = 1'b0;
      ch_cmd_ready[lane] <= 1'b0;
      ch_cpl_valid[lane] <= 1'b0;
      lane_ready_2[lane] = 1'b0;
      lane_ready_1[lane] = 1'b0;
      return;
    end

    // input register
    if (ch_cmd_valid[lane] === 1'b1) begin
      last_progress = cycle;
      lane_commands++;
      if (!lane_ready_2[lane]) begin
        fail($sformatf("lane %0d: command sent while the lane's registered copy of ready was 0", lane));
      end
      if (!start_given) begin
        fail($sformatf("lane %0d: command before cfg_start", lane));
      end
      command = '{op: int'(ch_cmd_op[lane]), die: int'(ch_cmd_die[lane]), row: int'(ch_cmd_row[lane]),
                  id: -1, arrival: cycle};
      lane_fifo[lane].push_back(command);
      if (lane_fifo[lane].size() > LANE_DEPTH) begin
        fail($sformatf("lane %0d: command queue overflow", lane));
      end
      if (latency_id >= 0 && latency_seen[lane] < 0) begin
        latency_seen[lane] = cycle - launch_cycle;
      end
    end

    // completion register
    ch_cpl_valid[lane]  <= 1'b0;
    ch_cpl_op[lane]     <= 3'($urandom);
    ch_cpl_die[lane]    <= 3'($urandom);
    ch_cpl_status[lane] <= 8'($urandom);
    if (lane_running[lane]) begin
      lane_left[lane]--;
      if (lane_left[lane] <= 0) begin
        status = finish_command(lane, lane_current[lane]);
        ch_cpl_valid[lane]  <= 1'b1;
        ch_cpl_op[lane]     <= lane_current[lane].op[2:0];
        ch_cpl_die[lane]    <= lane_current[lane].die[2:0];
        ch_cpl_status[lane] <= status;
        lane_running[lane] = 1'b0;
        last_progress = cycle;
      end
    end
    if (!lane_running[lane] && lane_fifo[lane].size() > 0) begin
      lane_current[lane] = lane_fifo[lane].pop_front();
      lane_current[lane].id = start_command(lane, lane_current[lane]);
      lane_running[lane] = 1'b1;
      case (lane_current[lane].op)
        CMD_RESET:                  lane_left[lane] = 3;
        CMD_STATUS:                 lane_left[lane] = 6;
        CMD_READ_ARRAY, CMD_ERASE:  lane_left[lane] = 10;
        CMD_READ_DATA, CMD_PROGRAM: lane_left[lane] = transfer_cycles;
        default:                    lane_left[lane] = 1;
      endcase
    end

    // registered ready with room for the skid
    lane_ready_2[lane] = lane_ready_1[lane];
    lane_ready_1[lane] = ch_cmd_ready[lane];
    ch_cmd_ready[lane] <= (lane_fifo[lane].size() <= LANE_DEPTH - SKID_BEATS - 2)
                          && ($urandom_range(99, 0) >= stall_percent);
  endfunction


  // ================================================================ dead dies and start-up
  function automatic void monitor_dies();
    int slot;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int d = 0; d < DIES; d++) begin
        slot = DIES * c + d;
        if (done_dead[slot] === 1'b1 && !die_dead_seen[slot]) begin
          die_dead_seen[slot] = 1'b1;
          last_progress = cycle;
          if (!start_given) begin
            fail($sformatf("die %0d of lane %0d marked dead before cfg_start", d, c));
          end
          if (!die_masked(slot)) begin
            if (!die_stuck[slot]) begin
              fail($sformatf("die %0d of lane %0d marked dead, but it answers", d, c));
            end else if (cycle - die_op_start[slot] < 64 * (int'(cfg_t_limit) - 1)
                         || (strict_timing && cycle - die_op_end[slot]
                             > 64 * (int'(cfg_t_limit) + int'(cfg_t_poll) + 3))) begin
              fail($sformatf("die %0d of lane %0d marked dead %0d cycles after its operation, limit %0d ticks",
                             d, c, cycle - die_op_start[slot], cfg_t_limit));
            end
          end
          settle_dead(c, d);
        end
        if (done_dead[slot] !== 1'b1 && die_dead_seen[slot]) begin
          fail($sformatf("dead bit of die %0d of lane %0d fell", d, c));
          die_dead_seen[slot] = 1'b0;
        end
        if (dead_deadline[slot] != 0 && !die_dead_seen[slot] && cycle > dead_deadline[slot]) begin
          fail($sformatf("DONE_DEAD for die %0d of lane %0d, which is not marked dead", d, c));
          dead_deadline[slot] = 0;
        end
      end
    end

    if (done_started === 1'b1 && !started_seen) begin
      started_seen = 1'b1;
      last_progress = cycle;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int d = 0; d < DIES; d++) begin
          slot = DIES * c + d;
          if (die_masked(slot)) begin
            if (!die_dead_seen[slot]) begin
              fail($sformatf("started with masked die %0d of lane %0d not marked dead", d, c));
            end
          end else if (!die_dead_seen[slot] && !(die_reset_sent[slot] && die_confirmed[slot])) begin
            fail($sformatf("started before die %0d of lane %0d was reset and ready (reset %0d, ready %0d)",
                           d, c, die_reset_sent[slot], die_confirmed[slot]));
          end
        end
      end
    end
    if (done_started !== 1'b1 && started_seen) begin
      fail("done_started fell");
      started_seen = 1'b0;
    end
    if (stripe_ready === 1'b1 && done_started !== 1'b1) begin
      fail("stripe_ready high before done_started");
    end
  endfunction

  // A stripe command keeps its die queue entry until it completes, and a
  // queue has eight. The bench sees a command three edges after it drives
  // it, so only older ones are counted. The loop runs over tags and lanes in
  // one index, so that the simulator does not unroll it.
  function automatic void monitor_room();
    int held [CHANNELS * DIES];
    int id;
    int lane;
    int slot;
    int fullest;
    if (stripe_ready !== 1'b1 || ids_finished == ids_sent) begin
      return;
    end
    for (int n = 0; n < CHANNELS * DIES; n++) begin
      held[n] = 0;
    end
    fullest = 0;
    for (int n = 0; n < TAGS * CHANNELS; n++) begin
      id   = tag_owner[n / CHANNELS];
      lane = n % CHANNELS;
      if (id >= 0 && id_sent_at[id] <= cycle - 3 && !id_done[id][lane]) begin
        slot = DIES * lane + int'(id_field[id][lane][14:12]);
        held[slot]++;
        if (held[slot] > held[fullest]) begin
          fullest = slot;
        end
      end
    end
    if (held[fullest] > DIES) begin
      fail($sformatf("lane %0d die %0d: %0d stripe commands queued, but stripe_ready is 1", fullest / DIES,
                     fullest % DIES, held[fullest]));
    end
  endfunction

  // Queued commands of a newly dead die: erases and programs already sent
  // end as DONE_DEAD.
  function automatic void settle_dead(input int lane, input int die);
    int slot;
    slot = DIES * lane + die;
    if (die_inflight[slot] >= 0 && id_op[die_inflight[slot]] != int'(STRIPE_READ)) begin
      set_expect(die_inflight[slot], lane, int'(DONE_DEAD));
    end
    for (int i = 0; i < die_queue[slot].size(); i++) begin
      if (id_op[die_queue[slot][i]] == int'(STRIPE_ERASE)) begin
        set_expect(die_queue[slot][i], lane, int'(DONE_DEAD));
      end
    end
  endfunction

  // ================================================================ sequencer
  function automatic void drive_stripes(input logic rst_now);
    bit send;
    int id;
    int tag;
    int index;

    if (!rst_now) begin
      stripe_valid <= 1'b0;
      ready_copy   <= 1'b0;
      low_beats    = SKID_BEATS;
      return;
    end

    if (stripe_ready === 1'b1) begin
      low_beats = 0;
    end else if (stripe_valid === 1'b1) begin
      low_beats++;
      if (low_beats > low_beats_peak) begin
        low_beats_peak = low_beats;
      end
    end
    if (ready_copy && stripe_ready !== 1'b1) begin
      ready_falls++;
    end

    // a command offered while the start-up runs must be ignored
    if (probes_left > 0) begin
      probes_left--;
      $display("stripe command offered at cycle %0d, stripe_ready %b, done_started %b", cycle, stripe_ready,
               done_started);
      stripe_valid <= 1'b1;
      stripe_op    <= STRIPE_READ;
      stripe_page  <= PAGE_BITS'(PROBE_PAGE);
      stripe_tag   <= 5'd31;
      ready_copy   <= stripe_ready;
      return;
    end

    if (skid_stress) begin
      send = (stripe_ready === 1'b1) || (low_beats < SKID_BEATS);
    end else begin
      send = ready_copy && ($urandom_range(99, 0) >= send_gap_percent);
    end
    tag = -1;
    for (int t = 0; t < TAGS; t++) begin
      if (tag < 0 && tag_owner[t] < 0 && !tag_barred[t]) begin
        tag = t;
      end
    end
    if (send && send_queue.size() > 0 && tag >= 0 && gap_waited < id_gap[send_queue[0]]) begin
      gap_waited++;
      send = 1'b0;
    end
    if (send && send_queue.size() > 0 && tag >= 0) begin
      gap_waited = 0;
      id = send_queue.pop_front();
      id_sent_at[id] = cycle;
      index = table_index_of(id_page[id]);
      if (!table_known[index]) begin
        fail($sformatf("bench error: stripe block %0d used before its table entry was written", index));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        id_field[id][c]  = table_copy[index][c];
        id_expect[id][c] = UNKNOWN;
        id_moved[id][c]  = 1'b0;
        if (id_op[id] != int'(STRIPE_ERASE)) begin
          lane_data_queue[c].push_back(id);
        end
        if (!table_copy[index][c][15]) begin
          if (id_op[id] == int'(STRIPE_ERASE)) begin
            id_expect[id][c] = int'(DONE_UNMAPPED);
          end
        end else begin
          die_queue[DIES * c + int'(table_copy[index][c][14:12])].push_back(id);
          if (id_op[id] == int'(STRIPE_ERASE)
              && (die_dead_seen[DIES * c + int'(table_copy[index][c][14:12])])) begin
            id_expect[id][c] = int'(DONE_DEAD);
          end
        end
      end
      id_done[id]    = 4'h0;
      tag_owner[tag] = id;
      ids_sent++;
      stripe_valid <= 1'b1;
      stripe_op    <= 2'(id_op[id]);
      stripe_page  <= PAGE_BITS'(id_page[id]);
      stripe_tag   <= 5'(tag);
      if (id == latency_id) begin
        launch_cycle = cycle;
      end
    end else begin
      stripe_valid <= 1'b0;
      stripe_op    <= 2'($urandom);
      stripe_page  <= PAGE_BITS'($urandom);
      stripe_tag   <= 5'($urandom);
    end
    ready_copy <= stripe_ready;
  endfunction

  // ================================================================ table port
  function automatic void drive_table(input logic rst_now);
    if (!rst_now) begin
      table_busy = 1'b0;
      return;
    end
    if (tbl_ack === 1'b1) begin
      last_progress = cycle;
      table_acks++;
      if (!table_busy) begin
        fail("tbl_ack with no request outstanding");
      end else begin
        if (!table_is_write && tbl_rdata !== table_value) begin
          fail($sformatf("table read of index %0d channel %0d: %04h, expected %04h", table_index,
                         table_channel, tbl_rdata, table_value));
        end
        table_busy = 1'b0;
      end
    end
  endfunction

  // ================================================================ main clocked process
  always @(posedge clk) begin
    logic rst_now;
    cycle++;
    rst_now = rst_n;

    if (rst_at_2 === 1'b0) begin
      reset_seen = 1'b1;
    end
    if (reset_seen) begin
      if (rst_at_2 === 1'b0) begin
        if (stripe_ready !== 1'b0 || done_valid !== 4'h0 || tbl_ack !== 1'b0 || done_started !== 1'b0
            || done_dead !== '0 || ch_cmd_valid[0] !== 1'b0 || ch_cmd_valid[1] !== 1'b0
            || ch_cmd_valid[2] !== 1'b0 || ch_cmd_valid[3] !== 1'b0 || bist_fail !== '0) begin
          fail($sformatf("in reset: stripe_ready %b done_valid %b tbl_ack %b done_started %b done_dead %h cmd_valid %b%b%b%b bist_fail %b",
                         stripe_ready, done_valid, tbl_ack, done_started, done_dead, ch_cmd_valid[3],
                         ch_cmd_valid[2], ch_cmd_valid[1], ch_cmd_valid[0], bist_fail));
        end
      end
      if ((bist_fail & ~bist_allowed) !== '0) begin
        fail($sformatf("bist_fail %b with no fault in those macros", bist_fail));
      end
    end

    if (reset_seen && rst_at_2 === 1'b1) begin
      for (int c = 0; c < CHANNELS; c++) begin
        monitor_done(c);
      end
      monitor_dies();
      monitor_room();
      if (cycle - last_progress > STALL_LIMIT && (ids_finished < ids_sent || send_queue.size() > 0)) begin
        fail($sformatf("no progress for %0d cycles: %0d of %0d stripe commands done", STALL_LIMIT,
                       ids_finished, ids_sent));
        $fatal(1, "stalled");
      end
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", max_cycles));
      $fatal(1, "watchdog");
    end

    for (int c = 0; c < CHANNELS; c++) begin
      run_lane(c, rst_now);
    end
    drive_stripes(rst_now);
    drive_table(rst_now);

    rst_at_2 <= rst_at_1;
    rst_at_1 <= rst_now;
  end

  // ================================================================ BIST
  // Inputs driven from the step loop change on the falling edge, so they
  // never race the rising edge that samples them.
  task automatic bist_op(input bit write, input int address, input logic [1:0] pattern);
    @(negedge clk);
    bist_ce      = 1'b1;
    bist_we      = write;
    bist_addr    = address[7:0];
    bist_pattern = pattern;
  endtask

  // March C-, solid and then checkerboard background. A fault found in the
  // first pass must be cleared by a core reset and found again in the second.
  task automatic run_bist(input logic [MACROS_SCHED-1:0] expect_fail);
    logic [1:0] zero;
    int         address;
    int         passes;
    bist_allowed = expect_fail;
    passes = (expect_fail == '0) ? 1 : 2;
    for (int pass = 0; pass < passes; pass++) begin
      if (pass > 0) begin
        @(negedge clk);
        rst_n    = 1'b0;
        bist_run = 1'b0;
        clock(4);
        forget_traffic();
        @(negedge clk);
        rst_n = 1'b1;
        clock(4);
        if (bist_fail !== '0) begin
          fail($sformatf("bist_fail %b after a reset", bist_fail));
        end
      end
      @(negedge clk);
      bist_run   = 1'b1;
      bist_clear = 1'b1;
      clock(4);
      @(negedge clk);
      bist_clear = 1'b0;
      clock(4);
      for (int background = 0; background < 2; background++) begin
        zero = (background == 0) ? 2'b00 : 2'b10;
        for (int element = 0; element < 6; element++) begin
          for (int step_index = 0; step_index < 256; step_index++) begin
            address = (element == 3 || element == 4) ? 255 - step_index : step_index;
            case (element)
              0: bist_op(1'b1, address, zero);
              5: bist_op(1'b0, address, zero);
              default: begin
                bist_op(1'b0, address, (element % 2 == 1) ? zero : ~zero);
                bist_op(1'b1, address, (element % 2 == 1) ? ~zero : zero);
              end
            endcase
          end
        end
      end
      @(negedge clk);
      bist_ce = 1'b0;
      clock(12);
      if (bist_fail !== expect_fail) begin
        fail($sformatf("BIST pass %0d: bist_fail %b, expected %b", pass, bist_fail, expect_fail));
      end
    end
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    clock(6);
    if (bist_fail !== '0) begin
      fail($sformatf("bist_fail %b after bist_clear", bist_fail));
    end
    bist_allowed = '0;
    @(negedge clk);
    bist_run = 1'b0;
    clock(4);
    $display("BIST: bist_fail was %b as expected", expect_fail);
  endtask

  task automatic clock(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ================================================================ test steps
  localparam int S_CLOCK         = 0;
  localparam int S_START         = 1;
  localparam int S_WAIT_STARTED  = 2;
  localparam int S_TABLE         = 3;
  localparam int S_STRIPE        = 4;
  localparam int S_WAIT_IDLE     = 5;
  localparam int S_SKID          = 6;
  localparam int S_STALL         = 7;
  localparam int S_BUSY          = 8;
  localparam int S_STUCK         = 9;
  localparam int S_PROGRAM_FAIL  = 10;
  localparam int S_ERASE_FAIL    = 11;
  localparam int S_RESET         = 12;
  localparam int S_LATENCY       = 13;
  localparam int S_BIST          = 14;
  localparam int S_GAPS          = 15;
  localparam int S_EXPECT_SKID   = 16;
  localparam int S_WAIT_SENT     = 17;
  localparam int S_TRANSFER      = 18;
  localparam int S_STRICT        = 19;
  localparam int S_CONFIG        = 20;

  // S_CONFIG also takes OP_READ to OP_RESET for the busy times
  localparam int CFG_POLL        = 4;
  localparam int CFG_LIMIT       = 5;

  typedef struct packed {
    int kind;
    int a;
    int b;
    int c;
    int d;
    int e;
  } step_t;

  step_t steps [$];

  function automatic void step(input int kind, input int a = 0, input int b = 0, input int c = 0,
                               input int d = 0, input int e = 0);
    steps.push_back('{kind: kind, a: a, b: b, c: c, d: d, e: e});
  endfunction

  // ---------------------------------------------------------------- builders
  function automatic int field(input bit valid, input int die, input int block);
    return {valid, die[2:0], block[11:0]};
  endfunction

  // Maps the stripe block of page on every lane: die, and a block that
  // differs per lane.
  function automatic void map_page(input int page, input int die, input int block);
    for (int c = 0; c < CHANNELS; c++) begin
      step(S_TABLE, 1, table_index_of(page), c, field(1'b1, die, block + 257 * c));
    end
  endfunction

  function automatic void stripe(input int op, input int page, input int gap = 0);
    step(S_STRIPE, op, page, gap);
  endfunction

  function automatic void map_ways(input int group);
    for (int way = 0; way < DIES; way++) begin
      map_page({group[6:0], 7'd0, way[2:0]}, way, 16 * group + way + 1);
    end
  endfunction

  // ================================================================ tests
  // ---------------------------------------------------------------- stripe latency and die timers
  // Latency with empty queues and idle dies first. Then every die of every
  // lane in turn: read, program and erase with the polls timed, and a stuck
  // die marked dead within its limit.
  function automatic void build_timers();
    map_ways(0);
    map_ways(1);
    step(S_WAIT_IDLE);
    step(S_LATENCY, int'(STRIPE_READ), {7'd1, 7'd5, 3'd2});
    step(S_LATENCY, int'(STRIPE_PROGRAM), {7'd1, 7'd9, 3'd6});
    step(S_LATENCY, int'(STRIPE_ERASE), {7'd0, 7'd0, 3'd7});

    // Dies that answer 120 cycles after each erase, with the erase wait and
    // the limit both 2 ticks. The limit ends on the third tick after the
    // erase, at least 129 cycles later, so no die may be given up.
    step(S_STRICT, 0, 24);
    step(S_CONFIG, OP_ERASE, 2);
    step(S_CONFIG, CFG_LIMIT, 2);
    step(S_BUSY, -1, OP_ERASE, 120, 120);
    for (int n = 0; n < 10 * DIES; n++) begin
      stripe(int'(STRIPE_ERASE), {7'd1, 7'd0, 3'(n)});
    end
    step(S_WAIT_IDLE);
    step(S_CONFIG, OP_ERASE, 10);
    step(S_CONFIG, CFG_LIMIT, 40);

    step(S_STRICT, 1, 24);
    for (int die = 0; die < DIES; die++) begin
      step(S_BUSY, die, OP_READ, 400, 400);
      step(S_BUSY, die, OP_PROGRAM, 1000, 1000);
      step(S_BUSY, die, OP_ERASE, 800, 800);
      stripe(int'(STRIPE_READ), {7'd0, 7'd3, die[2:0]});
      step(S_WAIT_IDLE);
      stripe(int'(STRIPE_PROGRAM), {7'd0, 7'd4, die[2:0]});
      step(S_WAIT_IDLE);
      stripe(int'(STRIPE_ERASE), {7'd1, 7'd0, die[2:0]});
      step(S_WAIT_IDLE);
      for (int c = 0; c < CHANNELS; c++) begin
        step(S_STUCK, c, die, 1);
      end
      stripe(int'(STRIPE_PROGRAM), {7'd0, 7'd5, die[2:0]});
      step(S_WAIT_IDLE);
      stripe(int'(STRIPE_READ), {7'd0, 7'd6, die[2:0]});
      stripe(int'(STRIPE_ERASE), {7'd0, 7'd0, die[2:0]});
      step(S_WAIT_IDLE);
    end
    step(S_STRICT, 0, 24);
  endfunction

  // ---------------------------------------------------------------- start-up with masked and stuck dies
  function automatic void build_startup();
    map_ways(0);
    map_ways(2);
    for (int page = 0; page < 32; page++) begin
      stripe((page % 5 == 4) ? int'(STRIPE_ERASE) : page % 2, {7'd0, 7'(page / 8), 3'(page)});
    end
    step(S_WAIT_IDLE);

    // spare dies take over the blocks of the dead dies
    for (int c = 0; c < CHANNELS; c++) begin
      step(S_TABLE, 1, table_index_of({7'd2, 7'd0, 3'd5}), c, field(1'b1, 6, 40 + c));
      step(S_TABLE, 1, table_index_of({7'd2, 7'd0, 3'd3}), c, field(1'b1, 4, 50 + c));
      step(S_TABLE, 1, table_index_of({7'd2, 7'd0, 3'd0}), c, field(1'b1, 1, 60 + c));
      step(S_TABLE, 1, table_index_of({7'd2, 7'd0, 3'd7}), c, field(1'b1, 2, 70 + c));
    end
    for (int page = 0; page < 24; page++) begin
      stripe(page % 2, {7'd2, 7'(page / 8), 3'(page)});
    end
    step(S_WAIT_IDLE);

    // a die that stops answering in mid-session
    step(S_STUCK, 1, 2, 1);
    for (int page = 0; page < 24; page++) begin
      stripe((page % 3 == 2) ? int'(STRIPE_ERASE) : page % 2, {7'd0, 7'(4 + page / 8), 3'(page)});
    end
    step(S_WAIT_IDLE);
  endfunction

  // ---------------------------------------------------------------- remap table port
  function automatic void build_table();
    // neighbour fields of one macro word
    for (int f = 0; f < 4; f++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        step(S_TABLE, 1, 100 * 4 + f, c, field(1'(f % 2), f + c, 16'h0a5 * (f + 1) + c));
      end
    end
    for (int f = 0; f < 4; f++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        step(S_TABLE, 0, 100 * 4 + f, c);
      end
    end
    step(S_TABLE, 1, 1023, 3, 16'hffff);
    step(S_TABLE, 1, 0, 0, 16'h0000);
    step(S_TABLE, 0, 1023, 3);
    step(S_TABLE, 0, 0, 0);

    // writes while stripe lookups run
    map_ways(0);
    map_ways(3);
    for (int page = 0; page < 64; page++) begin
      stripe(page % 2, {7'd0, 7'(page / 8), 3'(page)});
    end
    for (int i = 0; i < 16; i++) begin
      step(S_TABLE, 1, 512 + 3 * i, i % 4, field(1'b1, i % 8, 1000 + i));
      step(S_TABLE, 0, 512 + 3 * i, i % 4);
    end
    step(S_WAIT_IDLE);

    // a remapped block is used by the next command
    for (int c = 0; c < CHANNELS; c++) begin
      step(S_TABLE, 1, table_index_of({7'd3, 7'd0, 3'd4}), c, field(1'b1, 7 - c, 3000 + c));
    end
    for (int page = 0; page < 16; page++) begin
      stripe(page % 2, {7'd3, 7'(page / 8), 3'(page)});
    end
    step(S_WAIT_IDLE);
  endfunction

  // ---------------------------------------------------------------- full die queues
  function automatic void build_queue_full();
    int group;
    int offset;
    int i;
    int c;
    int lane;
    int place;
    int gap;
    map_ways(0);
    step(S_BUSY, -1, OP_PROGRAM, 1500, 2500);
    step(S_BUSY, -1, OP_READ, 800, 1200);
    step(S_SKID, 1);
    for (int page = 0; page < 40; page++) begin
      stripe(page % 2, {7'd0, 7'(page), 3'd3});
    end
    step(S_WAIT_SENT);
    step(S_SKID, 0);
    step(S_EXPECT_SKID);
    step(S_WAIT_IDLE);
    step(S_SKID, 1);
    for (int page = 0; page < 64; page++) begin
      stripe(int'(STRIPE_READ), {7'd0, 7'(page), 3'(page % 2)});
    end
    step(S_WAIT_IDLE);
    step(S_SKID, 0);

    // Bursts of 24 commands with no busy wait and quick dies, so that status
    // polls come back while lookups still stream, at sixteen offsets from
    // the previous burst. A program opens every die's queue. Each loop
    // below runs over all its steps in one index, so that the simulator
    // does not unroll it.
    for (int n = 0; n < 3 * DIES * CHANNELS; n++) begin
      group = 4 + n / (DIES * CHANNELS);
      i     = (n / CHANNELS) % DIES;
      c     = n % CHANNELS;
      step(S_TABLE, 1, table_index_of({7'(group), 7'd0, 3'(i)}), c, field(1'b1, i, 16 * group + i + 1 + 257 * c));
    end
    step(S_CONFIG, OP_PROGRAM, 0);
    step(S_CONFIG, OP_ERASE, 0);
    step(S_BUSY, -1, OP_PROGRAM, 2, 8);
    step(S_BUSY, -1, OP_ERASE, 2, 8);
    step(S_TRANSFER, 1);
    for (int n = 0; n < 16 * 24; n++) begin
      offset = n / 24;
      i      = n % 24;
      if (i == 0) begin
        step(S_CLOCK, 4 * offset);
      end
      stripe((i < DIES) ? int'(STRIPE_PROGRAM) : int'(STRIPE_ERASE), {7'(4 + i / DIES), 7'(offset), 3'(i)});
      if (i == 23) begin
        step(S_WAIT_IDLE);
      end
    end

    // Nine commands for die 3 of one lane, with a pause of one or two cycles
    // before each of the last eight in turn, so that every room level meets
    // that queue at its limit. The other lanes spread the same commands over
    // their dies.
    for (int n = 0; n < CHANNELS * (DIES + 1) * CHANNELS; n++) begin
      lane = n / ((DIES + 1) * CHANNELS);
      i    = (n / CHANNELS) % (DIES + 1);
      c    = n % CHANNELS;
      step(S_TABLE, 1, table_index_of({7'(8 + 2 * lane + i / DIES), 7'd0, 3'(i)}), c,
           (c == lane) ? field(1'b1, 3, 600 + 16 * lane + i) : field(1'b1, i, 700 + 16 * lane + i));
    end
    for (int n = 0; n < CHANNELS * DIES * 2 * (DIES + 1); n++) begin
      lane  = n / (DIES * 2 * (DIES + 1));
      place = 1 + (n / (2 * (DIES + 1))) % DIES;
      gap   = 1 + (n / (DIES + 1)) % 2;
      i     = n % (DIES + 1);
      stripe(int'(STRIPE_ERASE), {7'(8 + 2 * lane + i / DIES), 7'd0, 3'(i)}, (i == place) ? gap : 0);
      if (i == DIES) begin
        step(S_WAIT_IDLE);
      end
    end
    step(S_CONFIG, OP_PROGRAM, 8);
    step(S_CONFIG, OP_ERASE, 10);
  endfunction

  // ---------------------------------------------------------------- data order with unequal busy times
  function automatic void build_order();
    map_ways(0);
    map_ways(1);

    // page 8 waits on busy die 0 while die 1 is idle for page 9
    step(S_BUSY, 0, OP_PROGRAM, 4000, 4000);
    step(S_BUSY, 1, OP_PROGRAM, 100, 100);
    stripe(int'(STRIPE_PROGRAM), 0);
    stripe(int'(STRIPE_PROGRAM), 1);
    step(S_CLOCK, 1200);
    stripe(int'(STRIPE_PROGRAM), 8);
    stripe(int'(STRIPE_PROGRAM), 9);
    step(S_WAIT_IDLE);

    // reads finishing out of order on dies with different read times
    for (int d = 0; d < DIES; d++) begin
      step(S_BUSY, d, OP_READ, 300 + 700 * ((d * 3) % 8), 300 + 700 * ((d * 3) % 8));
      step(S_BUSY, d, OP_PROGRAM, 200 + 300 * d, 600 + 300 * d);
    end
    step(S_TRANSFER, 600);
    for (int page = 0; page < 16; page++) begin
      stripe(int'(STRIPE_READ), page);
    end
    // a die holding data and an erase in between
    stripe(int'(STRIPE_ERASE), {7'd1, 7'd0, 3'd2});
    stripe(int'(STRIPE_READ), 2);
    stripe(int'(STRIPE_READ), 10);
    stripe(int'(STRIPE_ERASE), {7'd1, 7'd0, 3'd5});
    for (int page = 16; page < 40; page++) begin
      stripe((page % 4 == 3) ? int'(STRIPE_PROGRAM) : int'(STRIPE_READ), {7'd1, 7'(page / 8), 3'(page)});
    end
    step(S_WAIT_IDLE);
  endfunction

  // ---------------------------------------------------------------- unmapped fields
  function automatic void build_unmapped();
    map_ways(0);
    for (int c = 0; c < CHANNELS; c++) begin
      step(S_TABLE, 1, table_index_of(2), c, field(c != 1, 2, 20 + c));
      step(S_TABLE, 1, table_index_of(5), c, field(1'b0, 5, 50 + c));
      step(S_TABLE, 1, table_index_of(6), c, field(c == 3, 6, 60 + c));
    end
    step(S_BUSY, 0, OP_PROGRAM, 3000, 3000);
    step(S_BUSY, 0, OP_READ, 2500, 2500);
    for (int page = 0; page < 48; page++) begin
      stripe((page % 6 == 5) ? int'(STRIPE_ERASE) : (page / 16) % 2, {7'd0, 7'(page / 8), 3'(page)});
    end
    step(S_WAIT_IDLE);

    // failing program and erase status on mapped blocks
    step(S_PROGRAM_FAIL, 1, 3, {12'(3 + 1 + 257), 7'd8});
    step(S_PROGRAM_FAIL, 3, 7, {12'(7 + 1 + 771), 7'd9});
    step(S_ERASE_FAIL, 0, 4, 4 + 1);
    for (int page = 64; page < 80; page++) begin
      stripe(int'(STRIPE_PROGRAM), page);
    end
    stripe(int'(STRIPE_ERASE), 4);
    stripe(int'(STRIPE_ERASE), 7);
    step(S_WAIT_IDLE);
  endfunction

  // ---------------------------------------------------------------- reset in mid-traffic
  function automatic void build_reset();
    map_ways(0);
    for (int c = 0; c < CHANNELS; c++) begin
      step(S_TABLE, 1, table_index_of(PROBE_PAGE), c, field(1'b1, PROBE_DIE, PROBE_BLOCK));
    end
    step(S_BUSY, -1, OP_PROGRAM, 1000, 2000);
    for (int page = 0; page < 40; page++) begin
      stripe(page % 2, {7'd0, 7'(page / 8), 3'(page)});
    end
    step(S_CLOCK, 2500);
    step(S_RESET, 5);
    step(S_WAIT_STARTED);
    for (int page = 0; page < 24; page++) begin
      stripe((page % 4 == 3) ? int'(STRIPE_ERASE) : page % 2, {7'd0, 7'(8 + page / 8), 3'(page)});
    end
    step(S_WAIT_IDLE);
  endfunction

  // ---------------------------------------------------------------- random traffic
  function automatic void build_random();
    int page;
    int op;
    map_ways(0);
    map_ways(1);
    for (int way = 0; way < DIES; way++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if ($urandom_range(9, 0) < 3) begin
          step(S_TABLE, 1, table_index_of({7'd1, 7'd0, 3'(way)}), c,
               field($urandom_range(2, 0) > 0, $urandom_range(7, 0), 500 + 8 * c + way));
        end
      end
    end
    step(S_STALL, $urandom_range(40, 0));
    step(S_GAPS, $urandom_range(50, 0));
    step(S_TRANSFER, $urandom_range(400, 50));
    for (int d = 0; d < DIES; d++) begin
      step(S_BUSY, d, OP_READ, $urandom_range(600, 50), $urandom_range(1500, 600));
      step(S_BUSY, d, OP_PROGRAM, $urandom_range(900, 100), $urandom_range(2000, 900));
      step(S_BUSY, d, OP_ERASE, $urandom_range(900, 100), $urandom_range(2000, 900));
    end
    for (int i = 0; i < 160; i++) begin
      // one die stops answering half way
      if (i == 80) begin
        step(S_STUCK, $urandom_range(CHANNELS - 1, 0), $urandom_range(DIES - 1, 0), 1);
      end
      page = {7'($urandom_range(1, 0)), 7'($urandom_range(127, 0)), 3'($urandom_range(7, 0))};
      op = $urandom_range(9, 0);
      stripe((op < 4) ? int'(STRIPE_PROGRAM) : (op < 8) ? int'(STRIPE_READ) : int'(STRIPE_ERASE), page);
      if ($urandom_range(15, 0) == 0) begin
        step(S_CLOCK, $urandom_range(3000, 100));
      end
    end
    step(S_WAIT_IDLE);
  endfunction

  // ---------------------------------------------------------------- BIST
  function automatic void build_bist();
    logic [MACROS_SCHED-1:0] expect_fail;
    expect_fail = '0;
    void'($value$plusargs("bist_expect=%b", expect_fail));
    step(S_BIST, expect_fail);

    // traffic once the collars let go, unless a stuck cell would spoil it
    if (expect_fail == '0) begin
      map_ways(0);
      for (int page = 0; page < 16; page++) begin
        stripe(page % 2, page);
      end
    end
  endfunction

  // ================================================================ step loop
  task automatic carry_out_steps();
    step_t current;
    int    id;
    int    worst;

    while (steps.size() > 0) begin
      current = steps.pop_front();
      case (current.kind)
        S_CLOCK: clock(current.a);

        S_START: begin
          @(negedge clk);
          cfg_start = 1'b1;
          start_given = 1'b1;
        end

        S_WAIT_STARTED: begin
          while (!started_seen) begin
            @(posedge clk);
          end
        end

        S_TABLE: begin
          while (table_busy) begin
            @(posedge clk);
          end
          table_busy     = 1'b1;
          table_is_write = current.a[0];
          table_index    = current.b;
          table_channel  = current.c;
          if (current.a[0]) begin
            table_copy[current.b][current.c] = current.d[15:0];
            table_known[current.b] = 1'b1;
          end
          table_value    = table_copy[current.b][current.c];
          @(negedge clk);
          tbl_req   = 1'b1;
          tbl_write = current.a[0];
          tbl_addr  = {current.b[9:0], current.c[1:0]};
          tbl_wdata = current.d[15:0];
          @(negedge clk);
          tbl_req   = 1'b0;
          while (table_busy) begin
            @(posedge clk);
          end
          @(negedge clk);
          tbl_write = 1'($urandom);
          tbl_addr  = 12'($urandom);
          tbl_wdata = 16'($urandom);
        end

        S_STRIPE: begin
          id = ids_made++;
          if (id >= MAX_IDS) begin
            fail("too many stripe commands");
            $fatal(1, "stripe table");
          end
          id_op[id]   = current.a;
          id_page[id] = current.b;
          id_gap[id]  = current.c;
          send_queue.push_back(id);
        end

        S_WAIT_SENT: begin
          while (send_queue.size() > 0) begin
            @(posedge clk);
          end
        end

        S_WAIT_IDLE: begin
          while (send_queue.size() > 0 || ids_finished < ids_sent || table_busy) begin
            @(posedge clk);
          end
          clock(20);
        end

        S_SKID: skid_stress = current.a[0];

        S_STALL: stall_percent = current.a;

        S_GAPS: send_gap_percent = current.a;

        S_TRANSFER: transfer_cycles = current.a;

        S_STRICT: begin
          strict_timing = current.a[0];
          poll_slack    = current.b;
        end

        S_BUSY: begin
          for (int c = 0; c < CHANNELS; c++) begin
            for (int d = 0; d < DIES; d++) begin
              if (current.a < 0 || current.a == d) begin
                busy_min[DIES * c + d][current.b] = current.c;
                busy_max[DIES * c + d][current.b] = current.d;
              end
            end
          end
        end

        S_STUCK: die_stuck[DIES * current.a + current.b] = current.c[0];

        S_PROGRAM_FAIL: program_fail_at[{current.a[1:0], current.b[2:0], current.c[18:0]}] = 1'b1;

        S_ERASE_FAIL: erase_fail_at[{current.a[1:0], current.b[2:0], current.c[11:0]}] = 1'b1;

        S_RESET: begin
          @(negedge clk);
          rst_n = 1'b0;
          clock(current.a);
          forget_traffic();
          @(negedge clk);
          rst_n = 1'b1;
          tag_barred[31] = 1'b1;
          probes_left = 2;
          $display("rst_n rises after cycle %0d", cycle);
        end

        S_LATENCY: begin
          while (send_queue.size() > 0 || ids_finished < ids_sent) begin
            @(posedge clk);
          end
          clock(100);
          for (int c = 0; c < CHANNELS; c++) begin
            latency_seen[c] = -1;
          end
          id = ids_made++;
          id_op[id]   = current.a;
          id_page[id] = current.b;
          id_gap[id]  = 0;
          latency_id  = id;
          send_queue.push_back(id);
          clock(40);
          worst = 0;
          for (int c = 0; c < CHANNELS; c++) begin
            if (latency_seen[c] < 0) begin
              fail($sformatf("lane %0d: no channel command within 40 cycles of the stripe command", c));
            end else if (latency_seen[c] > worst) begin
              worst = latency_seen[c];
            end
          end
          latency_id = -1;
          if (worst > latency_worst) begin
            latency_worst = worst;
          end
          if (worst != 6) begin
            fail($sformatf("stripe command reached the channels at edge %0d, the bypass path has 6", worst));
          end
        end

        S_BIST: run_bist(current.a[MACROS_SCHED-1:0]);

        // a register write, made only while no operation runs
        S_CONFIG: begin
          @(negedge clk);
          case (current.a)
            OP_READ:    cfg_t_read  = 16'(current.b);
            OP_PROGRAM: cfg_t_prog  = 16'(current.b);
            OP_ERASE:   cfg_t_erase = 16'(current.b);
            OP_RESET:   cfg_t_reset = 16'(current.b);
            CFG_POLL:   cfg_t_poll  = 8'(current.b);
            default:    cfg_t_limit = 16'(current.b);
          endcase
        end

        S_EXPECT_SKID: begin
          if (ready_falls == 0 || low_beats_peak < SKID_BEATS) begin
            fail($sformatf("skid not exercised: stripe_ready fell %0d times, at most %0d beats sent while low",
                           ready_falls, low_beats_peak));
          end
          $display("stripe_ready fell %0d times, up to %0d beats sent while it was low", ready_falls,
                   low_beats_peak);
        end

        default: fail($sformatf("unknown step %0d", current.kind));
      endcase
    end
  endtask

  // Stripe commands in flight at a reset are lost, and the dies keep
  // whatever they were doing.
  function automatic void forget_traffic();
    send_queue.delete();
    ids_sent     = ids_made;
    ids_finished = ids_made;
    for (int t = 0; t < TAGS; t++) begin
      tag_owner[t] = -1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      lane_data_queue[c].delete();
      for (int d = 0; d < DIES; d++) begin
        die_queue[DIES * c + d].delete();
        die_holding[DIES * c + d]    = -1;
        die_inflight[DIES * c + d]   = -1;
        die_confirmed[DIES * c + d]  = 1'b0;
        die_reset_sent[DIES * c + d] = 1'b0;
        die_dead_seen[DIES * c + d]  = 1'b0;
        dead_deadline[DIES * c + d]  = 0;
      end
    end
    started_seen = 1'b0;
    table_busy   = 1'b0;
  endfunction

  // ================================================================ main
  initial begin
    int seed;
    int slot;

    errors           = 0;
    cycle            = 0;
    rst_n            = 1'b0;
    rst_at_1         = 1'b1;
    rst_at_2         = 1'b1;
    reset_seen       = 1'b0;
    stripe_valid     = 1'b0;
    stripe_op        = 2'd0;
    stripe_page      = '0;
    stripe_tag       = '0;
    tbl_req          = 1'b0;
    tbl_write        = 1'b0;
    tbl_addr         = '0;
    tbl_wdata        = '0;
    cfg_start        = 1'b0;
    cfg_t_read       = 16'd3;
    cfg_t_prog       = 16'd8;
    cfg_t_erase      = 16'd10;
    cfg_t_reset      = 16'd2;
    cfg_t_poll       = 8'd2;
    cfg_t_limit      = 16'd160;
    cfg_die_mask     = '0;
    bist_run         = 1'b0;
    bist_clear       = 1'b0;
    bist_ce          = 1'b0;
    bist_we          = 1'b0;
    bist_addr        = 8'h00;
    bist_pattern     = 2'b00;
    bist_allowed     = '0;
    ids_made         = 0;
    ids_sent         = 0;
    ids_finished     = 0;
    skid_stress      = 1'b0;
    ready_copy       = 1'b0;
    low_beats        = SKID_BEATS;
    low_beats_peak   = 0;
    ready_falls      = 0;
    send_gap_percent = 0;
    launch_cycle     = 0;
    latency_id       = -1;
    latency_worst    = -1;
    probes_left      = 0;
    gap_waited       = 0;
    table_busy       = 1'b0;
    table_is_write   = 1'b0;
    table_index      = 0;
    table_channel    = 0;
    table_value      = '0;
    table_acks       = 0;
    stall_percent    = 0;
    transfer_cycles  = 150;
    lane_commands    = 0;
    started_seen     = 1'b0;
    strict_timing    = 1'b0;
    poll_slack       = 24;
    poll_late        = -1000;
    start_given      = 1'b0;
    last_progress    = 0;
    for (int i = 0; i < 1024; i++) begin
      table_known[i] = 1'b0;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_owner[t]  = -1;
      tag_barred[t] = 1'b0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      lane_running[c]  = 1'b0;
      lane_left[c]     = 0;
      lane_ready_1[c]  = 1'b0;
      lane_ready_2[c]  = 1'b0;
      ch_cmd_ready[c]  = 1'b0;
      ch_cpl_valid[c]  = 1'b0;
      ch_cpl_op[c]     = 3'd0;
      ch_cpl_die[c]    = 3'd0;
      ch_cpl_status[c] = 8'h00;
      latency_seen[c]  = -1;
      for (int d = 0; d < DIES; d++) begin
        slot = DIES * c + d;
        die_busy_until[slot] = 0;
        die_stuck[slot]      = 1'b0;
        die_fail[slot]       = 1'b0;
        die_confirmed[slot]  = 1'b0;
        die_reset_sent[slot] = 1'b0;
        die_dead_seen[slot]  = 1'b0;
        die_holding[slot]    = -1;
        die_inflight[slot]   = -1;
        die_op_kind[slot]    = OP_RESET;
        die_op_start[slot]   = 0;
        die_op_end[slot]     = 0;
        die_last_poll[slot]  = 0;
        die_polls[slot]      = 0;
        dead_deadline[slot]  = 0;
        busy_min[slot][OP_READ]    = 150;
        busy_max[slot][OP_READ]    = 450;
        busy_min[slot][OP_PROGRAM] = 350;
        busy_max[slot][OP_PROGRAM] = 900;
        busy_min[slot][OP_ERASE]   = 450;
        busy_max[slot][OP_ERASE]   = 1100;
        busy_min[slot][OP_RESET]   = 60;
        busy_max[slot][OP_RESET]   = 200;
      end
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "timers";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    max_cycles = 400000;
    void'($value$plusargs("max_cycles=%d", max_cycles));

    // start-up before any test traffic, timed in the timers run, where the
    // eight polls of a lane can wait on each other
    if (test_name == "timers") begin
      step(S_STRICT, 1, 56);
    end
    step(S_CLOCK, 50);
    step(S_START);
    step(S_WAIT_STARTED);
    case (test_name)
      "timers": begin
        cfg_t_limit = 16'd40;
        build_timers();
      end
      "startup": begin
        cfg_die_mask = 32'h0100_0008;
        die_stuck[DIES * 0 + 5] = 1'b1;
        die_stuck[DIES * 2 + 7] = 1'b1;
        build_startup();
      end
      "table":       build_table();
      "queue_full":  build_queue_full();
      "order":       build_order();
      "unmapped":    build_unmapped();
      "reset":       build_reset();
      "random":      build_random();
      "bist":        build_bist();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $fatal(1, "test name");
      end
    endcase
    step(S_WAIT_IDLE);

    clock(10);
    @(negedge clk);
    rst_n = 1'b1;
    $display("test %s seed %0d period %0.3f ns, %0d steps", test_name, seed, period_ns, steps.size());
    carry_out_steps();
    clock(300);
    if (latency_worst >= 0) begin
      $display("FIGURE stripe_latency_cycles %0d", latency_worst);
    end
    if (poll_late > -1000) begin
      $display("timed polls came at most %0d cycles after their wait", poll_late);
    end

    if (ids_finished != ids_sent || send_queue.size() > 0) begin
      fail($sformatf("unfinished: %0d of %0d stripe commands done", ids_finished, ids_sent));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (lane_data_queue[c].size() != 0 || lane_fifo[c].size() != 0 || lane_running[c]) begin
        fail($sformatf("lane %0d: %0d data moves left undone", c, lane_data_queue[c].size()));
      end
    end
    $display("%0d stripe commands, %0d channel commands, %0d table accesses, %0d cycles",
             ids_sent, lane_commands, table_acks, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
