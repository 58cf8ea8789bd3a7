// ============================================================================
// mmc_flash_model.sv : flash PHY and eight NAND dies of one channel
// ============================================================================

module mmc_flash_model
  import mmc_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic       clk,

  // ---------------------------------------------------------------- beats from the channel
  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [1:0] tx_kind,
  input  logic [2:0] tx_die,
  input  logic [7:0] tx_byte,

  // ---------------------------------------------------------------- read bytes to the channel
  output logic       rx_valid,
  input  logic       rx_ready,
  output logic [7:0] rx_byte,

  input  logic       flush
);

  timeunit 1ns;
  timeprecision 1ps;

  // ================================================================ sizes and codes
  localparam int PAGE_BYTES   = 4320;
  localparam int BLOCK_PAGES  = 128;

  localparam int OP_READ      = 0;
  localparam int OP_PROGRAM   = 1;
  localparam int OP_ERASE     = 2;
  localparam int OP_RESET     = 3;

  localparam int SEQ_IDLE       = 0;
  localparam int SEQ_READ_CMD   = 1;
  localparam int SEQ_READ_ADDR  = 2;
  localparam int SEQ_PROG_ADDR  = 3;
  localparam int SEQ_PROG_DATA  = 4;
  localparam int SEQ_ERASE_ADDR = 5;

  localparam int OUT_NONE     = 0;
  localparam int OUT_STATUS   = 1;
  localparam int OUT_DATA     = 2;

  localparam int READY_PATTERN = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_ALWAYS  = 2;

  localparam longint FOREVER   = 64'd1 << 50;

  // ================================================================ flash part
  // The part moves one byte in 3.0 ns (333 MB/s). Its busy times are those
  // of 600, 2,400, 4,000 and 200 cycles at 1.111 ns.
  localparam longint BYTE_PS        = 3000;
  localparam real    PART_MBPS      = 1.0e6 / BYTE_PS;
  localparam real    T_READ_NS      = 666.6;
  localparam real    T_PROGRAM_NS   = 2666.4;
  localparam real    T_ERASE_NS     = 4444.0;
  localparam real    T_RESET_NS     = 222.2;

  // ================================================================ bus rate check
  // A burst is a run of pattern slots that the channel takes one after
  // another. Over a burst as long as a page the bytes per ns are the bus
  // rate, which must be the part's within 1%.
  localparam int     RATE_BEATS     = 4096;
  localparam real    RATE_TOLERANCE = 0.01;

  typedef struct packed {
    longint     due;
    logic [1:0] kind;
    logic [2:0] die;
    logic [7:0] value;
  } beat_t;

  typedef struct packed {
    longint     due;
    logic [7:0] value;
  } byte_t;

  // ================================================================ controls
  // busy times in ps
  longint busy_min [DIES][4];
  longint busy_max [DIES][4];
  bit  stuck    [DIES];
  bit  absent   [DIES];
  bit  flush_enable;
  int  ready_mode;
  int  exec_delay;
  int  rx_latency;
  bit  fail_corrupts;

  bit  program_fail_at [bit [21:0]];
  bit  erase_fail_at   [bit [14:0]];

  // ================================================================ statistics
  int  errors;
  int  beats_taken;
  int  bytes_returned;
  int  programs_done;
  int  erases_done;
  int  reads_done;
  int  rate_transfers;
  real rate_low_mbps;
  real rate_high_mbps;

  // ================================================================ state
  real         period_ns;
  longint      period_ps;
  longint      now;
  int          burst_beats;
  realtime     burst_first;
  realtime     burst_last;
  bit          flush_seen;
  bit          waiting;
  beat_t       waiting_beat;
  beat_t       exec_queue [$];
  byte_t       rx_queue   [$];

  logic [7:0]  cells      [bit [34:0]];
  bit          programmed [bit [21:0]];

  longint      busy_until   [DIES];
  bit          status_fail  [DIES];
  bit          ready_seen   [DIES];
  int          seq_state    [DIES];
  int          address_count [DIES];
  logic [7:0]  address_bytes [DIES][5];
  int          data_count   [DIES];
  int          out_mode     [DIES];
  int          column       [DIES];
  bit          holding      [DIES];
  bit          page_loaded  [DIES];
  logic [7:0]  page_register [DIES][PAGE_BYTES];

  // ================================================================ defaults
  initial begin
    int value;
    real busy_ns;
    string text;

    flush_enable  = 1'b1;
    ready_mode    = READY_PATTERN;
    exec_delay    = 2;
    rx_latency    = 3;
    fail_corrupts = 1'b0;
    errors         = 0;
    beats_taken    = 0;
    bytes_returned = 0;
    programs_done  = 0;
    erases_done    = 0;
    reads_done     = 0;
    rate_transfers = 0;
    rate_low_mbps  = 0.0;
    rate_high_mbps = 0.0;
    now            = 0;
    burst_beats    = 0;
    burst_first    = 0.0;
    burst_last     = 0.0;

    // The clock period is that of the bench, which takes the same plusarg
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    if (period_ps <= 0 || period_ps > BYTE_PS) begin
      complain_bus($sformatf("clock period %0d ps outside 1 to %0d ps", period_ps, BYTE_PS));
    end

    for (int d = 0; d < DIES; d++) begin
      stuck[d]         = 1'b0;
      absent[d]        = 1'b0;
      busy_until[d]    = 0;
      status_fail[d]   = 1'b0;
      ready_seen[d]    = 1'b0;
      seq_state[d]      = SEQ_IDLE;
      address_count[d] = 0;
      data_count[d]    = 0;
      out_mode[d]      = OUT_NONE;
      column[d]        = 0;
      holding[d]       = 1'b0;
      page_loaded[d]   = 1'b0;
      for (int a = 0; a < 5; a++) begin
        address_bytes[d][a] = 8'h00;
      end
    end
    flush_seen = 1'b0;
    waiting    = 1'b0;
    tx_ready   = 1'b0;
    rx_valid   = 1'b0;
    rx_byte    = 8'h00;
    set_busy_time(-1, OP_READ,    T_READ_NS,    T_READ_NS);
    set_busy_time(-1, OP_PROGRAM, T_PROGRAM_NS, T_PROGRAM_NS);
    set_busy_time(-1, OP_ERASE,   T_ERASE_NS,   T_ERASE_NS);
    set_busy_time(-1, OP_RESET,   T_RESET_NS,   T_RESET_NS);

    // plusargs for every instance, busy times in ns
    if ($test$plusargs("phy_no_flush")) begin
      flush_enable = 1'b0;
    end
    if ($value$plusargs("phy_rx_latency=%d", value)) begin
      rx_latency = value;
    end
    if ($value$plusargs("phy_ready=%s", text)) begin
      if (text == "random") begin
        ready_mode = READY_RANDOM;
      end else if (text == "always") begin
        ready_mode = READY_ALWAYS;
      end
    end
    if ($value$plusargs("flash_t_read=%f", busy_ns)) begin
      set_busy_time(-1, OP_READ, busy_ns, busy_ns);
    end
    if ($value$plusargs("flash_t_prog=%f", busy_ns)) begin
      set_busy_time(-1, OP_PROGRAM, busy_ns, busy_ns);
    end
    if ($value$plusargs("flash_t_erase=%f", busy_ns)) begin
      set_busy_time(-1, OP_ERASE, busy_ns, busy_ns);
    end
    if ($value$plusargs("flash_t_reset=%f", busy_ns)) begin
      set_busy_time(-1, OP_RESET, busy_ns, busy_ns);
    end
  end

  // ================================================================ control tasks
  // Busy times are given in ns and kept in ps.
  function automatic void set_busy_time(input int die, input int op, input real min_ns, input real max_ns);
    longint min_ps;
    longint max_ps;
    min_ps = longint'(min_ns * 1000.0);
    max_ps = longint'(max_ns * 1000.0);
    for (int d = 0; d < DIES; d++) begin
      if (die < 0 || die == d) begin
        busy_min[d][op] = min_ps;
        busy_max[d][op] = (max_ps < min_ps) ? min_ps : max_ps;
      end
    end
  endfunction

  // A stuck die finishes neither the operation it is busy with nor any
  // later one, a reset included.
  function automatic void set_stuck(input int die, input bit on);
    stuck[die] = on;
    if (on && now_ps() < busy_until[die]) begin
      busy_until[die] = FOREVER;
    end
  endfunction

  function automatic void set_absent(input int die, input bit on);
    absent[die] = on;
  endfunction

  function automatic void set_program_fail(input int die, input int row, input bit on);
    bit [21:0] key;
    key = {die[2:0], row[ROW_BITS-1:0]};
    if (on) begin
      program_fail_at[key] = 1'b1;
    end else if (program_fail_at.exists(key)) begin
      program_fail_at.delete(key);
    end
  endfunction

  function automatic void set_erase_fail(input int die, input int block, input bit on);
    bit [14:0] key;
    key = {die[2:0], block[BLOCK_BITS-1:0]};
    if (on) begin
      erase_fail_at[key] = 1'b1;
    end else if (erase_fail_at.exists(key)) begin
      erase_fail_at.delete(key);
    end
  endfunction

  function automatic void set_fail_corrupts(input bit on);
    fail_corrupts = on;
  endfunction

  function automatic void set_flush(input bit on);
    flush_enable = on;
  endfunction

  function automatic void set_ready_mode(input int mode);
    ready_mode = mode;
  endfunction

  function automatic void set_rx_latency(input int cycles);
    rx_latency = cycles;
  endfunction

  // ================================================================ page storage
  function automatic bit [34:0] cell_key(input int die, input int row, input int col);
    return {die[2:0], row[ROW_BITS-1:0], col[12:0]};
  endfunction

  function automatic bit [21:0] page_key(input int die, input int row);
    return {die[2:0], row[ROW_BITS-1:0]};
  endfunction

  function automatic logic [7:0] peek_byte(input int die, input int row, input int col);
    bit [34:0] key;
    key = cell_key(die, row, col);
    if (cells.exists(key)) begin
      return cells[key];
    end
    return 8'hff;
  endfunction

  function automatic bit page_erased(input int die, input int row);
    return !programmed.exists(page_key(die, row));
  endfunction

  function automatic void load_byte(input int die, input int row, input int col, input logic [7:0] value);
    cells[cell_key(die, row, col)] = value;
    programmed[page_key(die, row)] = 1'b1;
  endfunction

  function automatic void erase_page(input int die, input int row);
    bit [21:0] key;
    key = page_key(die, row);
    if (programmed.exists(key)) begin
      for (int col = 0; col < PAGE_BYTES; col++) begin
        bit [34:0] ckey;
        ckey = cell_key(die, row, col);
        if (cells.exists(ckey)) begin
          cells.delete(ckey);
        end
      end
      programmed.delete(key);
    end
  endfunction

  // Bit j of codeword k is bus bit j: byte j/8 of the codeword, most
  // significant bit first.
  function automatic void flip_bit(input int die, input int row, input int codeword, input int bit_index);
    int col;
    logic [7:0] value;
    col = codeword * CODEWORD_BYTES + bit_index / 8;
    value = peek_byte(die, row, col);
    value[7 - bit_index % 8] = ~value[7 - bit_index % 8];
    load_byte(die, row, col, value);
  endfunction

  function automatic void flip_random_bits(input int die, input int row, input int codeword, input int count);
    bit chosen [int];
    int bit_index;
    while (chosen.num() < count) begin
      bit_index = $urandom_range(BCH_CODE_BITS - 1, 0);
      if (!chosen.exists(bit_index)) begin
        chosen[bit_index] = 1'b1;
        flip_bit(die, row, codeword, bit_index);
      end
    end
  endfunction

  // ================================================================ die state
  // Time is counted in ps from the model's own clock edges.
  function automatic longint now_ps();
    return now * period_ps;
  endfunction

  function automatic bit die_busy(input int die);
    return now_ps() < busy_until[die];
  endfunction

  function automatic logic [7:0] status_now(input int die);
    logic ready;
    ready = !die_busy(die);
    return {1'b1, ready, ready, 4'b0000, status_fail[die]};
  endfunction

  function automatic bit holds_unread(input int die);
    return holding[die];
  endfunction

  function automatic longint draw_busy(input int die, input int op);
    if (stuck[die]) begin
      return FOREVER;
    end
    if (busy_max[die][op] == busy_min[die][op]) begin
      return busy_min[die][op];
    end
    return busy_min[die][op] + longint'($urandom_range(32'(busy_max[die][op] - busy_min[die][op]), 0));
  endfunction

  function automatic void complain(input int die, input string text);
    errors++;
    $display("BENCH FAIL flash ch%0d die %0d: %s", CHANNEL, die, text);
    $error("flash ch%0d die %0d: %s", CHANNEL, die, text);
  endfunction

  function automatic void complain_bus(input string text);
    errors++;
    $display("BENCH FAIL flash ch%0d: %s", CHANNEL, text);
    $error("flash ch%0d: %s", CHANNEL, text);
  endfunction

  function automatic int row_of(input int die);
    return {address_bytes[die][4], address_bytes[die][3], address_bytes[die][2]};
  endfunction

  function automatic int erase_row_of(input int die);
    return {address_bytes[die][2], address_bytes[die][1], address_bytes[die][0]};
  endfunction

  // ================================================================ commands
  function automatic void latch_command(input int die, input logic [7:0] value);
    int row;
    bit [21:0] key;

    if (die_busy(die) && value != NAND_STATUS && value != NAND_RESET) begin
      complain(die, $sformatf("command %02hh to a busy die", value));
    end
    if (seq_state[die] inside {SEQ_READ_ADDR, SEQ_PROG_ADDR, SEQ_PROG_DATA, SEQ_ERASE_ADDR}
        && value != NAND_RESET && value != NAND_READ_GO && value != NAND_PROGRAM_GO
        && value != NAND_ERASE_GO) begin
      complain(die, $sformatf("command %02hh inside an unfinished command sequence", value));
      seq_state[die] = SEQ_IDLE;
    end

    case (value)
      NAND_READ: begin
        seq_state[die]      = SEQ_READ_CMD;
        address_count[die] = 0;
      end

      NAND_READ_GO: begin
        if (seq_state[die] != SEQ_READ_ADDR) begin
          complain(die, "30h without 00h and address cycles");
        end else if (address_count[die] != 5) begin
          complain(die, $sformatf("30h after %0d address cycles", address_count[die]));
        end else begin
          row = row_of(die);
          if (row >= (1 << ROW_BITS)) begin
            complain(die, $sformatf("read row %06h has unused bits set", row));
          end
          if (address_bytes[die][0] != 0 || address_bytes[die][1] != 0) begin
            complain(die, "read column is not 0");
          end
          for (int col = 0; col < PAGE_BYTES; col++) begin
            page_register[die][col] = peek_byte(die, row, col);
          end
          holding[die]     = 1'b1;
          page_loaded[die] = 1'b1;
          ready_seen[die]  = 1'b0;
          out_mode[die]    = OUT_NONE;
          busy_until[die]  = now_ps() + draw_busy(die, OP_READ);
          reads_done++;
        end
        seq_state[die] = SEQ_IDLE;
      end

      NAND_PROGRAM: begin
        if (holding[die]) begin
          complain(die, "program to a die holding unread data");
        end
        seq_state[die]      = SEQ_PROG_ADDR;
        address_count[die] = 0;
        data_count[die]    = 0;
        page_loaded[die]   = 1'b0;
        for (int col = 0; col < PAGE_BYTES; col++) begin
          page_register[die][col] = 8'hff;
        end
      end

      NAND_PROGRAM_GO: begin
        if (seq_state[die] == SEQ_PROG_ADDR) begin
          complain(die, $sformatf("10h after %0d address cycles and no data", address_count[die]));
        end else if (seq_state[die] != SEQ_PROG_DATA) begin
          complain(die, "10h without 80h");
        end else begin
          row = row_of(die);
          key = page_key(die, row);
          if (!page_erased(die, row)) begin
            complain(die, $sformatf("program to row %05h, which is not erased", row));
          end
          if (program_fail_at.exists(key)) begin
            status_fail[die] = 1'b1;
            if (fail_corrupts) begin
              for (int col = 0; col < PAGE_BYTES; col++) begin
                load_byte(die, row, col, page_register[die][col]);
              end
              for (int k = 0; k < PAGE_CODEWORDS; k++) begin
                flip_random_bits(die, row, k, 4 * BCH_T);
              end
            end
          end else begin
            status_fail[die] = 1'b0;
            for (int col = 0; col < PAGE_BYTES; col++) begin
              if (page_register[die][col] != 8'hff) begin
                load_byte(die, row, col, page_register[die][col]);
              end
            end
            programmed[key] = 1'b1;
          end
          ready_seen[die] = 1'b0;
          busy_until[die] = now_ps() + draw_busy(die, OP_PROGRAM);
          programs_done++;
        end
        seq_state[die] = SEQ_IDLE;
      end

      NAND_ERASE: begin
        if (holding[die]) begin
          complain(die, "erase to a die holding unread data");
        end
        seq_state[die]      = SEQ_ERASE_ADDR;
        address_count[die] = 0;
      end

      NAND_ERASE_GO: begin
        if (seq_state[die] != SEQ_ERASE_ADDR) begin
          complain(die, "D0h without 60h");
        end else if (address_count[die] != 3) begin
          complain(die, $sformatf("D0h after %0d row cycles", address_count[die]));
        end else begin
          row = erase_row_of(die);
          if (row >= (1 << ROW_BITS)) begin
            complain(die, $sformatf("erase row %06h has unused bits set", row));
          end
          if (erase_fail_at.exists({die[2:0], row[ROW_BITS-1:FLASH_PAGE_BITS]})) begin
            status_fail[die] = 1'b1;
          end else begin
            status_fail[die] = 1'b0;
            for (int page = 0; page < BLOCK_PAGES; page++) begin
              erase_page(die, {row[ROW_BITS-1:FLASH_PAGE_BITS], page[FLASH_PAGE_BITS-1:0]});
            end
          end
          ready_seen[die] = 1'b0;
          busy_until[die] = now_ps() + draw_busy(die, OP_ERASE);
          erases_done++;
        end
        seq_state[die] = SEQ_IDLE;
      end

      NAND_STATUS: begin
        if (seq_state[die] == SEQ_READ_CMD) begin
          seq_state[die] = SEQ_IDLE;
        end
        out_mode[die] = OUT_STATUS;
      end

      // Reset aborts whatever the die was doing, a partial sequence included.
      NAND_RESET: begin
        seq_state[die]    = SEQ_IDLE;
        out_mode[die]    = OUT_NONE;
        holding[die]     = 1'b0;
        page_loaded[die] = 1'b0;
        ready_seen[die]  = 1'b0;
        status_fail[die] = 1'b0;
        busy_until[die]  = now_ps() + draw_busy(die, OP_RESET);
      end

      default: begin
        complain(die, $sformatf("unknown command %02hh", value));
        seq_state[die] = SEQ_IDLE;
      end
    endcase
  endfunction

  // ================================================================ address cycles
  function automatic void latch_address(input int die, input logic [7:0] value);
    if (die_busy(die)) begin
      complain(die, "address cycle to a busy die");
    end
    case (seq_state[die])
      SEQ_READ_CMD: begin
        if (holding[die]) begin
          complain(die, "read to a die holding unread data");
        end
        seq_state[die]      = SEQ_READ_ADDR;
        address_count[die] = 0;
      end
      SEQ_READ_ADDR, SEQ_PROG_ADDR: begin
        if (address_count[die] >= 5) begin
          complain(die, "more than 5 address cycles");
        end
      end
      SEQ_ERASE_ADDR: begin
        if (address_count[die] >= 3) begin
          complain(die, "more than 3 row cycles");
        end
      end
      default: begin
        complain(die, "address cycle outside a command sequence");
      end
    endcase
    if (address_count[die] < 5) begin
      address_bytes[die][address_count[die]] = value;
    end
    address_count[die]++;
  endfunction

  // ================================================================ data beats
  function automatic void write_data(input int die, input logic [7:0] value);
    if (die_busy(die)) begin
      complain(die, "data write to a busy die");
    end
    if (seq_state[die] == SEQ_PROG_ADDR) begin
      if (address_count[die] != 5) begin
        complain(die, $sformatf("program data after %0d address cycles", address_count[die]));
      end
      if (row_of(die) >= (1 << ROW_BITS)) begin
        complain(die, $sformatf("program row %06h has unused bits set", row_of(die)));
      end
      if (address_bytes[die][0] != 0 || address_bytes[die][1] != 0) begin
        complain(die, "program column is not 0");
      end
      seq_state[die] = SEQ_PROG_DATA;
      column[die]   = 0;
    end else if (seq_state[die] != SEQ_PROG_DATA) begin
      complain(die, "data write outside a program");
      return;
    end
    if (column[die] >= PAGE_BYTES) begin
      complain(die, "data write beyond the page");
      return;
    end
    page_register[die][column[die]] = value;
    column[die]++;
    data_count[die]++;
  endfunction

  function automatic logic [7:0] read_data(input int die, input logic [7:0] value);
    logic [7:0] result;
    result = 8'h00;
    if (value != 8'h00) begin
      complain(die, $sformatf("read beat carries byte %02hh instead of 0", value));
    end
    if (seq_state[die] == SEQ_READ_CMD) begin
      seq_state[die] = SEQ_IDLE;
      if (!page_loaded[die]) begin
        complain(die, "data output with no page read");
      end else if (!ready_seen[die]) begin
        complain(die, "data output before a status read has shown the die ready");
      end
      out_mode[die] = OUT_DATA;
      column[die]   = 0;
    end else if (seq_state[die] != SEQ_IDLE) begin
      complain(die, "read beat inside an unfinished command sequence");
    end

    case (out_mode[die])
      OUT_STATUS: begin
        result = status_now(die);
        if (result[6]) begin
          ready_seen[die] = 1'b1;
        end
      end
      OUT_DATA: begin
        if (die_busy(die)) begin
          complain(die, "data read beat from a busy die");
        end
        if (column[die] >= PAGE_BYTES) begin
          complain(die, "data read beyond the page");
        end else begin
          result = page_register[die][column[die]];
          column[die]++;
        end
        if (column[die] >= PAGE_BUS_BYTES) begin
          holding[die] = 1'b0;
        end
      end
      default: begin
        complain(die, "read beat with no status or data output selected");
      end
    endcase
    return result;
  endfunction

  function automatic void carry_out(input beat_t beat);
    int die;
    logic [7:0] value;
    die = int'(beat.die);
    if (absent[die]) begin
      complain(die, $sformatf("beat of kind %0d to an absent die", beat.kind));
      return;
    end
    case (beat.kind)
      PHY_COMMAND: latch_command(die, beat.value);
      PHY_ADDRESS: latch_address(die, beat.value);
      PHY_WRITE:   write_data(die, beat.value);
      default: begin
        value = read_data(die, beat.value);
        rx_queue.push_back('{due: now + rx_latency, value: value});
      end
    endcase
  endfunction

  // ================================================================ bus
  // In the pattern mode a slot ends at the edge after which a whole byte
  // time of the part has passed, so the slots follow time at any period.
  function automatic bit slot_ends(input longint edge_count);
    return ((edge_count + 1) * period_ps) / BYTE_PS != (edge_count * period_ps) / BYTE_PS;
  endfunction

  function automatic void close_burst();
    real rate;
    if (burst_beats >= RATE_BEATS) begin
      rate = real'(burst_beats - 1) * 1000.0 / (burst_last - burst_first);
      if (rate_transfers == 0 || rate < rate_low_mbps) begin
        rate_low_mbps = rate;
      end
      if (rate_transfers == 0 || rate > rate_high_mbps) begin
        rate_high_mbps = rate;
      end
      rate_transfers++;
      if (rate < PART_MBPS * (1.0 - RATE_TOLERANCE) || rate > PART_MBPS * (1.0 + RATE_TOLERANCE)) begin
        complain_bus($sformatf("bus moved %0d bytes in %0.1f ns, %0.1f MB/s, outside %0.1f MB/s within 1%%",
                               burst_beats, burst_last - burst_first, rate, PART_MBPS));
      end
    end
    burst_beats = 0;
  endfunction

  // The measured rate farthest from the part's
  function automatic real rate_worst_mbps();
    if (PART_MBPS - rate_low_mbps > rate_high_mbps - PART_MBPS) begin
      return rate_low_mbps;
    end
    return rate_high_mbps;
  endfunction

  always @(posedge clk) begin
    now++;

    // bus rate
    if (ready_mode != READY_PATTERN) begin
      burst_beats = 0;
    end else if (tx_ready && tx_valid) begin
      if (burst_beats == 0) begin
        burst_first = $realtime;
      end
      burst_last = $realtime;
      burst_beats++;
    end else if (tx_ready) begin
      close_burst();
    end

    if (rx_valid && rx_ready) begin
      void'(rx_queue.pop_front());
      bytes_returned++;
    end

    if (tx_valid && tx_ready) begin
      exec_queue.push_back('{due: now + exec_delay, kind: tx_kind, die: tx_die, value: tx_byte});
      beats_taken++;
    end

    // A beat that waits for tx_ready must not change. The check starts with
    // the first flush, because the channel's outputs mean nothing before
    // its reset has acted.
    if (flush === 1'b1) begin
      flush_seen = 1'b1;
    end
    if (flush_seen && waiting && tx_valid
        && (tx_kind != waiting_beat.kind || tx_die != waiting_beat.die || tx_byte != waiting_beat.value)) begin
      complain(int'(waiting_beat.die),
               $sformatf("beat changed while waiting: kind %0d die %0d byte %02hh became kind %0d die %0d byte %02hh",
                         waiting_beat.kind, waiting_beat.die, waiting_beat.value, tx_kind, tx_die, tx_byte));
    end
    waiting      = tx_valid && !tx_ready;
    waiting_beat = '{due: now, kind: tx_kind, die: tx_die, value: tx_byte};

    if (flush && flush_enable) begin
      exec_queue.delete();
      rx_queue.delete();
    end

    while (exec_queue.size() > 0 && exec_queue[0].due <= now) begin
      carry_out(exec_queue.pop_front());
    end

    if (rx_queue.size() > 0 && rx_queue[0].due <= now) begin
      rx_valid <= 1'b1;
      rx_byte  <= rx_queue[0].value;
    end else begin
      rx_valid <= 1'b0;
      rx_byte  <= 8'h00;
    end

    case (ready_mode)
      READY_RANDOM: tx_ready <= ($urandom_range(32'(BYTE_PS - 1), 0) < period_ps);
      READY_ALWAYS: tx_ready <= 1'b1;
      default:      tx_ready <= slot_ends(now);
    endcase
  end

endmodule
