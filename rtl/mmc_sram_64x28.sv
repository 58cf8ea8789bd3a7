// ============================================================================
// mmc_sram_64x28.sv : 64x28 SRAM with BIST collar
// ============================================================================

module mmc_sram_64x28 (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // ---------------------------------------------------------------- functional port
  input  logic            ce,
  input  logic            we,
  input  logic [5:0]      addr,
  input  logic [27:0]     wdata,
  output logic [27:0]     rdata,

  // ---------------------------------------------------------------- BIST collar
  input  logic            bist_run,
  input  logic            bist_clear,
  input  logic            bist_ce,
  input  logic            bist_we,
  input  logic [5:0]      bist_addr,
  input  logic [1:0]      bist_pattern,
  output logic            bist_fail
);

  logic            ce_in;
  logic            we_in;
  logic [5:0]      addr_in;
  logic [27:0]     wd_in;
  logic [27:0]     rd_out;
  logic [27:0]     pattern_word;
  logic [27:0]     expect_word;
  logic            check;
  logic            macro_clk;

  // collar muxes
  // Every macro input comes from a register through this mux only, so the
  // BIST pattern is resolved upstream into one value for even and one for odd bits.
  for (genvar bit_index = 0; bit_index < 28; bit_index++) begin : g_pattern
    assign pattern_word[bit_index] = bist_pattern[bit_index % 2];
  end

  assign ce_in   = bist_run ? bist_ce : ce;
  assign we_in   = bist_run ? bist_we : we;
  assign addr_in = bist_run ? bist_addr : addr;
  assign wd_in   = bist_run ? pattern_word : wdata;

  // The macro's clock pin draws its power on every edge, enabled or not, so
  // the macro is clocked only in cycles that access it. test_mode opens the
  // gate for scan.
  mmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce_in),
    .test_enable (test_mode),
    .gclk        (macro_clk)
  );

  fakeram7_64x28 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

  assign rdata = rd_out;

  // read compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check       <= 1'b0;
      expect_word <= '0;
    end else begin
      check       <= bist_run & bist_ce & ~bist_we;
      expect_word <= pattern_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check && rd_out != expect_word) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
