// ============================================================================
// mmc_top_tb.sv : self-checking top-level testbench
// ============================================================================

module mmc_top_tb;

  import mmc_pkg::*;
  import mmc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ================================================================ clocks and resets
  real    period_ns;
  int     clk_high_ps;
  int     clk_low_ps;
  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  longint cycle;

  initial begin
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    clk_high_ps = $rtoi(period_ns * 500.0);
    clk_low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    clk   = 1'b0;
    pclk  = 1'b0;
    cycle = 0;
  end

  always begin
    #(clk_low_ps * 1ps);
    clk = 1'b1;
    #(clk_high_ps * 1ps);
    clk = 1'b0;
  end

  // The APB clock starts at an offset that shares no edge with clk
  localparam int PCLK_FIRST_PS = 3370;

  initial begin
    #(PCLK_FIRST_PS * 1ps);
    forever begin
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      #5ns;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ================================================================ ports
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  logic [3:0]  tx_valid;
  logic [3:0]  tx_ready;
  logic [3:0]  phy_ready;
  logic [3:0]  phy_hold;
  logic [1:0]  tx_kind [4];
  logic [2:0]  tx_die  [4];
  logic [7:0]  tx_byte [4];
  logic [3:0]  rx_valid;
  logic [3:0]  rx_ready;
  logic [7:0]  rx_byte [4];
  logic [3:0]  flush;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   bist_mode;
  logic                   bist_done;
  logic                   bist_fail;

  initial begin
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    bist_mode = 1'b0;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    phy_hold  = '0;
  end

  // A PHY that the bench holds takes no beat, so its flash model sees no
  // valid either
  assign tx_ready = phy_ready & ~phy_hold;

  // ================================================================ design
  mmc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .phy0_tx_valid  (tx_valid[0]),
    .phy0_tx_ready  (tx_ready[0]),
    .phy0_tx_kind   (tx_kind[0]),
    .phy0_tx_die    (tx_die[0]),
    .phy0_tx_byte   (tx_byte[0]),
    .phy0_rx_valid  (rx_valid[0]),
    .phy0_rx_ready  (rx_ready[0]),
    .phy0_rx_byte   (rx_byte[0]),
    .phy0_flush     (flush[0]),
    .phy1_tx_valid  (tx_valid[1]),
    .phy1_tx_ready  (tx_ready[1]),
    .phy1_tx_kind   (tx_kind[1]),
    .phy1_tx_die    (tx_die[1]),
    .phy1_tx_byte   (tx_byte[1]),
    .phy1_rx_valid  (rx_valid[1]),
    .phy1_rx_ready  (rx_ready[1]),
    .phy1_rx_byte   (rx_byte[1]),
    .phy1_flush     (flush[1]),
    .phy2_tx_valid  (tx_valid[2]),
    .phy2_tx_ready  (tx_ready[2]),
    .phy2_tx_kind   (tx_kind[2]),
    .phy2_tx_die    (tx_die[2]),
    .phy2_tx_byte   (tx_byte[2]),
    .phy2_rx_valid  (rx_valid[2]),
    .phy2_rx_ready  (rx_ready[2]),
    .phy2_rx_byte   (rx_byte[2]),
    .phy2_flush     (flush[2]),
    .phy3_tx_valid  (tx_valid[3]),
    .phy3_tx_ready  (tx_ready[3]),
    .phy3_tx_kind   (tx_kind[3]),
    .phy3_tx_die    (tx_die[3]),
    .phy3_tx_byte   (tx_byte[3]),
    .phy3_rx_valid  (rx_valid[3]),
    .phy3_rx_ready  (rx_ready[3]),
    .phy3_rx_byte   (rx_byte[3]),
    .phy3_flush     (flush[3]),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_mode      (bist_mode),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // ================================================================ bench parts
  mmc_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr),
    .irq     (irq)
  );

  mmc_stream_source source (
    .clk    (clk),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .tlast  (s_axis_tlast)
  );

  mmc_stream_sink sink (
    .clk    (clk),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser)
  );

  mmc_flash_model #(.CHANNEL(0)) flash0 (
    .clk (clk), .tx_valid (tx_valid[0] & ~phy_hold[0]), .tx_ready (phy_ready[0]), .tx_kind (tx_kind[0]),
    .tx_die (tx_die[0]), .tx_byte (tx_byte[0]), .rx_valid (rx_valid[0]), .rx_ready (rx_ready[0]),
    .rx_byte (rx_byte[0]), .flush (flush[0])
  );
  mmc_flash_model #(.CHANNEL(1)) flash1 (
    .clk (clk), .tx_valid (tx_valid[1] & ~phy_hold[1]), .tx_ready (phy_ready[1]), .tx_kind (tx_kind[1]),
    .tx_die (tx_die[1]), .tx_byte (tx_byte[1]), .rx_valid (rx_valid[1]), .rx_ready (rx_ready[1]),
    .rx_byte (rx_byte[1]), .flush (flush[1])
  );
  mmc_flash_model #(.CHANNEL(2)) flash2 (
    .clk (clk), .tx_valid (tx_valid[2] & ~phy_hold[2]), .tx_ready (phy_ready[2]), .tx_kind (tx_kind[2]),
    .tx_die (tx_die[2]), .tx_byte (tx_byte[2]), .rx_valid (rx_valid[2]), .rx_ready (rx_ready[2]),
    .rx_byte (rx_byte[2]), .flush (flush[2])
  );
  mmc_flash_model #(.CHANNEL(3)) flash3 (
    .clk (clk), .tx_valid (tx_valid[3] & ~phy_hold[3]), .tx_ready (phy_ready[3]), .tx_kind (tx_kind[3]),
    .tx_die (tx_die[3]), .tx_byte (tx_byte[3]), .rx_valid (rx_valid[3]), .rx_ready (rx_ready[3]),
    .rx_byte (rx_byte[3]), .flush (flush[3])
  );

  mmc_phy_monitor #(.CHANNEL(0)) monitor0 (
    .clk (clk), .tx_valid (tx_valid[0]), .tx_ready (tx_ready[0]), .tx_kind (tx_kind[0]),
    .tx_die (tx_die[0]), .tx_byte (tx_byte[0]), .rx_valid (rx_valid[0]), .rx_ready (rx_ready[0]),
    .rx_byte (rx_byte[0]), .flush (flush[0])
  );
  mmc_phy_monitor #(.CHANNEL(1)) monitor1 (
    .clk (clk), .tx_valid (tx_valid[1]), .tx_ready (tx_ready[1]), .tx_kind (tx_kind[1]),
    .tx_die (tx_die[1]), .tx_byte (tx_byte[1]), .rx_valid (rx_valid[1]), .rx_ready (rx_ready[1]),
    .rx_byte (rx_byte[1]), .flush (flush[1])
  );
  mmc_phy_monitor #(.CHANNEL(2)) monitor2 (
    .clk (clk), .tx_valid (tx_valid[2]), .tx_ready (tx_ready[2]), .tx_kind (tx_kind[2]),
    .tx_die (tx_die[2]), .tx_byte (tx_byte[2]), .rx_valid (rx_valid[2]), .rx_ready (rx_ready[2]),
    .rx_byte (rx_byte[2]), .flush (flush[2])
  );
  mmc_phy_monitor #(.CHANNEL(3)) monitor3 (
    .clk (clk), .tx_valid (tx_valid[3]), .tx_ready (tx_ready[3]), .tx_kind (tx_kind[3]),
    .tx_die (tx_die[3]), .tx_byte (tx_byte[3]), .rx_valid (rx_valid[3]), .rx_ready (rx_ready[3]),
    .rx_byte (rx_byte[3]), .flush (flush[3])
  );

  // Scan chain 0 holds the pclk domain's flip-flops, so its output changes
  // on pclk edges in a netlist run
  localparam int CORE_BITS = 1 + 64 + 3 + 4 * 16 + 2 + SCAN_CHAINS - 1;
  localparam int APB_BITS  = 32 + 3 + 1;

  mmc_port_checker #(.CORE_BITS(CORE_BITS), .APB_BITS(APB_BITS)) ports (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .bist_mode    (bist_mode),
    .s_tready     (s_axis_tready),
    .m_tvalid     (m_axis_tvalid),
    .tx_valid     (tx_valid),
    .rx_ready     (rx_ready),
    .flush        (flush),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .core_outputs ({s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                    tx_valid, tx_kind[0], tx_kind[1], tx_kind[2], tx_kind[3],
                    tx_die[0], tx_die[1], tx_die[2], tx_die[3],
                    tx_byte[0], tx_byte[1], tx_byte[2], tx_byte[3],
                    rx_ready, flush, bist_done, bist_fail, scan_out[SCAN_CHAINS-1:1]}),
    .apb_outputs  ({apb_prdata, apb_pready, apb_pslverr, irq, scan_out[0]}),
    .clk_first_ps   (clk_low_ps),
    .clk_period_ps  (clk_low_ps + clk_high_ps),
    .pclk_first_ps  (PCLK_FIRST_PS),
    .pclk_period_ps (10000)
  );

  // ================================================================ bench state
  string       test;
  int unsigned errors;
  longint      watchdog_cycles;
  logic [15:0] table_shadow [int];

  // Flash model operations, as its busy-time controls number them
  localparam int FLASH_READ    = 0;
  localparam int FLASH_PROGRAM = 1;
  localparam int FLASH_ERASE   = 2;
  localparam int FLASH_RESET   = 3;

  // Flash model ready modes
  localparam int PHY_PATTERN   = 0;
  localparam int PHY_ALWAYS    = 2;

  // One page transfer on the flash bus at 333 MB/s, and with a PHY that
  // takes a beat in every cycle (T in the run names). T_BUS is in cycles at
  // 900 MHz and sets the watchdogs at every period, while the workload takes
  // its busy times from T_BUS_NS.
  localparam int  T_BUS    = 11540;
  localparam int  T_FAST   = 4300;
  localparam real T_BUS_NS = 12820.0;

  // One channel page through the codec, which is slower than that PHY
  localparam int T_CODEC = PAGE_CODEWORDS * BCH_CODE_BITS / BCH_BITS_PER_CYCLE;

  longint started_cycle;

  // Busy-time registers in ticks, set by each run before start-up
  int t_read_ticks;
  int t_prog_ticks;
  int t_erase_ticks;
  int t_reset_ticks;
  int t_poll_ticks;
  int t_limit_ticks;

  function automatic void fail(string text);
    $display("BENCH FAIL %s (cycle %0d)", text, cycle);
    $error("%s", text);
    errors++;
  endfunction

  function automatic void fatal(string text);
    $display("BENCH FAIL %s (cycle %0d)", text, cycle);
    $fatal(1, "%s", text);
  endfunction

  // ================================================================ flash model access
  // The bench gives busy times in cycles of clk, as it gives the busy-time
  // registers, and the flash models take them in ns.
  task automatic flash_busy(int channel, int die, int op, int low, int high);
    real low_ns;
    real high_ns;
    low_ns  = low * period_ns;
    high_ns = high * period_ns;
    if (channel < 0 || channel == 0) flash0.set_busy_time(die, op, low_ns, high_ns);
    if (channel < 0 || channel == 1) flash1.set_busy_time(die, op, low_ns, high_ns);
    if (channel < 0 || channel == 2) flash2.set_busy_time(die, op, low_ns, high_ns);
    if (channel < 0 || channel == 3) flash3.set_busy_time(die, op, low_ns, high_ns);
  endtask

  task automatic flash_ready_mode(int mode);
    flash0.set_ready_mode(mode);
    flash1.set_ready_mode(mode);
    flash2.set_ready_mode(mode);
    flash3.set_ready_mode(mode);
  endtask

  task automatic flash_rx_latency(int cycles);
    flash0.set_rx_latency(cycles);
    flash1.set_rx_latency(cycles);
    flash2.set_rx_latency(cycles);
    flash3.set_rx_latency(cycles);
  endtask

  task automatic flash_stuck(int channel, int die, bit on);
    case (channel)
      0: flash0.set_stuck(die, on);
      1: flash1.set_stuck(die, on);
      2: flash2.set_stuck(die, on);
      default: flash3.set_stuck(die, on);
    endcase
  endtask

  task automatic flash_program_fail(int channel, int die, int row);
    case (channel)
      0: flash0.set_program_fail(die, row, 1'b1);
      1: flash1.set_program_fail(die, row, 1'b1);
      2: flash2.set_program_fail(die, row, 1'b1);
      default: flash3.set_program_fail(die, row, 1'b1);
    endcase
  endtask

  task automatic flash_erase_fail(int channel, int die, int block);
    case (channel)
      0: flash0.set_erase_fail(die, block, 1'b1);
      1: flash1.set_erase_fail(die, block, 1'b1);
      2: flash2.set_erase_fail(die, block, 1'b1);
      default: flash3.set_erase_fail(die, block, 1'b1);
    endcase
  endtask

  task automatic flash_flip(int channel, int die, int row, int codeword, int count);
    case (channel)
      0: flash0.flip_random_bits(die, row, codeword, count);
      1: flash1.flip_random_bits(die, row, codeword, count);
      2: flash2.flip_random_bits(die, row, codeword, count);
      default: flash3.flip_random_bits(die, row, codeword, count);
    endcase
  endtask

  task automatic flash_load(int channel, int die, int row, int column, logic [7:0] value);
    case (channel)
      0: flash0.load_byte(die, row, column, value);
      1: flash1.load_byte(die, row, column, value);
      2: flash2.load_byte(die, row, column, value);
      default: flash3.load_byte(die, row, column, value);
    endcase
  endtask

  function automatic logic [7:0] flash_peek(int channel, int die, int row, int column);
    case (channel)
      0: return flash0.peek_byte(die, row, column);
      1: return flash1.peek_byte(die, row, column);
      2: return flash2.peek_byte(die, row, column);
      default: return flash3.peek_byte(die, row, column);
    endcase
  endfunction

  function automatic bit flash_erased(int channel, int die, int row);
    case (channel)
      0: return flash0.page_erased(die, row);
      1: return flash1.page_erased(die, row);
      2: return flash2.page_erased(die, row);
      default: return flash3.page_erased(die, row);
    endcase
  endfunction

  // Holds or releases one PHY's tx_ready from the next edge on
  task automatic hold_phy(int channel, bit on);
    @(posedge clk);
    #50ps;
    phy_hold[channel] = on;
  endtask

  function automatic int flash_errors();
    return flash0.errors + flash1.errors + flash2.errors + flash3.errors;
  endfunction

  // Bus rates that the flash models measured over whole page transfers in
  // their pattern mode: the fewest transfers that one model measured, and
  // the rate farthest from the part's over all four
  function automatic int flash_rate_transfers();
    int least;
    least = flash0.rate_transfers;
    if (flash1.rate_transfers < least) least = flash1.rate_transfers;
    if (flash2.rate_transfers < least) least = flash2.rate_transfers;
    if (flash3.rate_transfers < least) least = flash3.rate_transfers;
    return least;
  endfunction

  function automatic real flash_rate_worst();
    real low;
    real high;
    low  = flash0.rate_low_mbps;
    high = flash0.rate_high_mbps;
    if (flash1.rate_low_mbps < low) low = flash1.rate_low_mbps;
    if (flash2.rate_low_mbps < low) low = flash2.rate_low_mbps;
    if (flash3.rate_low_mbps < low) low = flash3.rate_low_mbps;
    if (flash1.rate_high_mbps > high) high = flash1.rate_high_mbps;
    if (flash2.rate_high_mbps > high) high = flash2.rate_high_mbps;
    if (flash3.rate_high_mbps > high) high = flash3.rate_high_mbps;
    return (flash0.PART_MBPS - low > high - flash0.PART_MBPS) ? low : high;
  endfunction

  // ================================================================ monitor access
  function automatic int monitor_count(int channel, int command, int die);
    case (channel)
      0: return monitor0.count(command, die);
      1: return monitor1.count(command, die);
      2: return monitor2.count(command, die);
      default: return monitor3.count(command, die);
    endcase
  endfunction

  function automatic int monitor_count_row(int channel, int command, int die, int row);
    case (channel)
      0: return monitor0.count_row(command, die, row);
      1: return monitor1.count_row(command, die, row);
      2: return monitor2.count_row(command, die, row);
      default: return monitor3.count_row(command, die, row);
    endcase
  endfunction

  function automatic int monitor_beats_to_die(int channel, int die);
    case (channel)
      0: return monitor0.beats_to_die(die);
      1: return monitor1.beats_to_die(die);
      2: return monitor2.beats_to_die(die);
      default: return monitor3.beats_to_die(die);
    endcase
  endfunction

  function automatic int monitor_errors();
    return monitor0.errors + monitor1.errors + monitor2.errors + monitor3.errors;
  endfunction

  // ================================================================ registers
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    apb.write(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    apb.read(address, data);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb.read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic reg_expect_bits(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    apb.read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data,
                     expected, mask));
    end
  endtask

  task automatic clear_events(logic [31:0] bits);
    reg_write(REG_EVENTS, bits);
  endtask

  // Polls EVENTS until the bit is set
  task automatic wait_event(int bit_index, longint limit, string what);
    logic [31:0] events;
    longint      start;
    start = cycle;
    forever begin
      reg_read(REG_EVENTS, events);
      if (events[bit_index] === 1'b1) begin
        break;
      end
      if (cycle - start > limit) begin
        fatal($sformatf("%s: EVENTS bit %0d not set after %0d cycles (EVENTS %h)", what, bit_index,
                        cycle - start, events));
      end
    end
  endtask

  task automatic wait_status(int bit_index, bit value, longint limit, string what);
    logic [31:0] status;
    longint      start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] === value) begin
        break;
      end
      if (cycle - start > limit) begin
        fatal($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (STATUS %h)", what, bit_index,
                        value, cycle - start, status));
      end
    end
  endtask

  // Reads every register, the first one in the first access after a reset.
  // The registers that survive a core reset are compared with kept_*.
  task automatic check_registers(logic [31:0] expected [REGISTERS], logic [31:0] skip_mask, string what);
    logic [31:0] data;
    for (int index = 0; index < REGISTERS; index++) begin
      if (!skip_mask[index]) begin
        reg_read(12'(4 * index), data);
        if (data !== expected[index]) begin
          fail($sformatf("%s: register %h reads %h, expected %h", what, 4 * index, data, expected[index]));
        end
      end
    end
  endtask

  task automatic check_irq(string what);
    logic [31:0] events;
    logic [31:0] enable;
    reg_read(REG_EVENTS, events);
    reg_read(REG_IRQ_ENABLE, enable);
    repeat (8) @(posedge pclk);
    if (irq !== |(events[7:0] & enable[7:0])) begin
      fail($sformatf("%s: irq %b with EVENTS %h and IRQ_ENABLE %h", what, irq, events, enable));
    end
  endtask

  // ================================================================ start-up
  // The monitors hold the busy times in force to check the status polls
  function automatic void tell_monitors(int t_read, int t_prog, int t_erase, int t_reset, int t_poll);
    monitor0.busy_ticks = '{t_read, t_prog, t_erase, t_reset, t_poll};
    monitor1.busy_ticks = '{t_read, t_prog, t_erase, t_reset, t_poll};
    monitor2.busy_ticks = '{t_read, t_prog, t_erase, t_reset, t_poll};
    monitor3.busy_ticks = '{t_read, t_prog, t_erase, t_reset, t_poll};
  endfunction

  task automatic set_busy_registers();
    reg_write(REG_T_READ, t_read_ticks);
    reg_write(REG_T_PROG, t_prog_ticks);
    reg_write(REG_T_ERASE, t_erase_ticks);
    reg_write(REG_T_RESET, t_reset_ticks);
    reg_write(REG_T_POLL, t_poll_ticks);
    reg_write(REG_T_LIMIT, t_limit_ticks);
    tell_monitors(t_read_ticks, t_prog_ticks, t_erase_ticks, t_reset_ticks, t_poll_ticks);
  endtask

  task automatic start_up(logic [31:0] mask, longint limit);
    set_busy_registers();
    if (mask != 0) begin
      reg_write(REG_DIE_MASK, mask);
    end
    reg_write(REG_CTRL, 32'h1);
    wait_status(ST_STARTED, 1'b1, limit, "start-up");
    started_cycle = cycle;
    reg_expect(REG_CTRL, 32'h1, "CTRL after start-up");
  endtask

  // ================================================================ remap table
  function automatic int default_block(int index, int channel);
    return (index * 5 + channel * 1000 + 3) % 4096;
  endfunction

  task automatic map_field(int index, int channel, logic [15:0] value);
    reg_write(REG_TABLE_ADDR, {20'd0, index[9:0], channel[1:0]});
    reg_write(REG_TABLE_DATA, {16'd0, value});
    table_shadow[{index[9:0], channel[1:0]}] = value;
  endtask

  task automatic expect_field(int index, int channel);
    reg_write(REG_TABLE_ADDR, {20'd0, index[9:0], channel[1:0]});
    reg_expect(REG_TABLE_DATA, {16'd0, table_shadow[{index[9:0], channel[1:0]}]}, "TABLE_DATA read back");
  endtask

  // Maps every stripe block that the pages touch, way w to die w
  task automatic map_pages(int first_page, int pages);
    int index;
    for (int page = first_page; page < first_page + pages; page++) begin
      index = block_index(page);
      for (int channel = 0; channel < 4; channel++) begin
        if (!table_shadow.exists({index[9:0], channel[1:0]})) begin
          map_field(index, channel, field(1'b1, index & 7, default_block(index, channel)));
        end
      end
    end
  endtask

  function automatic int row_of(int page, int channel);
    logic [15:0] value;
    value = table_shadow[{block_index(page)[9:0], channel[1:0]}];
    return {value[11:0], page_in_block(page)[6:0]};
  endfunction

  function automatic int die_of(int page, int channel);
    logic [15:0] value;
    value = table_shadow[{block_index(page)[9:0], channel[1:0]}];
    return int'(value[14:12]);
  endfunction

  // ================================================================ sessions
  task automatic record(int unsigned seed, int start_page, longint words, longint limit, string what);
    longint start;
    longint began;
    began = cycle;
    source.session_open = 1'b1;
    reg_write(REG_START_PAGE, start_page);
    fork
      source.send(seed, 0, words, 1'b1);
    join_none
    reg_write(REG_SESSION, OP_RECORD);
    reg_expect(REG_SESSION, OP_RECORD, {what, ": SESSION while recording"});
    reg_expect_bits(REG_STATUS, 32'h3, 32'h3, {what, ": STATUS while recording"});
    start = cycle;
    while (source.taken < words) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fatal($sformatf("%s: %0d of %0d words taken after %0d cycles", what, source.taken, words, limit));
      end
    end
    wait_event(EV_SESSION_DONE, limit, what);
    reg_expect(REG_SESSION, 32'h0, {what, ": SESSION after the session"});
    reg_expect_bits(REG_STATUS, 32'h7, 32'h2, {what, ": STATUS after the session"});
    reg_expect(REG_SESSION_WORDS, words, {what, ": SESSION_WORDS"});
    reg_expect_bits(REG_OLDEST_PAGE, 32'h80000000, 32'h0, {what, ": OLDEST_PAGE after a complete session"});
    reg_expect(REG_NEWEST_PAGE, {1'b1, 14'd0, 17'(start_page + (words - 1) / STRIPE_WORDS)},
               {what, ": NEWEST_PAGE after a complete session"});
    clear_events(32'h1 << EV_SESSION_DONE);
    $display("%s: %0d words from page %0d in %0d cycles", what, words, start_page, cycle - began);
  endtask

  task automatic playback(int unsigned seed, int start_page, longint first_word, longint words,
                          longint limit, string what);
    longint began;
    began = cycle;
    sink.expect_session(seed, first_word, words);
    reg_write(REG_START_PAGE, start_page);
    reg_write(REG_LENGTH, words);
    reg_write(REG_SESSION, OP_PLAYBACK);
    reg_expect(REG_SESSION, OP_PLAYBACK, {what, ": SESSION while playing back"});
    sink.wait_done(limit);
    wait_event(EV_SESSION_DONE, limit, what);
    reg_expect(REG_SESSION, 32'h0, {what, ": SESSION after the session"});
    reg_expect_bits(REG_STATUS, 32'h1, 32'h0, {what, ": STATUS after the session"});
    clear_events(32'h1 << EV_SESSION_DONE);
    $display("%s: %0d words from page %0d in %0d cycles", what, words, start_page, cycle - began);
  endtask

  task automatic erase(int start_page, int blocks, longint limit, string what);
    longint began;
    began = cycle;
    reg_write(REG_START_PAGE, start_page);
    reg_write(REG_LENGTH, blocks);
    reg_write(REG_SESSION, OP_ERASE);
    wait_event(EV_SESSION_DONE, limit, what);
    reg_expect(REG_SESSION, 32'h0, {what, ": SESSION after the session"});
    clear_events(32'h1 << EV_SESSION_DONE);
    $display("%s: %0d blocks from page %0d in %0d cycles", what, blocks, start_page, cycle - began);
  endtask

  // ================================================================ failure reports
  // Reports may arrive in any order across channels; entries that share a
  // nonzero group must keep their listed order.
  task automatic expect_reports(logic [31:0] expected [$], int group [$], string what);
    logic [31:0] got [$];
    logic [31:0] value;
    int          position [$];
    bit          used [$];
    int          found;
    reg_expect_bits(REG_STATUS, 32'h1 << ST_FAIL_PENDING, (expected.size() > 0) << ST_FAIL_PENDING,
                    {what, ": STATUS.FAIL_PENDING"});
    for (int read_index = 0; read_index < 18; read_index++) begin
      reg_read(REG_FAIL_QUEUE, value);
      if (value == 32'd0) begin
        break;
      end
      got.push_back(value);
    end
    foreach (got[i]) begin
      used.push_back(1'b0);
    end
    foreach (expected[i]) begin
      found = -1;
      foreach (got[j]) begin
        if (found < 0 && !used[j] && got[j] == expected[i]) begin
          found = j;
        end
      end
      position.push_back(found);
      if (found < 0) begin
        fail($sformatf("%s: report %h missing from FAIL_QUEUE", what, expected[i]));
      end else begin
        used[found] = 1'b1;
      end
    end
    foreach (got[j]) begin
      if (!used[j]) begin
        fail($sformatf("%s: unexpected report %h in FAIL_QUEUE", what, got[j]));
      end
    end
    foreach (expected[i]) begin
      for (int k = i + 1; k < expected.size(); k++) begin
        if (group[i] != 0 && group[i] == group[k] && position[i] >= 0 && position[k] >= 0
            && position[k] < position[i]) begin
          fail($sformatf("%s: report %h came before %h", what, expected[k], expected[i]));
        end
      end
    end
    reg_expect_bits(REG_STATUS, 32'h1 << ST_FAIL_PENDING, 32'h0, {what, ": STATUS.FAIL_PENDING after draining"});
  endtask

  // ================================================================ stored data
  // Compares the data bytes of the four codewords that a channel page holds
  // with the recorded stream (zeros past its end).
  task automatic check_stored(int unsigned seed, int session_page, longint words, int page, int channel,
                              int die, int row, string what);
    longint      sector;
    longint      index;
    logic [63:0] word;
    logic [7:0]  expected;
    logic [7:0]  actual;
    int          mismatches;
    mismatches = 0;
    for (int codeword = 0; codeword < 4; codeword++) begin
      sector = 16 * (page - session_page) + 4 * codeword + channel;
      for (int byte_index = 0; byte_index < 1024; byte_index++) begin
        index = sector * SECTOR_WORDS + byte_index / 8;
        word = (index < words) ? word_of(seed, index) : 64'd0;
        expected = word[8 * (byte_index % 8) +: 8];
        actual = flash_peek(channel, die, row, codeword * CODEWORD_BYTES + byte_index);
        if (actual !== expected) begin
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: page %0d channel %0d at die %0d row %h has %0d wrong bytes", what, page, channel,
                     die, row, mismatches));
    end
  endtask

  // Writes a session straight into the flash models, encoded as the
  // controller programs it, for runs that test playback alone
  logic [335:0] parity_table [256];

  initial begin
    for (int value = 0; value < 256; value++) begin
      parity_table[value] = byte_remainder(8'(value));
    end
  end

  task automatic preload(int unsigned seed, int start_page, int pages, longint words);
    longint       index;
    logic [63:0]  word;
    logic [7:0]   value;
    logic [335:0] parity;
    int           die;
    int           row;
    for (int page = start_page; page < start_page + pages; page++) begin
      for (int channel = 0; channel < 4; channel++) begin
        die = die_of(page, channel);
        row = row_of(page, channel);
        for (int codeword = 0; codeword < 4; codeword++) begin
          parity = '0;
          for (int byte_index = 0; byte_index < 1024; byte_index++) begin
            index = (16 * (page - start_page) + 4 * codeword + channel) * SECTOR_WORDS + byte_index / 8;
            word  = (index < words) ? word_of(seed, index) : 64'd0;
            value = word[8 * (byte_index % 8) +: 8];
            flash_load(channel, die, row, codeword * CODEWORD_BYTES + byte_index, value);
            parity = {parity[327:0], 8'd0} ^ parity_table[parity[335:328] ^ value];
          end
          for (int byte_index = 0; byte_index < 42; byte_index++) begin
            flash_load(channel, die, row, codeword * CODEWORD_BYTES + 1024 + byte_index,
                       parity[335 - 8 * byte_index -: 8]);
          end
        end
      end
    end
  endtask

  // ================================================================ resets
  // Asserts rst_n offset_ps after a clock edge and releases it after the
  // given cycles, at another offset.
  task automatic core_reset(int offset_ps, int cycles);
    @(posedge clk);
    #(offset_ps * 1ps);
    rst_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge clk);
        source.stop = 1'b1;
        source.session_open = 1'b0;
        sink.checking = 1'b0;
        sink.session_open = 1'b0;
      end
    join_none
    repeat (cycles) @(posedge clk);
    #(((offset_ps + 377) % (clk_low_ps + clk_high_ps)) * 1ps);
    rst_n = 1'b1;
    @(posedge clk);
    sink.pending = 1'b0;
    sink.checking = 1'b1;
  endtask

  task automatic apb_reset(int offset_ps, int cycles);
    @(posedge pclk);
    #(offset_ps * 1ps);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(((offset_ps + 2900) % 10000) * 1ps);
    presetn = 1'b1;
  endtask

  task automatic power_up();
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (10) @(posedge pclk);
    #1.3ns;
    rst_n = 1'b1;
    #0.9ns;
    presetn = 1'b1;
    source.checking  = 1'b1;
    sink.checking    = 1'b1;
    monitor0.checking = 1'b1;
    monitor1.checking = 1'b1;
    monitor2.checking = 1'b1;
    monitor3.checking = 1'b1;
  endtask

  // ================================================================ common checks
  // Power-up, the first access after it, address decoding, read-only
  // registers, a refused start and the interrupt path.
  task automatic common_start(bit full);
    logic [31:0] data;
    bit          error;
    bit          abandoned;

    power_up();
    check_registers(RESET_VALUE, 32'h1 << 21, "first access after power-up");
    if (!full) begin
      clear_events(32'hff);
      reg_write(REG_IRQ_ENABLE, 32'hff);
      return;
    end

    apb.access(1'b0, 12'h060, 32'd0, data, error, abandoned);
    if (!error) fail("read of unmapped offset 060h completed without pslverr");
    apb.access(1'b1, 12'h100, 32'hffffffff, data, error, abandoned);
    if (!error) fail("write to unmapped offset 100h completed without pslverr");
    apb.access(1'b0, 12'hffc, 32'd0, data, error, abandoned);
    if (!error) fail("read of unmapped offset FFCh completed without pslverr");
    reg_expect(12'h003, ID_VALUE, "ID with paddr[1:0] = 3");

    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hffffffff);
    reg_write(REG_FAIL_QUEUE, 32'hffffffff);
    reg_write(REG_SESSION_WORDS, 32'hffffffff);
    reg_write(REG_DEAD_DIES, 32'hffffffff);
    reg_write(REG_BIST_RESULT, 32'hffffffff);
    reg_write(REG_BIST_CYCLES, 32'hffffffff);
    check_registers(RESET_VALUE, 32'h1 << 21, "read-only registers after writes");

    reg_write(REG_SESSION, OP_RECORD);
    reg_expect(REG_EVENTS, (32'h1 << EV_CORE_RESET) | (32'h1 << EV_REFUSED), "session start with ENABLE 0");
    reg_expect(REG_SESSION, 32'h0, "SESSION after a refused start");
    check_irq("no interrupt enabled");
    reg_write(REG_IRQ_ENABLE, 32'h1 << EV_CORE_RESET);
    check_irq("core-reset interrupt");
    if (irq !== 1'b1) fail("irq low with EVENTS.CORE_RESET enabled");
    clear_events(32'hff);
    reg_expect(REG_EVENTS, 32'h0, "EVENTS after clearing");
    check_irq("events cleared");
    reg_write(REG_IRQ_ENABLE, 32'hff);
  endtask

  // Short busy times for runs that measure no throughput
  task automatic default_busy_registers();
    flash_busy(-1, -1, FLASH_READ, 600, 600);
    flash_busy(-1, -1, FLASH_PROGRAM, 800, 800);
    flash_busy(-1, -1, FLASH_ERASE, 1500, 1500);
    flash_busy(-1, -1, FLASH_RESET, 200, 200);
    t_read_ticks  = 10;
    t_prog_ticks  = 13;
    t_erase_ticks = 24;
    t_reset_ticks = 4;
    t_poll_ticks  = 2;
    t_limit_ticks = 1024;
  endtask

  function automatic int mbps(longint bytes, longint cycles);
    return int'(real'(bytes) * 1000.0 / (real'(cycles) * period_ns));
  endfunction

  // ================================================================ runs
  // Sustained workload with 24 bit errors in every codeword and 25 in one
  task automatic run_workload();
    int unsigned seed;
    int          start_page;
    int          pages;
    longint      words;
    longint      bad_sector;
    int          record_rate;
    int          playback_rate;
    int          read_cycles;
    int          program_cycles;

    seed       = 32'h5eed0001;
    start_page = 0;
    pages      = 10;
    words      = pages * STRIPE_WORDS;

    // Reads take a quarter of a page transfer and programs half of one
    read_cycles    = int'(T_BUS_NS / 4.0 / period_ns);
    program_cycles = int'(T_BUS_NS / 2.0 / period_ns);
    default_busy_registers();
    flash_busy(-1, -1, FLASH_READ, read_cycles, read_cycles);
    flash_busy(-1, -1, FLASH_PROGRAM, program_cycles, program_cycles);
    t_read_ticks = read_cycles / 64;
    t_prog_ticks = program_cycles / 64;
    flash_ready_mode(PHY_PATTERN);
    map_pages(start_page, pages);
    expect_field(block_index(start_page), 0);
    expect_field(block_index(start_page + 7), 3);
    start_up(0, 20000);
    record(seed, start_page, words, 40 * T_BUS, "workload record");
    record_rate = mbps(8 * (words - 1 - 2 * STRIPE_WORDS), source.last_cycle - source.rate_start_cycle);

    bad_sector = 16 * 5 + 4 * 1 + 2;
    for (int page = start_page; page < start_page + pages; page++) begin
      for (int channel = 0; channel < 4; channel++) begin
        for (int codeword = 0; codeword < 4; codeword++) begin
          flash_flip(channel, die_of(page, channel), row_of(page, channel), codeword,
                     (16 * (page - start_page) + 4 * codeword + channel == bad_sector) ? 25 : 24);
        end
      end
    end
    sink.flag_of[bad_sector] = 1;

    playback(seed, start_page, 0, words, 40 * T_BUS, "workload playback");
    playback_rate = mbps(8 * (words - 1), sink.last_cycle - sink.first_cycle);
    if (sink.flagged_words != SECTOR_WORDS) begin
      fail($sformatf("workload: %0d words flagged, expected the %0d of one sector", sink.flagged_words,
                     SECTOR_WORDS));
    end
    expect_reports('{}, '{}, "workload");
    check_irq("workload end");

    $display("FIGURE record_mbps %0d", record_rate);
    $display("FIGURE playback_mbps %0d", playback_rate);

    // Every flash model must have measured its bus over whole pages
    $display("flash buses: %0d or more page transfers measured on each, %0.1f to %0.1f MB/s on channel 0",
             flash_rate_transfers(), flash0.rate_low_mbps, flash0.rate_high_mbps);
    if (flash_rate_transfers() == 0) begin
      fail("workload: a flash model measured no page transfer on its bus");
    end else begin
      $display("FIGURE flash_bus_mbps %0.1f", flash_rate_worst());
    end
    if (record_rate < 1200 || playback_rate < 1200) begin
      fail($sformatf("workload: record %0d MB/s and playback %0d MB/s, below 1200", record_rate, playback_rate));
    end
  endtask

  // Memory BIST, clean or with a stuck cell from +macro_fault
  task automatic run_bist(bit with_fault);
    logic [31:0] expected_result;
    logic [31:0] data;
    realtime     mode_time;
    realtime     done_time;
    longint      measured;
    bit          error;
    bit          abandoned;
    longint      fault_end_ns;

    expected_result = 32'h0;
    if (with_fault && !$value$plusargs("bist_expect=%h", expected_result)) begin
      fatal("bist_fault run needs +bist_expect=HEX");
    end
    if (with_fault && expected_result == 0) begin
      fatal("bist_fault run with no failing macro expected");
    end

    // The clean pass starts from a controller that is enabled and idle
    if (!with_fault) begin
      default_busy_registers();
      flash_ready_mode(PHY_ALWAYS);
      start_up(0, 20000);
    end

    // The count runs from the change of bist_mode to the change of bist_done
    @(posedge clk);
    #50ps;
    bist_mode = 1'b1;
    mode_time = $realtime;
    fork
      begin
        @(posedge bist_done);
        done_time = $realtime;
      end
      begin
        repeat (60000) @(posedge clk);
      end
    join_any
    disable fork;
    if (bist_done !== 1'b1) begin
      fatal("bist: bist_done not raised after 60000 cycles");
    end
    measured = longint'((done_time - mode_time) / (period_ns * 1ns) + 0.5);
    $display("FIGURE bist_cycles %0d", measured);

    // March C- is ten operations per word, on 256 words, for two backgrounds
    if (measured < 2 * 10 * 256 || measured > 50000) begin
      fail($sformatf("bist: %0d cycles, outside %0d to 50000", measured, 2 * 10 * 256));
    end
    if (bist_fail !== (expected_result != 0)) begin
      fail($sformatf("bist: bist_fail %b, expected %0d", bist_fail, expected_result != 0));
    end

    // Results stay until bist_mode falls
    apb.access(1'b1, REG_TABLE_DATA, 32'h1234, data, error, abandoned);
    if (!error) fail("bist: TABLE_DATA write during BIST completed without pslverr");
    apb.access(1'b0, REG_TABLE_DATA, 32'h0, data, error, abandoned);
    if (!error) fail("bist: TABLE_DATA read during BIST completed without pslverr");
    reg_write(REG_SESSION, OP_PLAYBACK);
    reg_expect_bits(REG_EVENTS, 32'h1 << EV_REFUSED, 32'h1 << EV_REFUSED, "bist: session start during BIST");
    reg_expect(REG_BIST_RESULT, expected_result, "bist: BIST_RESULT");
    reg_expect(REG_BIST_CYCLES, measured, "bist: BIST_CYCLES against the measured count");
    reg_expect_bits(REG_STATUS, (32'h1 << ST_BIST_DONE) | (32'h1 << ST_BIST_FAIL),
                    (32'h1 << ST_BIST_DONE) | ((expected_result != 0) << ST_BIST_FAIL), "bist: STATUS");
    reg_expect_bits(REG_EVENTS, 32'h1 << EV_BIST_DONE, 32'h1 << EV_BIST_DONE, "bist: EVENTS.BIST_DONE");
    if (bist_done !== 1'b1 || bist_fail !== (expected_result != 0)) begin
      fail("bist: bist_done or bist_fail changed before bist_mode fell");
    end
    check_irq("bist done");
    clear_events(32'hff);

    @(posedge clk);
    #50ps;
    bist_mode = 1'b0;
    repeat (8) @(posedge clk);
    reg_expect(REG_BIST_RESULT, expected_result, "bist: BIST_RESULT after bist_mode fell");
    reg_expect_bits(REG_STATUS, 32'h1 << ST_BIST_DONE, 32'h1 << ST_BIST_DONE, "bist: STATUS.BIST_DONE after bist_mode fell");

    // A fault that has gone by a second pass leaves no stale result, so every
    // collar's flag is cleared at the start of a pass
    if (with_fault && $value$plusargs("macro_fault_ns=%d", fault_end_ns)) begin
      if ($realtime >= fault_end_ns * 1ns) begin
        fatal("bist: +macro_fault_ns ends the fault before the first pass has finished");
      end
      wait ($realtime > fault_end_ns * 1ns);
      @(posedge clk);
      #50ps;
      bist_mode = 1'b1;
      fork
        @(posedge bist_done);
        repeat (60000) @(posedge clk);
      join_any
      disable fork;
      if (bist_done !== 1'b1) begin
        fatal("bist: second pass did not finish in 60000 cycles");
      end
      if (bist_fail !== 1'b0) begin
        fail("bist: bist_fail set in a second pass after the fault had gone");
      end
      reg_expect(REG_BIST_RESULT, 32'h0, "bist: BIST_RESULT of a second pass after the fault had gone");
      clear_events(32'hff);
      @(posedge clk);
      #50ps;
      bist_mode = 1'b0;
      repeat (8) @(posedge clk);
    end

    // The remap table was overwritten, so a short session needs a fresh map
    table_shadow.delete();
    if (!with_fault) begin
      map_pages(8, 1);
      record(32'hb157, 8, 700, 12 * T_BUS, "bist: record after BIST");
      playback(32'hb157, 8, 0, 700, 12 * T_BUS, "bist: playback after BIST");
    end
  endtask

  // R1 and R2: dies finish their reads out of stripe order, and the stream
  // is held back while dies hold read data
  task automatic run_r1_r2_playback();
    int unsigned seed;
    int          pages;
    longint      words;
    int          erase_page;

    seed  = 32'h00005201;
    pages = 11;
    words = pages * STRIPE_WORDS;

    // Reads that outlast their busy time are polled again every 24 ticks
    default_busy_registers();
    t_read_ticks  = T_FAST / 64;
    t_poll_ticks  = 24;
    t_limit_ticks = 16 * T_FAST / 64;
    flash_ready_mode(PHY_ALWAYS);
    map_pages(0, pages);
    map_pages(1024, 8);
    map_pages(2048, 8);
    start_up(0, 20000);
    preload(seed, 0, pages, words);

    // An erase of sixteen blocks on the same dies just ahead of playback.
    // Each die gets two, so the second waits in the die's queue.
    flash_busy(-1, -1, FLASH_ERASE, T_FAST, 2 * T_FAST);
    t_erase_ticks = T_FAST / 64;
    reg_write(REG_T_ERASE, t_erase_ticks);
    tell_monitors(t_read_ticks, t_prog_ticks, t_erase_ticks, t_reset_ticks, t_poll_ticks);
    erase(1024, 16, 12 * T_FAST, "r1 erase");
    for (int block = 0; block < 16; block++) begin
      erase_page = (block < 8) ? 1024 + block : 2048 + block - 8;
      for (int channel = 0; channel < 4; channel++) begin
        if (monitor_count_row(channel, CMD_ERASE, die_of(erase_page, channel), row_of(erase_page, channel)) != 1) begin
          fail($sformatf("r1: block of page %0d not erased once on channel %0d", erase_page, channel));
        end
      end
    end

    // First round as in the review: die 0 takes 5T and the others 2T.
    // Later reads draw their time from 1T to 6T.
    flash_busy(-1, -1, FLASH_READ, 2 * T_FAST, 2 * T_FAST);
    flash_busy(-1, 0, FLASH_READ, 5 * T_FAST, 5 * T_FAST);
    fork
      begin
        while (monitor0.count(CMD_READ_ARRAY, -1) < 8 || monitor1.count(CMD_READ_ARRAY, -1) < 8
               || monitor2.count(CMD_READ_ARRAY, -1) < 8 || monitor3.count(CMD_READ_ARRAY, -1) < 8) begin
          @(posedge clk);
        end
        flash_busy(-1, -1, FLASH_READ, T_FAST, 6 * T_FAST);
      end
    join_none

    // The stream stops for 3T half-way through the first stripe page, so the
    // buffers fill and dies 2 to 7 hold their data while page 10 waits for die 2
    sink.idle_limit    = 8 * T_CODEC;
    sink.hold_after    = STRIPE_WORDS / 2;
    sink.hold_cycles   = 3 * T_FAST;
    sink.stall_percent = 20;
    playback(seed, 0, 0, words, 60 * T_FAST, "r1 r2 playback");
    $display("r1 r2: stream idle for at most %0d cycles with words outstanding, outside the hold", sink.idle_max);
    sink.idle_limit    = 0;
    sink.stall_percent = 0;
    if (monitor3.count(CMD_READ_ARRAY, 2) != 2 || monitor3.count(CMD_READ_DATA, 2) != 2) begin
      fail("r1 r2: die 2 of channel 3 did not serve both of its pages");
    end
    expect_reports('{}, '{}, "r1 r2");
  endtask

  // R3: sessions that end inside a stripe page, and the last stripe page
  task automatic run_r3_session_ends();
    int unsigned seed;
    longint      lengths [4];
    int          starts  [4];
    longint      start;

    lengths = '{1, 16 * SECTOR_WORDS, 20 * SECTOR_WORDS, 20 * SECTOR_WORDS + 3};
    starts  = '{32, 40, 48, 56};

    default_busy_registers();
    flash_ready_mode(PHY_ALWAYS);
    map_pages(32, 32);
    map_pages(LAST_PAGE - 1, 2);

    // Refused starts: playback with LENGTH 0, then a start before STARTED
    set_busy_registers();
    reg_write(REG_LENGTH, 0);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_SESSION, OP_RECORD);
    reg_expect_bits(REG_EVENTS, 32'h1 << EV_REFUSED, 32'h1 << EV_REFUSED, "r3: start before STARTED");
    clear_events(32'h1 << EV_REFUSED);
    start_up(0, 20000);
    reg_write(REG_SESSION, OP_PLAYBACK);
    reg_expect_bits(REG_EVENTS, 32'h1 << EV_REFUSED, 32'h1 << EV_REFUSED, "r3: playback with LENGTH 0");
    reg_write(REG_SESSION, OP_ERASE);
    reg_expect(REG_SESSION, 32'h0, "r3: erase with LENGTH 0");
    clear_events(32'hff);

    for (int session = 0; session < 4; session++) begin
      record(32'h53000 + session, starts[session], lengths[session], 10 * T_BUS,
             $sformatf("r3 record %0d words", lengths[session]));
    end

    // The open sector and the rest of the last stripe page hold zeros
    for (int channel = 0; channel < 4; channel++) begin
      check_stored(32'h53003, starts[3], lengths[3], starts[3] + 1, channel, die_of(starts[3] + 1, channel),
                   row_of(starts[3] + 1, channel), "r3 padded page");
    end

    for (int session = 0; session < 4; session++) begin
      playback(32'h53000 + session, starts[session], 0, lengths[session], 10 * T_BUS,
               $sformatf("r3 playback %0d words", lengths[session]));
    end

    // The last stripe page stops the session after two of three pages
    seed = 32'h53fff;
    source.session_open = 1'b1;
    reg_write(REG_START_PAGE, LAST_PAGE - 1);
    fork
      source.send(seed, 0, 3 * STRIPE_WORDS, 1'b1);
    join_none
    reg_write(REG_SESSION, OP_RECORD);
    start = cycle;
    while (source.taken < 2 * STRIPE_WORDS) begin
      @(posedge clk);
      if (cycle - start > 10 * T_BUS) fatal("r3: space-full session stalled");
    end
    wait_status(ST_SPACE_FULL, 1'b1, 4 * T_BUS, "r3 space full");
    reg_expect_bits(REG_EVENTS, 32'h1 << EV_SPACE_FULL, 32'h1 << EV_SPACE_FULL, "r3: EVENTS.SPACE_FULL");

    // A start while this session is active is refused and changes nothing
    reg_write(REG_LENGTH, 5);
    reg_write(REG_SESSION, OP_PLAYBACK);
    reg_expect(REG_SESSION, OP_RECORD, "r3: SESSION after a refused start");
    reg_expect_bits(REG_EVENTS, 32'h1 << EV_REFUSED, 32'h1 << EV_REFUSED, "r3: start while active");
    repeat (1000) @(posedge clk);
    if (source.taken != 2 * STRIPE_WORDS) begin
      fail($sformatf("r3: %0d words taken after the last stripe page", source.taken - 2 * STRIPE_WORDS));
    end
    source.stop = 1'b1;
    @(posedge clk);
    source.session_open = 1'b0;
    reg_expect(REG_SESSION_WORDS, 2 * STRIPE_WORDS, "r3: SESSION_WORDS at space full");
    wait_status(ST_ACTIVE, 1'b0, 4 * T_BUS, "r3 space-full session end");
    reg_expect_bits(REG_EVENTS, 32'h1 << EV_SESSION_DONE, 32'h1 << EV_SESSION_DONE,
                    "r3: EVENTS.SESSION_DONE after space full");
    clear_events(32'hff);
    for (int page = LAST_PAGE - 1; page <= LAST_PAGE; page++) begin
      for (int channel = 0; channel < 4; channel++) begin
        check_stored(seed, LAST_PAGE - 1, 2 * STRIPE_WORDS, page, channel, die_of(page, channel),
                     row_of(page, channel), "r3 last pages");
      end
    end
    expect_reports('{}, '{}, "r3");
  endtask

  // Registers that survive a core reset, read back after it
  task automatic check_after_core_reset(longint words, string what);
    logic [31:0] expected [REGISTERS];
    logic [31:0] oldest;
    logic [31:0] newest;
    expected = RESET_VALUE;
    expected[9] = words;
    check_registers(expected, (32'h1 << 21) | (32'h1 << 10) | (32'h1 << 11), what);
    reg_read(REG_OLDEST_PAGE, oldest);
    reg_read(REG_NEWEST_PAGE, newest);
    last_oldest = oldest;
    last_newest = newest;
  endtask

  logic [31:0] last_oldest;
  logic [31:0] last_newest;

  // Pages before OLDEST_PAGE are stored on all four channels, and NEWEST_PAGE
  // lies between OLDEST_PAGE and the page of the last word taken.
  task automatic check_lost_pages(int session_page, longint words, string what);
    int oldest;
    int newest;
    if (last_oldest[31] !== 1'b1 || last_newest[31] !== 1'b1) begin
      fail($sformatf("%s: OLDEST_PAGE %h and NEWEST_PAGE %h show no page in flight", what, last_oldest,
                     last_newest));
      return;
    end
    oldest = int'(last_oldest[16:0]);
    newest = int'(last_newest[16:0]);
    if (oldest < session_page || newest < oldest || newest > session_page + (words - 1) / STRIPE_WORDS) begin
      fail($sformatf("%s: OLDEST_PAGE %0d and NEWEST_PAGE %0d outside pages %0d to %0d", what, oldest, newest,
                     session_page, session_page + (words - 1) / STRIPE_WORDS));
    end
    for (int page = session_page; page < oldest; page++) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (flash_erased(channel, die_of(page, channel), row_of(page, channel))) begin
          fail($sformatf("%s: page %0d before OLDEST_PAGE %0d is not stored on channel %0d", what, page,
                         oldest, channel));
        end
      end
    end
  endtask

  // R4: core reset alone during a program transfer and during a data output
  task automatic run_r4_core_reset();
    int unsigned seed;
    longint      taken;
    longint      start;
    int          sessions;

    default_busy_registers();
    flash_ready_mode(PHY_ALWAYS);
    map_pages(16, 16);
    start_up(0, 20000);

    // Reset while channel 0 is 2,000 bytes into a program transfer
    seed = 32'h00005401;
    source.session_open = 1'b1;
    reg_write(REG_START_PAGE, 16);
    fork
      source.send(seed, 0, 6 * STRIPE_WORDS, 1'b1);
    join_none
    reg_write(REG_SESSION, OP_RECORD);
    start = cycle;
    while (!(monitor0.in_program_data() && monitor0.write_beats >= 2000
             && source.taken > 2 * STRIPE_WORDS)) begin
      @(posedge clk);
      if (cycle - start > 20 * T_BUS) fatal("r4: no program transfer to reset in");
    end
    // An access that waits across the reset is carried out on reset values,
    // and a word offered in the first cycle after the release is not taken
    apb.long_wait_allowed = 1'b1;
    fork
      begin
        core_reset(300, 120);
        fork
          source.offer(64'hdead_beef_0000_0001, 3000);
        join_none
      end
      begin
        repeat (10) @(posedge clk);
        reg_expect(REG_T_READ, RESET_VALUE[12], "r4: access waiting across the core reset");
      end
    join
    taken = source.taken;
    check_after_core_reset(taken, "r4: first access after a core reset in a program");
    apb.long_wait_allowed = 1'b0;
    check_lost_pages(16, taken, "r4 program reset");
    reg_expect(REG_FAIL_QUEUE, 32'h0, "r4: FAIL_QUEUE after a core reset");
    check_irq("r4 after core reset");
    clear_events(32'hff);
    reg_write(REG_IRQ_ENABLE, 32'hff);

    start_up(0, 20000);
    reg_expect(REG_OLDEST_PAGE, last_oldest, "r4: OLDEST_PAGE kept through start-up");
    reg_expect(REG_NEWEST_PAGE, last_newest, "r4: NEWEST_PAGE kept through start-up");
    reg_expect(REG_SESSION_WORDS, taken, "r4: SESSION_WORDS kept through start-up");
    for (int channel = 0; channel < 4; channel++) begin
      for (int die = 0; die < 8; die++) begin
        if (monitor_count(channel, CMD_RESET, die) < 2) begin
          fail($sformatf("r4: die %0d of channel %0d not reset after the core reset", die, channel));
        end
      end
    end
    while (source.tvalid) @(posedge clk);
    if (last_oldest[16:0] > 16) begin
      playback(seed, 16, 0, STRIPE_WORDS * (last_oldest[16:0] - 16), 20 * T_BUS, "r4 pages before OLDEST_PAGE");
    end

    // A new session after the reset, on pages that the cut session never
    // reached. Channel 2's PHY takes no beat at first, so the stream must
    // stop at word 4,352, the first that needs a third half of channel 2.
    seed = 32'h00005402;
    sessions = source.sessions;
    hold_phy(2, 1'b1);
    fork
      record(seed, 24, 3 * STRIPE_WORDS, 12 * T_BUS, "r4 record after reset");
      begin
        wait (source.sessions != sessions);
        start = cycle;
        while (source.taken < 2 * STRIPE_WORDS + 2 * SECTOR_WORDS && cycle - start < 8 * T_FAST) begin
          @(posedge clk);
        end
        repeat (1000) @(posedge clk);
        if (source.taken != 2 * STRIPE_WORDS + 2 * SECTOR_WORDS) begin
          fail($sformatf("r4: %0d words taken while channel 2 could take no beat, expected %0d", source.taken,
                         2 * STRIPE_WORDS + 2 * SECTOR_WORDS));
        end
        hold_phy(2, 1'b0);
      end
    join
    for (int page = 24; page < 27; page++) begin
      for (int channel = 0; channel < 4; channel++) begin
        check_stored(seed, 24, 3 * STRIPE_WORDS, page, channel, die_of(page, channel), row_of(page, channel),
                     "r4 record after reset");
      end
    end

    // Reset while channel 1 is 1,000 bytes into a data output, with read
    // bytes still waiting in the PHY
    flash_rx_latency(12);
    sink.expect_session(seed, 0, 3 * STRIPE_WORDS);
    reg_write(REG_START_PAGE, 24);
    reg_write(REG_LENGTH, 3 * STRIPE_WORDS);
    reg_write(REG_SESSION, OP_PLAYBACK);
    start = cycle;
    while (!(monitor1.in_data_out() && monitor1.read_beats >= 1000)) begin
      @(posedge clk);
      if (cycle - start > 20 * T_BUS) fatal("r4: no data output to reset in");
    end
    core_reset(700, 60);
    fork
      source.offer(64'hdead_beef_0000_0002, 200);
    join_none
    reg_expect_bits(REG_EVENTS, 32'h1 << EV_CORE_RESET, 32'h1 << EV_CORE_RESET, "r4: first access after a reset in a read");
    check_after_core_reset(3 * STRIPE_WORDS, "r4: registers after a core reset in a read");
    clear_events(32'hff);
    reg_write(REG_IRQ_ENABLE, 32'hff);
    start_up(0, 20000);
    flash_rx_latency(3);
    playback(seed, 24, 0, 3 * STRIPE_WORDS, 12 * T_BUS, "r4 playback after the reset");
    expect_reports('{}, '{}, "r4");
  endtask

  // R5 and R6: APB reset alone, core reset alone, and resets at several
  // offsets within a cycle while transfers are under way
  task automatic run_r5_resets();
    int unsigned seed;
    logic [31:0] written [REGISTERS];
    logic [31:0] expected [REGISTERS];
    logic [31:0] data;
    longint      taken_before;
    longint      start;
    int          offsets [3];
    bit          error;
    bit          abandoned;

    default_busy_registers();
    flash_ready_mode(PHY_ALWAYS);
    map_pages(96, 24);
    start_up(0, 20000);

    // Writable bits of every register
    for (int index = 0; index < REGISTERS; index++) begin
      if (WRITE_MASK[index] != 0 && index != 1 && index != 6 && index != 21) begin
        reg_write(12'(4 * index), 32'hffffffff);
        reg_expect(12'(4 * index), WRITE_MASK[index], "register width");
      end
    end

    // Every configuration register away from its reset value
    written = RESET_VALUE;
    written[1]  = 32'h1;
    written[3]  = 96;
    written[4]  = 32'h0abcdef;
    written[7]  = 32'h5a;
    written[12] = 11;
    written[13] = 39;
    written[14] = 65;
    written[15] = 5;
    written[16] = 3;
    written[17] = 32'h3f1;
    written[18] = 32'h80000001;
    written[20] = {20'd0, 10'(block_index(96)), 2'd2};
    for (int index = 3; index < REGISTERS; index++) begin
      if (WRITE_MASK[index] != 0 && index != 6 && index != 21) begin
        reg_write(12'(4 * index), written[index]);
      end
    end
    written[21] = {16'd0, table_shadow[{10'(block_index(96)), 2'd2}]};
    tell_monitors(written[12], written[13], written[14], written[15], written[16]);
    clear_events(32'hff);

    // APB reset alone in mid-traffic; the stream goes on meanwhile
    seed = 32'h00005501;
    source.session_open = 1'b1;
    fork
      source.send(seed, 0, STRIPE_WORDS, 1'b1);
    join_none
    reg_write(REG_SESSION, OP_RECORD);
    start = cycle;
    while (source.taken < 1000) begin
      @(posedge clk);
      if (cycle - start > 10 * T_BUS) fatal("r5: record session did not start");
    end
    taken_before = source.taken;
    apb_reset(2300, 20);
    if (source.taken <= taken_before + 50) begin
      fail("r5: the stream stopped during an APB reset");
    end
    expected = written;
    expected[2] = OP_RECORD;
    expected[5] = 32'h3;
    expected[6] = 32'h0;
    check_registers(expected, (32'h1 << 9) | (32'h1 << 10) | (32'h1 << 11), "r5: first access after an APB reset");
    while (source.taken < STRIPE_WORDS) begin
      @(posedge clk);
      if (cycle - start > 20 * T_BUS) fatal("r5: record session stalled after an APB reset");
    end
    wait_event(EV_SESSION_DONE, 10 * T_BUS, "r5 record");
    reg_expect(REG_SESSION_WORDS, STRIPE_WORDS, "r5: SESSION_WORDS");
    clear_events(32'hff);
    playback(seed, 96, 0, STRIPE_WORDS, 12 * T_BUS, "r5 playback after an APB reset");

    // APB reset during a waiting access, at six points of the access and
    // several offsets within pclk, so one of them meets the returning response
    for (int step = 0; step < 6; step++) begin
      fork
        apb.access(1'b0, REG_T_PROG, 32'd0, data, error, abandoned);
      join_none
      repeat (2 + step) @(posedge pclk);
      apb_reset(1500 + 1600 * step, 3);
      reg_expect(REG_T_PROG, written[13], $sformatf("r5: first access after APB reset %0d", step));
    end

    // Core reset alone at three offsets within clk. A record, a playback
    // and a record are under way, with valid held high.
    offsets = '{150, 480, 1000};
    for (int step = 0; step < 3; step++) begin
      if (step == 1) begin
        sink.expect_session(seed, 0, STRIPE_WORDS);
        reg_write(REG_START_PAGE, 96);
        reg_write(REG_LENGTH, STRIPE_WORDS);
        reg_write(REG_SESSION, OP_PLAYBACK);
        start = cycle;
        while (sink.received < 500) begin
          @(posedge clk);
          if (cycle - start > 10 * T_BUS) fatal("r5: playback did not start");
        end
      end else begin
        source.session_open = 1'b1;
        reg_write(REG_START_PAGE, 112 + 4 * step);
        fork
          source.send(seed + step + 1, 0, 4 * STRIPE_WORDS, 1'b1);
        join_none
        reg_write(REG_SESSION, OP_RECORD);
        start = cycle;
        while (source.taken < 300) begin
          @(posedge clk);
          if (cycle - start > 10 * T_BUS) fatal("r5: record did not start");
        end
      end
      core_reset(offsets[step] % (clk_low_ps + clk_high_ps), 40);
      fork
        source.offer(64'hdead_beef_0000_0010 + step, 100);
      join_none
      check_registers(RESET_VALUE, (32'h1 << 9) | (32'h1 << 10) | (32'h1 << 11) | (32'h1 << 21),
                      $sformatf("r5: first access after core reset %0d", step));
      clear_events(32'hff);
      default_busy_registers();
      start_up(0, 20000);
    end

    // Traffic after all the resets
    seed = 32'h00005502;
    record(seed, 104, 1000, 12 * T_BUS, "r5 record after the resets");
    playback(seed, 104, 0, 1000, 12 * T_BUS, "r5 playback after the resets");
    expect_reports('{}, '{}, "r5");
  endtask

  // R7: a program that fails, and an erase that fails before the block is used
  task automatic run_r7_status_fail();
    int unsigned seed;
    int          start_page;
    int          fail_page;
    int          erase_page;
    int          index;
    int          new_block;
    logic [31:0] reports [$];
    int          groups [$];

    default_busy_registers();
    flash_ready_mode(PHY_ALWAYS);

    // Stripe page 403 is page 50 of its block on way 3, which maps to die 3
    start_page = 403;
    fail_page  = 403;
    map_pages(start_page, 2);
    start_up(0, 20000);
    flash_program_fail(1, die_of(fail_page, 1), row_of(fail_page, 1));
    if (die_of(fail_page, 1) != 3 || page_in_block(fail_page) != 50) begin
      fatal("r7: failing page is not page 50 on die 3");
    end

    seed = 32'h00005701;
    record(seed, start_page, 2 * STRIPE_WORDS, 12 * T_BUS, "r7 record");
    repeat (200) @(posedge pclk);
    if (irq !== 1'b1) fail("r7: irq low after a program failure");
    reg_expect_bits(REG_EVENTS, 32'h1 << EV_FAIL, 32'h1 << EV_FAIL, "r7: EVENTS.FAIL");
    reports = '{fail_report(CODE_STATUS_FAIL, KIND_PROGRAM, 1, fail_page)};
    groups  = '{0};
    expect_reports(reports, groups, "r7 program fail");
    clear_events(32'hff);
    check_irq("r7 after clearing");

    // Only the four sectors of channel 1 in page 403 are flagged
    for (int slot = 0; slot < 4; slot++) begin
      sink.flag_of[16 * (fail_page - start_page) + 4 * slot + 1] = 1;
    end
    playback(seed, start_page, 0, 2 * STRIPE_WORDS, 12 * T_BUS, "r7 playback");
    if (sink.flagged_words != 4 * SECTOR_WORDS) begin
      fail($sformatf("r7: %0d words flagged, expected %0d", sink.flagged_words, 4 * SECTOR_WORDS));
    end
    sink.flag_of.delete();
    expect_reports('{}, '{}, "r7 after playback");

    // Erase failure on channel 2, then the block is remapped and recorded
    erase_page = 2 * 1024 + 5;
    index = block_index(erase_page);
    map_pages(erase_page, 1);
    flash_erase_fail(2, die_of(erase_page, 2), row_of(erase_page, 2) >> 7);
    erase(erase_page, 1, 6 * T_BUS, "r7 erase");
    reports = '{fail_report(CODE_STATUS_FAIL, KIND_ERASE, 2, erase_page & 32'h1fc07)};
    expect_reports(reports, groups, "r7 erase fail");
    clear_events(32'hff);

    new_block = 3001;
    map_field(index, 2, field(1'b1, die_of(erase_page, 2), new_block));
    expect_field(index, 2);
    erase(erase_page, 1, 6 * T_BUS, "r7 erase after remapping");
    expect_reports('{}, '{}, "r7 erase after remapping");
    if (monitor_count_row(2, CMD_ERASE, die_of(erase_page, 2), new_block << 7) != 1) begin
      fail("r7: remapped block not erased on channel 2");
    end

    seed = 32'h00005702;
    record(seed, erase_page, 1500, 12 * T_BUS, "r7 record into the remapped block");
    check_stored(seed, erase_page, 1500, erase_page, 2, die_of(erase_page, 2), row_of(erase_page, 2),
                 "r7 remapped block");
    playback(seed, erase_page, 0, 1500, 12 * T_BUS, "r7 playback of the remapped block");
    expect_reports('{}, '{}, "r7 end");
  endtask

  // Remap table: bad block, spare die, unmapped field, dead dies, DIE_MASK
  task automatic run_remap();
    int unsigned seed;
    int          start_page;
    int          pages;
    longint      words;
    int          erase_first;
    logic [31:0] reports [$];
    int          groups [$];
    logic [31:0] value;
    int          count;
    bit          seen [logic [31:0]];

    default_busy_registers();
    t_limit_ticks = 100;
    flash_ready_mode(PHY_ALWAYS);

    // Pages 2050 to 2055 use ways 2 to 7 of block group 2. On channel 0 the
    // blocks of pages 2050 and 2051 share die 2, and the block of page 2054
    // is replaced. On channel 3 the block of page 2055 moves to spare die 1.
    // On channel 2 the field of page 2052 is not valid and names die 6,
    // which also takes page 2054.
    start_page = 2050;
    pages      = 6;
    words      = pages * STRIPE_WORDS;
    map_pages(start_page, pages);
    map_field(block_index(2051), 0, field(1'b1, 2, 12'h345));
    map_field(block_index(2054), 0, field(1'b1, 6, 12'habc));
    map_field(block_index(2055), 3, field(1'b1, 1, 12'h777));
    map_field(block_index(2052), 2, field(1'b0, 6, default_block(block_index(2052), 2)));
    for (int index = block_index(start_page); index < block_index(start_page) + pages; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        expect_field(index, channel);
      end
    end

    // Die 5 of channel 1 is masked, and die 3 of channel 3 never becomes ready
    flash_stuck(3, 3, 1'b1);
    start_up(32'h1 << 13, 40000);
    if (started_cycle - monitor3.last_cycle_of(CMD_RESET, 3) < 64 * (t_limit_ticks - 1)
        || started_cycle - monitor3.last_cycle_of(CMD_RESET, 3) > 64 * (t_limit_ticks + t_poll_ticks + 2) + 600) begin
      fail($sformatf("remap: start-up ended %0d cycles after the stuck die's reset, T_LIMIT is %0d ticks",
                     started_cycle - monitor3.last_cycle_of(CMD_RESET, 3), t_limit_ticks));
    end
    reg_expect(REG_DEAD_DIES, (32'h1 << 13) | (32'h1 << 27), "remap: DEAD_DIES after start-up");
    reg_expect_bits(REG_EVENTS, 32'h1 << EV_DIE_DEAD, 32'h1 << EV_DIE_DEAD, "remap: EVENTS.DIE_DEAD");
    expect_reports('{}, '{}, "remap start-up");
    clear_events(32'hff);

    // Die 2 of channel 0 sticks once its first program has been sent, with
    // the program of page 2051 queued behind it
    fork
      begin
        while (monitor0.count(CMD_PROGRAM, 2) == 0) @(posedge clk);
        repeat (20) @(posedge clk);
        flash_stuck(0, 2, 1'b1);
      end
    join_none

    seed = 32'h00005a01;
    record(seed, start_page, words, 30 * T_BUS, "remap record");
    reg_expect(REG_DEAD_DIES, (32'h1 << 13) | (32'h1 << 27) | (32'h1 << 2), "remap: DEAD_DIES after the session");
    reg_expect_bits(REG_EVENTS, 32'h1 << EV_DIE_DEAD, 32'h1 << EV_DIE_DEAD, "remap: EVENTS.DIE_DEAD in session");
    reports = '{fail_report(CODE_DIE_DEAD, KIND_PROGRAM, 0, 2050),
                fail_report(CODE_DIE_DEAD, KIND_PROGRAM, 0, 2051),
                fail_report(CODE_DIE_DEAD, KIND_PROGRAM, 3, 2051),
                fail_report(CODE_UNMAPPED, KIND_PROGRAM, 2, 2052),
                fail_report(CODE_DIE_DEAD, KIND_PROGRAM, 1, 2053)};
    groups  = '{1, 1, 0, 0, 0};
    expect_reports(reports, groups, "remap record");
    clear_events(32'hff);

    // Where the data landed
    check_stored(seed, start_page, words, 2054, 0, 6, {12'habc, 7'(page_in_block(2054))}, "remap bad block");
    check_stored(seed, start_page, words, 2055, 3, 1, {12'h777, 7'(page_in_block(2055))}, "remap spare die");
    check_stored(seed, start_page, words, 2054, 2, die_of(2054, 2), row_of(2054, 2), "remap plain page");
    if (!flash_erased(0, 6, {12'(default_block(block_index(2054), 0)), 7'(page_in_block(2054))})) begin
      fail("remap: the replaced block was written");
    end
    if (monitor_beats_to_die(1, 5) != 0) begin
      fail("remap: the masked die received beats");
    end
    if (monitor_count(3, CMD_PROGRAM, 3) != 0 || monitor_count(2, CMD_PROGRAM, 4) != 0
        || monitor_count(2, CMD_PROGRAM, 6) != 1 || monitor_count(0, CMD_PROGRAM, 2) != 1) begin
      fail("remap: a program reached a dead die or an unmapped block");
    end

    // Playback: lost channel pages read as flagged zeros
    for (int slot = 0; slot < 4; slot++) begin
      sink.flag_of[16 * (2050 - start_page) + 4 * slot + 0] = 2;
      sink.flag_of[16 * (2051 - start_page) + 4 * slot + 0] = 2;
      sink.flag_of[16 * (2051 - start_page) + 4 * slot + 3] = 2;
      sink.flag_of[16 * (2052 - start_page) + 4 * slot + 2] = 2;
      sink.flag_of[16 * (2053 - start_page) + 4 * slot + 1] = 2;
    end
    playback(seed, start_page, 0, words, 30 * T_BUS, "remap playback");
    sink.flag_of.delete();
    reports = '{fail_report(CODE_DIE_DEAD, KIND_READ, 0, 2050),
                fail_report(CODE_DIE_DEAD, KIND_READ, 0, 2051),
                fail_report(CODE_DIE_DEAD, KIND_READ, 3, 2051),
                fail_report(CODE_UNMAPPED, KIND_READ, 2, 2052),
                fail_report(CODE_DIE_DEAD, KIND_READ, 1, 2053)};
    expect_reports(reports, groups, "remap playback");
    clear_events(32'hff);

    // Twenty unmapped erase reports overflow the queue of sixteen
    erase_first = 3 * 1024;
    for (int index = block_index(erase_first); index < block_index(erase_first) + 5; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        map_field(index, channel, field(1'b0, 0, 0));
      end
    end
    erase(erase_first, 5, 4 * T_BUS, "remap unmapped erase");
    reg_expect_bits(REG_EVENTS, 32'h1 << EV_FAIL_LOST, 32'h1 << EV_FAIL_LOST, "remap: EVENTS.FAIL_LOST");
    count = 0;
    for (int read_index = 0; read_index < 20; read_index++) begin
      reg_read(REG_FAIL_QUEUE, value);
      if (value == 0) begin
        break;
      end
      count++;
      if (value[31:26] != {1'b1, 1'b0, 2'(CODE_UNMAPPED), 2'(KIND_ERASE)} || value[23:17] != 0
          || value[9:3] != 0 || value[16:10] != 3 || value[2:0] > 4) begin
        fail($sformatf("remap: report %h from the unmapped erase", value));
      end
    end
    if (count != 16) begin
      fail($sformatf("remap: %0d reports kept from 20, expected 16", count));
    end
    clear_events(32'hff);

    // Twenty more, with the queue drained while they arrive. Every report
    // read is one of them and is read once, and FAIL_LOST tells whether
    // any was lost.
    for (int index = 29; index < 34; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        map_field(index, channel, field(1'b0, 0, 0));
      end
    end
    seen.delete();
    fork
      erase(3 * 1024 + 5, 5, 4 * T_BUS, "remap unmapped erase while draining");
      begin
        repeat (40) begin
          reg_read(REG_FAIL_QUEUE, value);
          if (value != 0) begin
            if (seen.exists(value)) begin
              fail($sformatf("remap: report %h read twice", value));
            end
            seen[value] = 1'b1;
          end
        end
      end
    join
    forever begin
      reg_read(REG_FAIL_QUEUE, value);
      if (value == 0) begin
        break;
      end
      if (seen.exists(value)) begin
        fail($sformatf("remap: report %h read twice", value));
      end
      seen[value] = 1'b1;
    end
    foreach (seen[report]) begin
      if (report[31:26] != {1'b1, 1'b0, 2'(CODE_UNMAPPED), 2'(KIND_ERASE)} || report[23:17] != 0
          || report[9:3] != 0 || {report[16:10], report[2:0]} < 29 || {report[16:10], report[2:0]} > 33) begin
        fail($sformatf("remap: report %h from the second unmapped erase", report));
      end
    end
    reg_expect_bits(REG_EVENTS, 32'h1 << EV_FAIL_LOST, (seen.num() < 20) << EV_FAIL_LOST,
                    $sformatf("remap: EVENTS.FAIL_LOST with %0d of 20 reports read", seen.num()));
    clear_events(32'hff);
    check_irq("remap end");
  endtask

  // ================================================================ main
  // Each run sits in its own process, which keeps the simulators' compiled
  // processes small.
  bit run_go;
  bit run_done;

  initial begin
    errors   = 0;
    run_go   = 1'b0;
    run_done = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    case (test)
      "workload":   watchdog_cycles = 1200000;
      "bist":       watchdog_cycles = 200000;
      "bist_fault": watchdog_cycles = 100000;
      "r1_r2_playback", "r3_session_ends", "r4_core_reset", "r5_resets",
      "r7_status_fail", "remap": watchdog_cycles = 1500000;
      default: fatal($sformatf("unknown test %s", test));
    endcase
    $display("test %s", test);

    // The BIST runs are short, so they also carry the checks of decoding,
    // read-only registers and the interrupt path
    common_start(test == "bist" || test == "bist_fault");
    run_go = 1'b1;
    wait (run_done);

    repeat (20) @(posedge clk);
    errors += apb.errors + sink.errors + ports.errors + int'(source.stray) + monitor_errors() + flash_errors();
    $display("test %s: %0d cycles, %0d APB accesses (at most %0d wait states), %0d codewords and %0d polls checked",
             test, cycle, apb.accesses, apb.wait_max,
             monitor0.codewords_checked + monitor1.codewords_checked + monitor2.codewords_checked
             + monitor3.codewords_checked,
             monitor0.poll_checks + monitor1.poll_checks + monitor2.poll_checks + monitor3.poll_checks);
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (run_go);
    if (test == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test == "bist" || test == "bist_fault") begin
      run_bist(test == "bist_fault");
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test == "r1_r2_playback") begin
      run_r1_r2_playback();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test == "r3_session_ends") begin
      run_r3_session_ends();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test == "r4_core_reset") begin
      run_r4_core_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test == "r5_resets") begin
      run_r5_resets();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test == "r7_status_fail") begin
      run_r7_status_fail();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test == "remap") begin
      run_remap();
      run_done = 1'b1;
    end
  end

  // ================================================================ watchdog
  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles", test, cycle);
      $fatal(1, "watchdog");
    end
  end

endmodule
