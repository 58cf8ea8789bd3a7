// ============================================================================
// mmc_chan_tb.sv : self-checking testbench of the channel partition
// ============================================================================

`timescale 1ns/1ps

module mmc_chan_tb;

  import mmc_pkg::*;
  import mmc_tb_bch_pkg::*;

  // ================================================================ sizes
  localparam int MAX_COMMANDS   = 4096;
  localparam int MAX_HALVES     = 48;
  localparam int HALF_BYTES     = PAGE_CODEWORDS * SECTOR_BYTES;
  localparam int BEATS_PROGRAM  = 1 + 5 + PAGE_BUS_BYTES + 1;
  localparam int BEATS_READ     = 1 + PAGE_BUS_BYTES;
  localparam int FREE_DEADLINE  = 64;
  localparam int STALL_LIMIT    = 40000;
  localparam int OP_READ        = 0;
  localparam int OP_PROGRAM     = 1;
  localparam int OP_ERASE       = 2;
  localparam int OP_RESET       = 3;
  localparam int NO_PAGE        = -1;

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
  logic                        cmd_valid;
  logic [2:0]                  cmd_op;
  logic [2:0]                  cmd_die;
  logic [ROW_BITS-1:0]         cmd_row;
  logic                        cmd_ready;
  logic                        cpl_valid;
  logic [2:0]                  cpl_op;
  logic [2:0]                  cpl_die;
  logic [7:0]                  cpl_status;
  logic                        wr_valid;
  logic [63:0]                 wr_data;
  logic                        wr_free;
  logic                        rd_valid;
  logic [63:0]                 rd_data;
  logic                        rd_user;
  logic                        rd_credit;
  logic                        bist_run;
  logic                        bist_clear;
  logic                        bist_ce;
  logic                        bist_we;
  logic [7:0]                  bist_addr;
  logic [1:0]                  bist_pattern;
  logic [MACROS_CHAN-1:0]      bist_fail;
  logic                        phy_tx_valid;
  logic                        phy_tx_ready;
  logic [1:0]                  phy_tx_kind;
  logic [2:0]                  phy_tx_die;
  logic [7:0]                  phy_tx_byte;
  logic                        phy_rx_valid;
  logic                        phy_rx_ready;
  logic [7:0]                  phy_rx_byte;
  logic                        phy_flush;

  mmc_chan dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_die      (cmd_die),
    .cmd_row      (cmd_row),
    .cmd_ready    (cmd_ready),
    .cpl_valid    (cpl_valid),
    .cpl_op       (cpl_op),
    .cpl_die      (cpl_die),
    .cpl_status   (cpl_status),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_free      (wr_free),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_user      (rd_user),
    .rd_credit    (rd_credit),
    .bist_run     (bist_run),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail),
    .phy_tx_valid (phy_tx_valid),
    .phy_tx_ready (phy_tx_ready),
    .phy_tx_kind  (phy_tx_kind),
    .phy_tx_die   (phy_tx_die),
    .phy_tx_byte  (phy_tx_byte),
    .phy_rx_valid (phy_rx_valid),
    .phy_rx_ready (phy_rx_ready),
    .phy_rx_byte  (phy_rx_byte),
    .phy_flush    (phy_flush)
  );

  mmc_flash_model #(.CHANNEL(0)) u_flash (
    .clk      (clk),
    .tx_valid (phy_tx_valid),
    .tx_ready (phy_tx_ready),
    .tx_kind  (phy_tx_kind),
    .tx_die   (phy_tx_die),
    .tx_byte  (phy_tx_byte),
    .rx_valid (phy_rx_valid),
    .rx_ready (phy_rx_ready),
    .rx_byte  (phy_rx_byte),
    .flush    (phy_flush)
  );

  // ================================================================ failure reporting
  int errors;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    $error("%s", text);
  endfunction

  // ================================================================ vectors
  logic [7:0]  case_lines [CASES * CASE_LINES];
  logic [15:0] case_info  [CASES];

  // ================================================================ half and page contents
  // A half is four sectors of data. Pages in the flash refer to a half for
  // their error-free data and carry a flag for each uncorrectable sector.
  logic [7:0]                 half_bytes  [MAX_HALVES][HALF_BYTES];
  logic [7:0]                 half_parity [MAX_HALVES][PAGE_CODEWORDS][PARITY_BYTES];

  int page_half [bit [21:0]];
  logic [PAGE_CODEWORDS-1:0] page_bad [bit [21:0]];
  int die_page  [DIES];

  // ================================================================ commands
  int         cmd_op_of    [MAX_COMMANDS];
  int         cmd_die_of   [MAX_COMMANDS];
  int         cmd_row_of   [MAX_COMMANDS];
  int         cmd_slot     [MAX_COMMANDS];
  bit         cmd_done     [MAX_COMMANDS];
  logic [7:0] cmd_status   [MAX_COMMANDS];
  logic [7:0] cmd_status_a [MAX_COMMANDS];
  int         cmd_rx       [MAX_COMMANDS];
  bit         cmd_beats_done [MAX_COMMANDS];
  int         queued;
  int         issued;
  int         completed;
  int         beat_cmd;
  int         beat_index;
  int         rx_owner [$];

  // ================================================================ record side
  int  write_order [$];
  int  written     [MAX_HALVES * 4];
  int  wr_started;
  int  wr_finished;
  int  wr_current;
  int  wr_word;
  int  wr_credits;
  int  drain_next;
  int  drains_issued;
  int  drains_sent;
  int  drops_sent;
  int  drains_completed;
  longint drain_deadline [MAX_HALVES * 4];
  int  frees;
  int  wr_gap_percent;

  // ================================================================ playback side
  int  play_page     [MAX_HALVES * 4];
  int  play_die      [MAX_HALVES * 4];
  int  plays_expected;
  int  play_index;
  int  play_word;
  int  collector_fill;
  int  collector_peak;
  int  credits_sent;
  int  credits_visible;
  int  words_got;
  int  drain_percent;
  longint drain_hold_until;

  // ================================================================ command sender
  bit  skid_stress;
  bit  ready_copy;
  int  low_beats;
  int  low_beats_peak;
  int  ready_falls;
  int  send_gap_percent;
  longint transfer_start;
  int  transfer_cycles;
  int  transfer_limit;
  int  transfer_worst;
  int  pattern_pages;

  // ================================================================ progress
  longint last_progress;
  longint max_cycles;
  logic [MACROS_CHAN-1:0] bist_allowed;
  string  test_name;
  logic [7:0] last_status;

  // ================================================================ helpers
  function automatic bit [21:0] page_key(input int die, input int row);
    return {die[2:0], row[ROW_BITS-1:0]};
  endfunction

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

  function automatic int beat_total(input int op);
    case (op)
      CMD_RESET:      return 1;
      CMD_STATUS:     return 2;
      CMD_READ_ARRAY: return 7;
      CMD_READ_DATA:  return BEATS_READ;
      CMD_PROGRAM:    return BEATS_PROGRAM;
      CMD_ERASE:      return 5;
      default:        return 0;
    endcase
  endfunction

  function automatic logic [63:0] half_word(input int half, input int word);
    logic [63:0] value;
    for (int i = 0; i < 8; i++) begin
      value[8*i +: 8] = half_bytes[half][8 * word + i];
    end
    return value;
  endfunction

  function automatic logic [7:0] codeword_byte(input int half, input int index);
    int k;
    int b;
    k = index / CODEWORD_BYTES;
    b = index % CODEWORD_BYTES;
    if (b < SECTOR_BYTES) begin
      return half_bytes[half][k * SECTOR_BYTES + b];
    end
    return half_parity[half][k][b - SECTOR_BYTES];
  endfunction

  // ---------------------------------------------------------------- half contents
  // Parity comes from the bench's own encoder, which is held to the
  // vectors' error-free codewords wherever a half is built from them.
  function automatic void fill_half(input int half, input int cases_or_random [PAGE_CODEWORDS]);
    logic [7:0]                 data [SECTOR_BYTES];
    logic [BCH_PARITY_BITS-1:0] parity;
    int                         source;
    for (int k = 0; k < PAGE_CODEWORDS; k++) begin
      source = cases_or_random[k];
      for (int b = 0; b < SECTOR_BYTES; b++) begin
        data[b] = (source < 0) ? 8'($urandom) : case_lines[source * CASE_LINES + CODEWORD_BYTES + b];
        half_bytes[half][k * SECTOR_BYTES + b] = data[b];
      end
      parity = encode(data);
      for (int p = 0; p < PARITY_BYTES; p++) begin
        half_parity[half][k][p] = parity_byte(parity, p);
        if (source >= 0
            && half_parity[half][k][p] !== case_lines[source * CASE_LINES + CODEWORD_BYTES + SECTOR_BYTES + p]) begin
          fail($sformatf("bench encoder disagrees with case %0d at parity byte %0d", source, p));
        end
      end
    end
  endfunction

  // Stores the cases' codewords, errors included, as one flash page.
  function automatic void load_page(input int die, input int row, input int half, input int cases [PAGE_CODEWORDS]);
    bit [21:0] key;
    logic [PAGE_CODEWORDS-1:0] bad;
    key = page_key(die, row);
    u_flash.erase_page(die, row);
    for (int k = 0; k < PAGE_CODEWORDS; k++) begin
      for (int b = 0; b < CODEWORD_BYTES; b++) begin
        u_flash.load_byte(die, row, k * CODEWORD_BYTES + b, case_lines[cases[k] * CASE_LINES + b]);
      end
      bad[k] = case_info[cases[k]][15];
    end
    page_bad[key]  = bad;
    page_half[key] = half;
  endfunction

  // ---------------------------------------------------------------- command table
  function automatic int enqueue(input int op, input int die, input int row);
    int index;
    bit [21:0] key;
    index = queued;
    if (index >= MAX_COMMANDS) begin
      fail("command table full");
      $fatal(1, "command table");
    end
    cmd_op_of[index]      = op;
    cmd_die_of[index]     = die;
    cmd_row_of[index]     = row;
    cmd_slot[index]       = -1;
    cmd_done[index]       = 1'b0;
    cmd_status[index]     = 8'h00;
    cmd_status_a[index]   = 8'h00;
    cmd_rx[index]         = 0;
    cmd_beats_done[index] = (beat_total(op) == 0);
    case (op)
      CMD_READ_ARRAY: begin
        key = page_key(die, row);
        die_page[die] = page_half.exists(key) ? row : NO_PAGE;
      end
      CMD_READ_DATA, CMD_DROP_READ: begin
        cmd_slot[index] = plays_expected;
        play_page[plays_expected] = (op == CMD_READ_DATA) ? die_page[die] : NO_PAGE;
        play_die[plays_expected]  = (op == CMD_READ_DATA) ? die : -1;
        plays_expected++;
      end
      CMD_PROGRAM, CMD_DROP_WRITE: begin
        cmd_slot[index] = drain_next++;
      end
      default: begin
      end
    endcase
    queued++;
    return index;
  endfunction

  function automatic bit idle();
    return completed == queued && play_index == plays_expected && write_order.size() == 0
           && wr_current < 0 && frees == drains_issued;
  endfunction

  // The abandoned commands, halves and playback leave the expectations,
  // since the reset ends them.
  function automatic void forget_traffic();
    issued           = queued;
    completed        = queued;
    for (int i = 0; i < queued; i++) begin
      cmd_done[i] = 1'b1;
    end
    beat_cmd         = queued;
    beat_index       = 0;
    rx_owner.delete();
    write_order.delete();
    wr_current       = -1;
    wr_credits       = 2;
    drain_next       = wr_started;
    wr_finished      = wr_started;
    drains_issued    = 0;
    drains_sent      = 0;
    drops_sent       = 0;
    drains_completed = 0;
    frees            = 0;
    play_index       = plays_expected;
    play_word        = 0;
    collector_fill   = 0;
    credits_sent     = 0;
    credits_visible  = 0;
    words_got        = 0;
    for (int d = 0; d < DIES; d++) begin
      die_page[d] = NO_PAGE;
    end
  endfunction

  // ================================================================ monitors and drivers
  always @(posedge clk) begin
    logic rst_now;
    cycle++;
    rst_now = rst_n;

    // ---------------------------------------------------------------- reset behaviour
    // Outputs launched on the edge after the partition has registered a low
    // rst_n must be low.
    if (rst_at_2 === 1'b0) begin
      reset_seen = 1'b1;
    end
    if (reset_seen) begin
      if (rst_at_2 === 1'b0) begin
        if (cmd_ready !== 1'b0 || cpl_valid !== 1'b0 || wr_free !== 1'b0 || rd_valid !== 1'b0
            || phy_tx_valid !== 1'b0 || phy_rx_ready !== 1'b0 || bist_fail !== '0) begin
          fail($sformatf("in reset: cmd_ready %b cpl_valid %b wr_free %b rd_valid %b tx_valid %b rx_ready %b bist_fail %b",
                         cmd_ready, cpl_valid, wr_free, rd_valid, phy_tx_valid, phy_rx_ready, bist_fail));
        end
      end
      if (rst_at_1 === 1'b0 && rst_at_2 === 1'b0 && phy_flush !== 1'b1) begin
        fail("phy_flush is low in reset");
      end
      if (rst_at_1 === 1'b1 && rst_at_2 === 1'b1 && phy_flush !== 1'b0) begin
        fail("phy_flush is high out of reset");
      end
      if ((bist_fail & ~bist_allowed) !== '0) begin
        fail($sformatf("bist_fail %b with no fault in those macros", bist_fail));
      end
    end

    if (reset_seen && rst_at_2 === 1'b1) begin
      monitor_phy();
      monitor_completion();
      monitor_free();
      monitor_playback();
      if (cycle - last_progress > STALL_LIMIT
          && (completed < queued || play_index < plays_expected || wr_current >= 0)) begin
        fail($sformatf("no progress for %0d cycles: %0d of %0d commands done, playback %0d of %0d",
                       STALL_LIMIT, completed, queued, play_index, plays_expected));
        $fatal(1, "stalled");
      end
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", max_cycles));
      $fatal(1, "watchdog");
    end

    drive_commands(rst_now);
    drive_writes(rst_now);
    drive_credits(rst_now);

    rst_at_2 <= rst_at_1;
    rst_at_1 <= rst_now;
  end

  // ---------------------------------------------------------------- PHY beats
  function automatic void monitor_phy();
    int op;
    int die;
    int expect_kind;
    logic [7:0] expect_byte;
    bit check_byte;
    int data_index;
    int half;

    if (phy_rx_valid && phy_rx_ready) begin
      last_progress = cycle;
      if (rx_owner.size() == 0) begin
        fail($sformatf("read byte %02h taken with no read beat outstanding", phy_rx_byte));
      end else begin
        int owner;
        owner = rx_owner.pop_front();
        cmd_rx[owner]++;
        if (cmd_op_of[owner] == CMD_STATUS) begin
          cmd_status[owner] = phy_rx_byte;
        end
      end
    end

    if (!(phy_tx_valid && phy_tx_ready)) begin
      return;
    end
    last_progress = cycle;
    while (beat_cmd < issued && beat_total(cmd_op_of[beat_cmd]) == 0) begin
      beat_cmd++;
    end
    if (beat_cmd >= issued) begin
      fail($sformatf("PHY beat kind %0d die %0d byte %02h with no command", phy_tx_kind, phy_tx_die, phy_tx_byte));
      return;
    end
    op = cmd_op_of[beat_cmd];
    die = cmd_die_of[beat_cmd];
    check_byte = 1'b1;
    expect_byte = 8'h00;
    expect_kind = PHY_ADDRESS;
    case (op)
      CMD_RESET: begin
        expect_kind = PHY_COMMAND;
        expect_byte = NAND_RESET;
      end
      CMD_STATUS: begin
        expect_kind = (beat_index == 0) ? PHY_COMMAND : PHY_READ;
        expect_byte = (beat_index == 0) ? NAND_STATUS : 8'h00;
      end
      CMD_READ_ARRAY: begin
        case (beat_index)
          0: begin
            expect_kind = PHY_COMMAND;
            expect_byte = NAND_READ;
          end
          6: begin
            expect_kind = PHY_COMMAND;
            expect_byte = NAND_READ_GO;
          end
          default: expect_byte = address_byte(cmd_row_of[beat_cmd], beat_index - 1);
        endcase
      end
      CMD_READ_DATA: begin
        expect_kind = (beat_index == 0) ? PHY_COMMAND : PHY_READ;
        expect_byte = 8'h00;
      end
      CMD_ERASE: begin
        case (beat_index)
          0: begin
            expect_kind = PHY_COMMAND;
            expect_byte = NAND_ERASE;
          end
          4: begin
            expect_kind = PHY_COMMAND;
            expect_byte = NAND_ERASE_GO;
          end
          default: expect_byte = address_byte(cmd_row_of[beat_cmd], beat_index + 1);
        endcase
      end
      default: begin
        if (beat_index == 0) begin
          expect_kind = PHY_COMMAND;
          expect_byte = NAND_PROGRAM;
        end else if (beat_index <= 5) begin
          expect_byte = address_byte(cmd_row_of[beat_cmd], beat_index - 1);
        end else if (beat_index == BEATS_PROGRAM - 1) begin
          expect_kind = PHY_COMMAND;
          expect_byte = NAND_PROGRAM_GO;
        end else begin
          expect_kind = PHY_WRITE;
          data_index = beat_index - 6;
          if (cmd_slot[beat_cmd] >= wr_finished) begin
            fail($sformatf("program data sent before half %0d was written", cmd_slot[beat_cmd]));
            check_byte = 1'b0;
          end else begin
            half = written[cmd_slot[beat_cmd]];
            expect_byte = codeword_byte(half, data_index);
          end
          if (data_index == 0) begin
            drains_sent++;
          end
        end
      end
    endcase

    if (phy_tx_kind != expect_kind[1:0] || phy_tx_die != die[2:0]
        || (check_byte && phy_tx_byte != expect_byte)) begin
      fail($sformatf("%s die %0d beat %0d: kind %0d die %0d byte %02h, expected kind %0d die %0d byte %02h",
                     op_name(op), die, beat_index, phy_tx_kind, phy_tx_die, phy_tx_byte,
                     expect_kind, die, expect_byte));
    end
    if (expect_kind == PHY_READ) begin
      rx_owner.push_back(beat_cmd);
      if (op == CMD_STATUS) begin
        cmd_status_a[beat_cmd] = u_flash.status_now(die);
      end
    end

    // Page transfers keep the bus busy: with the PHY's regular ready pattern,
    // one beat in each byte time of the part, a transfer may take at most 2%
    // longer than its beats need.
    if (beat_index == 0) begin
      transfer_start = cycle;
    end
    if (beat_index == beat_total(op) - 1 && (op == CMD_READ_DATA || op == CMD_PROGRAM)) begin
      transfer_cycles = int'(cycle - transfer_start);
      transfer_limit  = int'(beat_total(op) * u_flash.BYTE_PS / 1000.0 / period_ns * 1.02) + 27;
      if (transfer_cycles > transfer_worst) begin
        transfer_worst = transfer_cycles;
      end
      if (u_flash.ready_mode == 0) begin
        pattern_pages++;
      end
      if (u_flash.ready_mode == 0 && transfer_cycles > transfer_limit) begin
        fail($sformatf("%s die %0d took %0d cycles for %0d beats, more than %0d", op_name(op), die,
                       transfer_cycles, beat_total(op), transfer_limit));
      end
    end

    beat_index++;
    if (beat_index == beat_total(op)) begin
      cmd_beats_done[beat_cmd] = 1'b1;
      beat_cmd++;
      beat_index = 0;
    end
  endfunction

  function automatic logic [7:0] address_byte(input int row, input int index);
    logic [23:0] row_bits;
    row_bits = 24'(row);
    case (index)
      0, 1:    return 8'h00;
      2:       return row_bits[7:0];
      3:       return row_bits[15:8];
      default: return row_bits[23:16];
    endcase
  endfunction

  // ---------------------------------------------------------------- completions
  function automatic void monitor_completion();
    int index;
    int op;
    logic [7:0] now_status;
    if (!cpl_valid) begin
      return;
    end
    last_progress = cycle;
    index = completed;
    if (index >= issued) begin
      fail($sformatf("completion %s die %0d with no command outstanding", op_name(cpl_op), cpl_die));
      return;
    end
    op = cmd_op_of[index];
    if (cpl_op != op[2:0] || cpl_die != cmd_die_of[index][2:0]) begin
      fail($sformatf("completion %0d is %s die %0d, expected %s die %0d",
                     index, op_name(cpl_op), cpl_die, op_name(op), cmd_die_of[index]));
    end
    if (!cmd_beats_done[index]) begin
      fail($sformatf("completion of %s die %0d before its last beat", op_name(op), cmd_die_of[index]));
    end
    case (op)
      CMD_STATUS: begin
        now_status = u_flash.status_now(cmd_die_of[index]);
        if (cmd_rx[index] != 1) begin
          fail($sformatf("STATUS die %0d completed after %0d bytes", cmd_die_of[index], cmd_rx[index]));
        end else if (cpl_status != cmd_status[index]) begin
          fail($sformatf("STATUS die %0d: cpl_status %02h, byte read %02h", cmd_die_of[index],
                         cpl_status, cmd_status[index]));
        end
        if (cpl_status != cmd_status_a[index] && cpl_status != now_status) begin
          fail($sformatf("STATUS die %0d: cpl_status %02h, die status %02h", cmd_die_of[index],
                         cpl_status, now_status));
        end
        cmd_status[index] = cpl_status;
      end
      CMD_READ_DATA: begin
        if (cmd_rx[index] != PAGE_BUS_BYTES) begin
          fail($sformatf("READ_DATA die %0d completed after %0d of %0d bytes", cmd_die_of[index],
                         cmd_rx[index], PAGE_BUS_BYTES));
        end
      end
      default: begin
      end
    endcase
    if (op != CMD_STATUS && cpl_status != 8'h00) begin
      fail($sformatf("%s completion carries status %02h", op_name(op), cpl_status));
    end
    if (op == CMD_PROGRAM || op == CMD_DROP_WRITE) begin
      drain_deadline[drains_completed] = cycle + FREE_DEADLINE;
      drains_completed++;
    end
    cmd_done[index] = 1'b1;
    completed++;
  endfunction

  // ---------------------------------------------------------------- half credits
  function automatic void monitor_free();
    if (wr_free) begin
      last_progress = cycle;
      frees++;
      wr_credits++;
      if (wr_credits > 2) begin
        fail("wr_free with no half held by the channel");
      end
      if (frees > drains_sent + drops_sent) begin
        fail("wr_free before the half was sent or dropped");
      end
    end
    if (frees < drains_completed && cycle > drain_deadline[frees]) begin
      fail($sformatf("no wr_free within %0d cycles of a program or drop completion", FREE_DEADLINE));
      drain_deadline[frees] = cycle + 1000000;
    end
  endfunction

  // ---------------------------------------------------------------- playback
  function automatic void monitor_playback();
    int page;
    int sector;
    bit bad;
    logic [63:0] expect_word;
    bit [21:0] key;

    if (!rd_valid) begin
      return;
    end
    last_progress = cycle;
    words_got++;
    if (words_got > 8 + credits_visible) begin
      fail($sformatf("playback word %0d sent with only %0d credits returned", words_got, credits_visible));
    end
    collector_fill++;
    if (collector_fill > collector_peak) begin
      collector_peak = collector_fill;
    end
    if (play_index >= plays_expected) begin
      fail("playback word with no half expected");
      return;
    end

    page = play_page[play_index];
    sector = play_word / SECTOR_WORDS;
    if (page == NO_PAGE) begin
      expect_word = 64'h0;
      bad = 1'b1;
      if (play_die[play_index] >= 0) begin
        fail($sformatf("playback of die %0d: the bench has no content for its page", play_die[play_index]));
      end
    end else begin
      key = page_key(play_die[play_index], page);
      bad = page_bad[key][sector];
      expect_word = half_word(page_half[key], play_word);
    end
    if (rd_user !== bad) begin
      fail($sformatf("playback half %0d word %0d: rd_user %b, expected %b", play_index, play_word, rd_user, bad));
    end
    if (!(bad && page != NO_PAGE) && rd_data !== expect_word) begin
      fail($sformatf("playback half %0d word %0d: %016h, expected %016h", play_index, play_word,
                     rd_data, expect_word));
    end
    play_word++;
    if (play_word == HALF_WORDS) begin
      play_word = 0;
      play_index++;
    end
  endfunction

  // ---------------------------------------------------------------- command driver
  function automatic void drive_commands(input logic rst_now);
    bit send;
    if (!rst_now) begin
      cmd_valid  <= 1'b0;
      ready_copy <= 1'b0;
      low_beats  = 8;
      return;
    end

    if (cmd_ready === 1'b1) begin
      low_beats = 0;
    end else if (cmd_valid === 1'b1) begin
      low_beats++;
      if (low_beats > low_beats_peak) begin
        low_beats_peak = low_beats;
      end
    end
    if (ready_copy && cmd_ready !== 1'b1) begin
      ready_falls++;
    end

    if (skid_stress) begin
      send = (cmd_ready === 1'b1) || (low_beats < SKID_BEATS);
    end else begin
      send = ready_copy && ($urandom_range(99, 0) >= send_gap_percent);
    end
    if (send && issued < queued) begin
      cmd_valid <= 1'b1;
      cmd_op    <= cmd_op_of[issued][2:0];
      cmd_die   <= cmd_die_of[issued][2:0];
      cmd_row   <= cmd_row_of[issued][ROW_BITS-1:0];
      if (cmd_op_of[issued] == CMD_DROP_WRITE) begin
        drops_sent++;
      end
      if (cmd_op_of[issued] == CMD_PROGRAM || cmd_op_of[issued] == CMD_DROP_WRITE) begin
        drains_issued++;
      end
      issued++;
    end else begin
      cmd_valid <= 1'b0;
      cmd_op    <= 3'($urandom);
      cmd_die   <= 3'($urandom);
      cmd_row   <= ROW_BITS'($urandom);
    end
    ready_copy <= cmd_ready;
  endfunction

  // ---------------------------------------------------------------- record data driver
  function automatic void drive_writes(input logic rst_now);
    if (!rst_now) begin
      wr_valid <= 1'b0;
      return;
    end
    if (wr_current < 0 && write_order.size() > 0 && wr_credits > 0) begin
      wr_current = write_order.pop_front();
      wr_word    = 0;
      wr_credits--;
      written[wr_started] = wr_current;
      wr_started++;
    end
    if (wr_current >= 0 && $urandom_range(99, 0) >= wr_gap_percent) begin
      wr_valid <= 1'b1;
      wr_data  <= half_word(wr_current, wr_word);
      last_progress = cycle;
      wr_word++;
      if (wr_word == HALF_WORDS) begin
        wr_current = -1;
        wr_finished = wr_started;
      end
    end else begin
      wr_valid <= 1'b0;
      wr_data  <= {$urandom, $urandom};
    end
  endfunction

  // ---------------------------------------------------------------- playback credits
  function automatic void drive_credits(input logic rst_now);
    credits_visible = credits_sent;
    if (!rst_now) begin
      rd_credit <= 1'b0;
      return;
    end
    if (collector_fill > 0 && cycle >= drain_hold_until && $urandom_range(99, 0) < drain_percent) begin
      collector_fill--;
      credits_sent++;
      rd_credit <= 1'b1;
    end else begin
      rd_credit <= 1'b0;
    end
  endfunction

  // ================================================================ BIST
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
  task automatic run_bist(input logic [MACROS_CHAN-1:0] expect_fail);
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
  // A test is a list of steps built up front and carried out in order by
  // one loop below.
  localparam int S_CLOCK          = 0;
  localparam int S_ENQUEUE        = 1;
  localparam int S_RUN            = 2;
  localparam int S_POLL           = 3;
  localparam int S_WRITE_HALF     = 4;
  localparam int S_FILL_HALF      = 5;
  localparam int S_LOAD_PAGE      = 6;
  localparam int S_REGISTER       = 7;
  localparam int S_FORGET_BLOCK   = 8;
  localparam int S_FLIP           = 9;
  localparam int S_PROGRAM_FAIL   = 10;
  localparam int S_ERASE_FAIL     = 11;
  localparam int S_EXPECT_ERASED  = 12;
  localparam int S_WAIT_IDLE      = 13;
  localparam int S_WAIT_BEATS     = 14;
  localparam int S_RESET          = 15;
  localparam int S_RX_LATENCY     = 16;
  localparam int S_SKID           = 17;
  localparam int S_DRAIN          = 18;
  localparam int S_EXPECT_STATUS  = 19;
  localparam int S_EXPECT_WRITTEN = 20;
  localparam int S_EXPECT_PEAK    = 21;
  localparam int S_EXPECT_SKID    = 22;
  localparam int S_BIST           = 23;
  localparam int S_GAPS           = 24;

  typedef struct packed {
    int kind;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int g;
  } step_t;

  step_t steps [$];
  int    halves_reserved;

  function automatic void step(input int kind, input int a = 0, input int b = 0, input int c = 0,
                               input int d = 0, input int e = 0, input int f = 0, input int g = 0);
    steps.push_back('{kind: kind, a: a, b: b, c: c, d: d, e: e, f: f, g: g});
  endfunction

  // ---------------------------------------------------------------- step builders
  function automatic int half_from(input int c0, input int c1, input int c2, input int c3);
    int half;
    half = halves_reserved++;
    if (half >= MAX_HALVES) begin
      fail("too many halves");
      $fatal(1, "halves");
    end
    step(S_FILL_HALF, half, c0, c1, c2, c3);
    return half;
  endfunction

  function automatic int half_random();
    return half_from(-1, -1, -1, -1);
  endfunction

  function automatic void load_page_cases(input int die, input int row,
                                          input int c0, input int c1, input int c2, input int c3);
    int half;
    half = half_from(c0, c1, c2, c3);
    step(S_LOAD_PAGE, die, row, half, c0, c1, c2, c3);
  endfunction

  function automatic void program_page(input int half, input int die, input int row, input bit expect_fail);
    step(S_WRITE_HALF, half);
    step(S_ENQUEUE, CMD_PROGRAM, die, row);
    step(S_POLL, die, expect_fail);
    if (!expect_fail) begin
      step(S_REGISTER, die, row, half);
    end
  endfunction

  function automatic void erase_block(input int die, input int row, input bit expect_fail);
    step(S_ENQUEUE, CMD_ERASE, die, row);
    step(S_POLL, die, expect_fail);
    if (!expect_fail) begin
      step(S_FORGET_BLOCK, die, row);
    end
  endfunction

  // Array reads on several dies first, then their data in the same order.
  function automatic void read_pages(input int count, input int dies [4], input int rows [4]);
    for (int i = 0; i < count; i++) begin
      step(S_ENQUEUE, CMD_READ_ARRAY, dies[i], rows[i]);
    end
    for (int i = 0; i < count; i++) begin
      step(S_POLL, dies[i], -1);
      step(S_ENQUEUE, CMD_READ_DATA, dies[i], 0);
    end
  endfunction

  function automatic void read_page(input int die, input int row);
    int dies [4];
    int rows [4];
    dies = '{die, 0, 0, 0};
    rows = '{row, 0, 0, 0};
    read_pages(1, dies, rows);
  endfunction

  // ================================================================ tests
  // ---------------------------------------------------------------- ECC cases
  // Every vector case is stored with its errors and read back, three pages
  // with their array reads ahead of the data.
  function automatic void build_ecc_cases();
    int dies [4];
    int rows [4];
    load_page_cases(1, 19'h00105, 0, 1, 2, 3);
    load_page_cases(2, 19'h7ff7f, 4, 5, 6, 7);
    load_page_cases(5, 19'h2a955, 8, 9, 10, 11);
    dies = '{1, 2, 5, 0};
    rows = '{19'h00105, 19'h7ff7f, 19'h2a955, 0};
    read_pages(3, dies, rows);
    load_page_cases(7, 19'h00001, 11, 9, 3, 8);
    read_page(7, 19'h00001);
  endfunction

  // ---------------------------------------------------------------- program, read, erase
  function automatic void build_program();
    int halves [4];
    halves[0] = half_from(0, 1, 2, 3);
    halves[1] = half_from(4, 5, 6, 7);
    halves[2] = half_from(8, 9, 10, 11);
    halves[3] = half_random();
    program_page(halves[0], 0, 19'h00000, 1'b0);
    program_page(halves[1], 3, 19'h4d2b1, 1'b0);
    program_page(halves[2], 6, 19'h7ffff, 1'b0);
    program_page(halves[3], 3, 19'h4d2b2, 1'b0);
    step(S_WAIT_IDLE);

    // errors added in the flash after programming
    for (int k = 0; k < PAGE_CODEWORDS; k++) begin
      step(S_FLIP, 3, 19'h4d2b2, k, (k == 2) ? BCH_T : k + 1);
    end
    read_page(0, 19'h00000);
    read_page(3, 19'h4d2b1);
    read_page(6, 19'h7ffff);
    read_page(3, 19'h4d2b2);
    step(S_WAIT_IDLE);

    // failing program and erase
    step(S_PROGRAM_FAIL, 4, 19'h01203);
    program_page(half_random(), 4, 19'h01203, 1'b1);
    step(S_EXPECT_ERASED, 4, 19'h01203);
    step(S_ERASE_FAIL, 4, 19'h01203 >> FLASH_PAGE_BITS);
    erase_block(4, 19'h01203, 1'b1);

    // erase and program the same page again
    erase_block(3, 19'h4d2b1, 1'b0);
    program_page(half_random(), 3, 19'h4d2b1, 1'b0);
    read_page(3, 19'h4d2b1);
    step(S_WAIT_IDLE);

    step(S_RUN, CMD_RESET, 6, 0);
    step(S_POLL, 6, 0);
    step(S_EXPECT_STATUS, 8'he0);
  endfunction

  // ---------------------------------------------------------------- drop commands
  function automatic void build_drop();
    int halves [4];
    for (int i = 0; i < 4; i++) begin
      halves[i] = half_random();
    end
    step(S_WRITE_HALF, halves[0]);
    step(S_ENQUEUE, CMD_DROP_WRITE, 2, 0);
    step(S_WRITE_HALF, halves[1]);
    step(S_ENQUEUE, CMD_PROGRAM, 2, 19'h00200);
    step(S_WRITE_HALF, halves[2]);
    step(S_ENQUEUE, CMD_DROP_WRITE, 5, 0);
    step(S_WRITE_HALF, halves[3]);
    step(S_ENQUEUE, CMD_DROP_WRITE, 1, 0);
    step(S_POLL, 2, 0);
    step(S_REGISTER, 2, 19'h00200, halves[1]);
    step(S_WAIT_IDLE);

    step(S_ENQUEUE, CMD_DROP_READ, 0, 0);
    read_page(2, 19'h00200);
    step(S_ENQUEUE, CMD_DROP_READ, 7, 0);
    step(S_ENQUEUE, CMD_DROP_READ, 3, 0);
    load_page_cases(4, 19'h3c0c3, 5, 0, 8, 6);
    read_page(4, 19'h3c0c3);
  endfunction

  // ---------------------------------------------------------------- command skid
  function automatic void build_skid();
    step(S_SKID, 1);
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 24; i++) begin
        step(S_ENQUEUE, (i % 3 == 0) ? CMD_RESET : CMD_STATUS, (i * 5 + round) % DIES, 0);
      end
      step(S_WAIT_IDLE);
    end
    step(S_SKID, 0);
    step(S_EXPECT_SKID);
    step(S_ENQUEUE, CMD_DROP_READ, 0, 0);
  endfunction

  // ---------------------------------------------------------------- credits
  function automatic void build_credits();
    int halves [4];
    for (int i = 0; i < 4; i++) begin
      halves[i] = half_random();
      step(S_WRITE_HALF, halves[i]);
    end
    step(S_CLOCK, 2000);
    step(S_EXPECT_WRITTEN, 2);
    for (int i = 0; i < 4; i++) begin
      step(S_ENQUEUE, CMD_PROGRAM, i, 19'h00011 + i);
      step(S_REGISTER, i, 19'h00011 + i, halves[i]);
    end
    for (int i = 0; i < 4; i++) begin
      step(S_POLL, i, 0);
    end
    step(S_WAIT_IDLE);

    // the collector holds its 8 credits, then drains slowly
    step(S_DRAIN, 1000000, 25);
    read_page(0, 19'h00011);
    read_page(1, 19'h00012);
    step(S_CLOCK, 30000);
    step(S_EXPECT_PEAK, 8);
    step(S_DRAIN, 0, 25);
    read_page(2, 19'h00013);
    read_page(3, 19'h00014);
  endfunction

  // ---------------------------------------------------------------- reset in mid-transfer
  function automatic void build_reset();
    int half;

    // program data in flight, then the first command after the reset
    half = half_random();
    step(S_WRITE_HALF, half);
    step(S_ENQUEUE, CMD_PROGRAM, 2, 19'h01000);
    step(S_WAIT_BEATS, 2000);
    step(S_RESET, 6);
    step(S_RUN, CMD_RESET, 2, 0);
    for (int d = 0; d < DIES; d++) begin
      if (d != 2) begin
        step(S_ENQUEUE, CMD_RESET, d, 0);
      end
    end
    for (int d = 0; d < DIES; d++) begin
      step(S_POLL, d, 0);
    end
    step(S_EXPECT_ERASED, 2, 19'h01000);

    // a dropped half held by the collector
    step(S_DRAIN, 1000000, 100);
    step(S_ENQUEUE, CMD_DROP_READ, 0, 0);
    step(S_CLOCK, 300);
    step(S_RESET, 4);
    step(S_DRAIN, 0, 100);
    program_page(half_random(), 2, 19'h01000, 1'b0);
    read_page(2, 19'h01000);
    step(S_WAIT_IDLE);

    // read data in flight, bytes still held in the PHY
    load_page_cases(3, 19'h00777, 1, 6, 2, 7);
    step(S_ENQUEUE, CMD_READ_ARRAY, 3, 19'h00777);
    step(S_POLL, 3, -1);
    step(S_RX_LATENCY, 40);
    step(S_ENQUEUE, CMD_READ_DATA, 3, 0);
    step(S_WAIT_BEATS, 1000);
    step(S_RESET, 3);
    step(S_RX_LATENCY, 3);
    step(S_RUN, CMD_STATUS, 3, 0);
    step(S_EXPECT_STATUS, 8'he0);
    step(S_ENQUEUE, CMD_RESET, 3, 0);
    step(S_POLL, 3, 0);
    read_page(3, 19'h00777);
    step(S_ENQUEUE, CMD_DROP_READ, 0, 0);
    read_page(2, 19'h01000);
  endfunction

  // ---------------------------------------------------------------- random traffic
  // Record and playback alternate, because the distributor's half credits
  // assume that no read takes a half while record data waits in the buffer.
  function automatic void build_random();
    int rows [$];
    int row_dies [$];
    int dies [4];
    int read_rows [4];
    int count;
    int half;
    int pick;
    int die;
    int row;
    bit used [DIES];

    step(S_GAPS, $urandom_range(30, 0), $urandom_range(30, 0));
    step(S_DRAIN, 0, $urandom_range(100, 40));
    for (int round = 0; round < 2; round++) begin
      count = $urandom_range(4, 2);
      for (int d = 0; d < DIES; d++) begin
        used[d] = 1'b0;
      end
      for (int i = 0; i < count; i++) begin
        // one program per die between polls
        do begin
          die = $urandom_range(DIES - 1, 0);
        end while (used[die]);
        used[die] = 1'b1;
        row = {12'($urandom_range(4095, 0)), 7'(round * 8 + i)};
        if (i == 0) begin
          half = half_from($urandom_range(11, 0), $urandom_range(11, 0), $urandom_range(11, 0), $urandom_range(11, 0));
        end else begin
          half = half_random();
        end
        step(S_WRITE_HALF, half);
        if ($urandom_range(3, 0) == 0) begin
          step(S_ENQUEUE, CMD_DROP_WRITE, die, 0);
        end else begin
          step(S_ENQUEUE, CMD_PROGRAM, die, row);
          step(S_REGISTER, die, row, half);
          rows.push_back(row);
          row_dies.push_back(die);
        end
      end
      for (int d = 0; d < DIES; d++) begin
        step(S_POLL, d, 0);
      end
      step(S_WAIT_IDLE);

      while (rows.size() > 0) begin
        for (int d = 0; d < DIES; d++) begin
          used[d] = 1'b0;
        end
        count = 0;
        while (count < 3 && rows.size() > 0) begin
          pick = $urandom_range(rows.size() - 1, 0);
          if (used[row_dies[pick]]) begin
            break;
          end
          used[row_dies[pick]] = 1'b1;
          dies[count] = row_dies[pick];
          read_rows[count] = rows[pick];
          step(S_FLIP, dies[count], read_rows[count], $urandom_range(3, 0), $urandom_range(BCH_T, 0));
          rows.delete(pick);
          row_dies.delete(pick);
          count++;
        end
        read_pages(count, dies, read_rows);
        if ($urandom_range(2, 0) == 0) begin
          step(S_ENQUEUE, CMD_DROP_READ, 0, 0);
        end
      end
      step(S_WAIT_IDLE);
    end
  endfunction

  // ---------------------------------------------------------------- BIST
  function automatic void build_bist();
    logic [MACROS_CHAN-1:0] expect_fail;
    expect_fail = '0;
    void'($value$plusargs("bist_expect=%b", expect_fail));
    step(S_BIST, expect_fail);

    // traffic through the macros once the collars let go, unless a stuck
    // cell would spoil the data
    if (expect_fail == '0) begin
      step(S_ENQUEUE, CMD_DROP_READ, 0, 0);
      load_page_cases(0, 19'h00040, 3, 2, 1, 0);
      read_page(0, 19'h00040);
    end
  endfunction

  // ================================================================ step loop
  task automatic carry_out_steps();
    step_t current;
    int    index;
    int    polls;
    int    target;
    int    sources [PAGE_CODEWORDS];

    while (steps.size() > 0) begin
      current = steps.pop_front();
      case (current.kind)
        S_CLOCK: clock(current.a);

        S_ENQUEUE: void'(enqueue(current.a, current.b, current.c));

        S_RUN: begin
          index = enqueue(current.a, current.b, current.c);
          while (!cmd_done[index]) begin
            @(posedge clk);
          end
          last_status = cmd_status[index];
        end

        S_POLL: begin
          polls = 0;
          forever begin
            index = enqueue(CMD_STATUS, current.a, 0);
            while (!cmd_done[index]) begin
              @(posedge clk);
            end
            last_status = cmd_status[index];
            if (last_status[6]) begin
              break;
            end
            polls++;
            if (polls > 400) begin
              fail($sformatf("die %0d never became ready", current.a));
              break;
            end
            clock(40);
          end
          if (current.b >= 0 && last_status[0] !== current.b[0]) begin
            fail($sformatf("die %0d status %02h, fail bit should be %0d", current.a, last_status, current.b));
          end
        end

        S_WRITE_HALF: write_order.push_back(current.a);

        S_FILL_HALF: begin
          sources = '{current.b, current.c, current.d, current.e};
          fill_half(current.a, sources);
        end

        S_LOAD_PAGE: begin
          sources = '{current.d, current.e, current.f, current.g};
          load_page(current.a, current.b, current.c, sources);
        end

        S_REGISTER: begin
          page_half[page_key(current.a, current.b)] = current.c;
          page_bad[page_key(current.a, current.b)]  = '0;
        end

        S_FORGET_BLOCK: begin
          for (int page = 0; page < 128; page++) begin
            target = {current.b[ROW_BITS-1:FLASH_PAGE_BITS], page[FLASH_PAGE_BITS-1:0]};
            if (page_half.exists(page_key(current.a, target))) begin
              page_half.delete(page_key(current.a, target));
            end
            if (!u_flash.page_erased(current.a, target)) begin
              fail($sformatf("die %0d row %05h not erased after the erase", current.a, target));
            end
          end
        end

        S_FLIP: u_flash.flip_random_bits(current.a, current.b, current.c, current.d);

        S_PROGRAM_FAIL: u_flash.set_program_fail(current.a, current.b, 1'b1);

        S_ERASE_FAIL: u_flash.set_erase_fail(current.a, current.b, 1'b1);

        S_EXPECT_ERASED: begin
          if (!u_flash.page_erased(current.a, current.b)) begin
            fail($sformatf("die %0d row %05h was programmed", current.a, current.b));
          end
        end

        S_WAIT_IDLE: begin
          while (!idle()) begin
            @(posedge clk);
          end
          clock(20);
        end

        S_WAIT_BEATS: begin
          target = queued - 1;
          while (!(beat_cmd == target && beat_index > current.a)) begin
            if (beat_cmd > target) begin
              fail("the command to cut by the reset finished first");
              break;
            end
            @(posedge clk);
          end
        end

        S_RESET: begin
          @(negedge clk);
          rst_n = 1'b0;
          clock(current.a);
          forget_traffic();
          @(negedge clk);
          rst_n = 1'b1;
        end

        S_RX_LATENCY: u_flash.set_rx_latency(current.a);

        S_SKID: skid_stress = current.a[0];

        S_DRAIN: begin
          drain_hold_until = cycle + current.a;
          drain_percent    = current.b;
        end

        S_EXPECT_STATUS: begin
          if (last_status !== current.a[7:0]) begin
            fail($sformatf("status %02h, expected %02h", last_status, current.a[7:0]));
          end
        end

        S_EXPECT_WRITTEN: begin
          if (wr_started != current.a) begin
            fail($sformatf("%0d halves written, expected %0d", wr_started, current.a));
          end
        end

        S_EXPECT_PEAK: begin
          if (collector_peak != current.a) begin
            fail($sformatf("collector filled to %0d words, expected %0d", collector_peak, current.a));
          end
        end

        S_EXPECT_SKID: begin
          if (ready_falls == 0 || low_beats_peak < SKID_BEATS) begin
            fail($sformatf("skid not exercised: cmd_ready fell %0d times, at most %0d beats sent while low",
                           ready_falls, low_beats_peak));
          end
          $display("cmd_ready fell %0d times, up to %0d beats sent while it was low", ready_falls, low_beats_peak);
        end

        S_BIST: run_bist(current.a[MACROS_CHAN-1:0]);

        S_GAPS: begin
          wr_gap_percent   = current.a;
          send_gap_percent = current.b;
        end

        default: fail($sformatf("unknown step %0d", current.kind));
      endcase
    end
  endtask

  // ================================================================ main
  initial begin
    int seed;

    errors           = 0;
    cycle            = 0;
    rst_n            = 1'b0;
    rst_at_1         = 1'b1;
    rst_at_2         = 1'b1;
    reset_seen       = 1'b0;
    cmd_valid        = 1'b0;
    cmd_op           = 3'd0;
    cmd_die          = 3'd0;
    cmd_row          = '0;
    wr_valid         = 1'b0;
    wr_data          = '0;
    rd_credit        = 1'b0;
    bist_run         = 1'b0;
    bist_clear       = 1'b0;
    bist_ce          = 1'b0;
    bist_we          = 1'b0;
    bist_addr        = 8'h00;
    bist_pattern     = 2'b00;
    bist_allowed     = '0;
    halves_reserved  = 0;
    queued           = 0;
    issued           = 0;
    completed        = 0;
    beat_cmd         = 0;
    beat_index       = 0;
    wr_started       = 0;
    wr_finished      = 0;
    wr_current       = -1;
    wr_word          = 0;
    wr_credits       = 2;
    drain_next       = 0;
    drains_issued    = 0;
    drains_sent      = 0;
    drops_sent       = 0;
    drains_completed = 0;
    frees            = 0;
    wr_gap_percent   = 0;
    plays_expected   = 0;
    play_index       = 0;
    play_word        = 0;
    collector_fill   = 0;
    collector_peak   = 0;
    credits_sent     = 0;
    credits_visible  = 0;
    words_got        = 0;
    drain_percent    = 100;
    drain_hold_until = 0;
    skid_stress      = 1'b0;
    ready_copy       = 1'b0;
    low_beats        = 8;
    low_beats_peak   = 0;
    ready_falls      = 0;
    send_gap_percent = 0;
    transfer_start   = 0;
    transfer_cycles  = 0;
    transfer_limit   = 0;
    transfer_worst   = 0;
    pattern_pages    = 0;
    last_progress    = 0;
    last_status      = 8'h00;
    for (int d = 0; d < DIES; d++) begin
      die_page[d] = NO_PAGE;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ecc_cases";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    max_cycles = 600000;
    void'($value$plusargs("max_cycles=%d", max_cycles));

    $readmemh("tests/cases/bch_cases.hex", case_lines);
    $readmemh("tests/cases/bch_cases_info.hex", case_info);
    if (case_lines[CASES * CASE_LINES - 1] === 8'hxx || case_info[CASES - 1] === 16'hxxxx) begin
      fail("BCH vectors missing in tests/cases");
      $fatal(1, "vectors");
    end

    case (test_name)
      "ecc_cases": build_ecc_cases();
      "program":   build_program();
      "drop":      build_drop();
      "skid":      build_skid();
      "credits":   build_credits();
      "reset":     build_reset();
      "random":    build_random();
      "bist":      build_bist();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $fatal(1, "test name");
      end
    endcase
    step(S_WAIT_IDLE);

    // first reset, with the flash model at short busy times (ns)
    repeat (3) @(posedge clk);
    u_flash.set_busy_time(-1, OP_READ,     333, 1000);
    u_flash.set_busy_time(-1, OP_PROGRAM,  889, 1778);
    u_flash.set_busy_time(-1, OP_ERASE,   1000, 2222);
    u_flash.set_busy_time(-1, OP_RESET,    111,  333);
    clock(10);
    @(negedge clk);
    rst_n = 1'b1;
    clock(4);

    $display("test %s seed %0d period %0.3f ns, %0d steps", test_name, seed, period_ns, steps.size());
    carry_out_steps();
    clock(200);

    if (u_flash.errors != 0) begin
      fail($sformatf("%0d flash model errors", u_flash.errors));
    end

    // A run with whole pages in the pattern mode must have measured the bus
    if (pattern_pages > 0 && u_flash.rate_transfers == 0) begin
      fail($sformatf("%0d page transfers in the pattern mode and no bus rate measured", pattern_pages));
    end
    if (u_flash.rate_transfers > 0) begin
      $display("flash bus: %0d page transfers measured, %0.1f to %0.1f MB/s", u_flash.rate_transfers,
               u_flash.rate_low_mbps, u_flash.rate_high_mbps);
      $display("FIGURE flash_bus_mbps %0.1f", u_flash.rate_worst_mbps());
    end
    if (!idle() || wr_credits != 2) begin
      fail($sformatf("unfinished: %0d of %0d commands, %0d of %0d halves played, %0d half credits",
                     completed, queued, play_index, plays_expected, wr_credits));
    end
    $display("%0d commands, %0d halves played, %0d halves written, longest page transfer %0d cycles, %0d cycles",
             queued, plays_expected, wr_started, transfer_worst, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
