# ============================================================================
# mmc_chan_1ghz_fix.toml : channel partition, release 1.6
# ============================================================================

# Release 1.5 with the mends of release 1.6 (doc/releases.rst, section 8),
# on the limits of release 1.5 and the bench of release 1.6.
include = "signoff/mmc_chan_1ghz_lp.limits.toml"
design = "designs/mmc_chan_1ghz_fix.json"

# The limits file sets cells at twice the estimate and calls that the
# ceiling; sign-off takes cells as the estimate and allows 1.5 times it, so
# the ratio is tightened to 1 to hold the synthesized count to that ceiling.
[limits]
size_ratio = 1.0

# Power and IR drop from random traffic with the PHY always ready, the channel at full pace; the bench has no
# run named workload, and its first run, the default, tests one unit
[power]
workload = "test=random,seed=2,phy_ready=always,phy_rx_latency=7,period_ns=1.0"

[files]
synth = "build/grade_1ghz_fix/mmc_chan/synth/synth.v"
def   = "build/grade_1ghz_fix/mmc_chan/eco/6_final.def"
gds   = "build/grade_1ghz_fix/mmc_chan/eco/6_final.gds"

# ---------------------------------------------------------------- modes
# The SDC of each mode is that of 900 MHz, with the core period of the grade
# set by MMC_CLK_PERIOD_PS and the least delay of the scan inputs by
# MMC_SCAN_IN_MIN_PS; scan shift keeps its own 100 MHz clock.
[[mode]]
name = "func"
sdc  = ["constraints/mmc_chan.func.sdc"]
vars = { MMC_CLK_PERIOD_PS = "1000", MMC_SCAN_IN_MIN_PS = "30" }

[[mode]]
name = "bist"
sdc  = ["constraints/mmc_chan.bist.sdc"]
vars = { MMC_CLK_PERIOD_PS = "1000", MMC_SCAN_IN_MIN_PS = "30" }

[[mode]]
name = "shift"
sdc  = ["constraints/mmc_chan.shift.sdc"]
vars = { MMC_SCAN_IN_MIN_PS = "30" }

# ---------------------------------------------------------------- port budgets
# Every port between the levels is registered on both sides. The outside
# share is counted on the longest top channel, 250 um from the middle of the
# strip to an outer tile, at the slow corner (ps):
#   top register clock to output 65, wire and repeaters 200,
#   skew between levels 95, setup of the capturing register 40
#   inputs   65 + 200 + 95                                       360
#   outputs  200 + 95 + 40                                       335
#   PHY ports: the top's 555, 20 for the driver and the wire to the die
#   edge, 20 for tree alignment                                  595
#   test ports: the top's 40% (400 at 1 GHz), 400 for 500 um of
#   wire, 20                                                     820
[[timing.port]]
name = ["clk", "rst_n", "cmd_*", "cpl_*", "wr_*", "rd_*", "bist_*"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.335]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "phy_*"
input_ns = [0.0, 0.595]
output_ns = [0.0, 0.595]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["test_mode", "scan_en", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.820]
output_ns = [0.0, 0.820]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The scan inputs arrive at least 30 ps after the mean clock: the top's
# shortest path to a partition scan input at the fast corner, 36 ps on the
# 1.0 top, less 6 ps (specification, section 8.5)
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.030, 0.820]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.030, 4.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.420]
output_ns = [0.0, 4.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "mmc_chan_sequencer"
text   = ["default: state <= IDLE;"]
reason = "state holds only the seven codes of its type, so the default arm of its case is never taken"

[[coverage.exclude]]
module = "mmc_bch_solver"
text   = ["if (lambda_take) begin"]
reason = "the Chien search goes idle at least 700 cycles before the solver finishes the next codeword, even at the codec's full pace, so the solver never waits in DONE"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement; test_mode only opens the clock gates for scan and is 0 in function"
