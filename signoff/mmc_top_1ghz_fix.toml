# ============================================================================
# mmc_top_1ghz_fix.toml : top level, release 1.6
# ============================================================================

# Release 1.5 with the mends of release 1.6 (doc/releases.rst, section 8):
# synthesized whole from the patched copies at the grade's period, on the
# floorplan of release 1.0, with the partitions' views of release 1.6 and the
# limits of release 1.5.
# The supply sources are those of the 900 MHz top: the same die, bump pads
# and grid (make ir-sources GRADE=1ghz_fix writes them again from this layout).
include = ["signoff/mmc_top_1ghz_lp.limits.toml", "signoff/mmc_top.sources.toml"]
design = "designs/mmc_top_1ghz_fix.json"

# The limits file sets cells at twice the estimate and calls that the
# ceiling; sign-off takes cells as the estimate and allows 1.5 times it, so
# the ratio is tightened to 1 to hold the synthesized count to that ceiling.
[limits]
size_ratio = 1.0

# The final run reads the partitions' routed views; a check on the placed top
# takes their placed views with -D views=abstract.
[vars]
views = "views"

[files]
synth = "build/grade_1ghz_fix/mmc_top/synth/synth.v"
def   = "build/grade_1ghz_fix/mmc_top/eco/6_final.def"
gds   = "build/grade_1ghz_fix/mmc_top/eco/6_final.gds"

# ---------------------------------------------------------------- modes
# The SDC of each mode is that of 900 MHz, with the core period of the grade
# set by MMC_CLK_PERIOD_PS; scan shift keeps its own 100 MHz clocks.
[[mode]]
name = "func"
sdc  = ["constraints/mmc_top.func.sdc"]
vars = { MMC_CLK_PERIOD_PS = "1000" }

[[mode]]
name = "bist"
sdc  = ["constraints/mmc_top.bist.sdc"]
vars = { MMC_CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/mmc_top.shift.sdc"]

# ---------------------------------------------------------------- macros
# Routed partition views of release 1.6 written by the flow, one corner per session
[[macro]]
name = "mmc_chan"
lef  = "build/grade_1ghz_fix/mmc_chan/$views/mmc_chan.lef"
gds  = "build/grade_1ghz_fix/mmc_chan/eco/6_final.gds"
lib  = { slow = "build/grade_1ghz_fix/mmc_chan/$views/mmc_chan_WC.lib", typical = "build/grade_1ghz_fix/mmc_chan/$views/mmc_chan_TC.lib", fast = "build/grade_1ghz_fix/mmc_chan/$views/mmc_chan_BC.lib" }

[[macro]]
name = "mmc_sched"
lef  = "build/grade_1ghz_fix/mmc_sched/$views/mmc_sched.lef"
gds  = "build/grade_1ghz_fix/mmc_sched/eco/6_final.gds"
lib  = { slow = "build/grade_1ghz_fix/mmc_sched/$views/mmc_sched_WC.lib", typical = "build/grade_1ghz_fix/mmc_sched/$views/mmc_sched_TC.lib", fast = "build/grade_1ghz_fix/mmc_sched/$views/mmc_sched_BC.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tests/models/fakeram7_64x28.sv"]

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "mmc_chan_sequencer"
text   = ["default: state <= IDLE;"]
reason = "state holds only the seven codes of its type, so the default arm of its case is never taken"

[[coverage.exclude]]
module = "mmc_bch_solver"
text   = ["if (lambda_take) begin"]
reason = "the Chien search goes idle at least 700 cycles before the solver finishes the next codeword, even at the codec's full pace, so the solver never waits in DONE"

[[coverage.exclude]]
module = "mmc_chan_sequencer"
text   = ["if (write_full) begin"]
reason = "at the top a stripe program is issued only after the whole stripe page has been written, which reaches the channel at least six edges after its half is full; the channel bench covers the wait"

[[coverage.exclude]]
module = "mmc_bist_ctrl"
text   = ["if (!mode_prev) begin"]
reason = "the idle state is left in the first cycle in which the registered bist_mode is 1, when its previous value is still 0"

[[coverage.exclude]]
module = "mmc_bist_ctrl"
text   = ["count != 16'hffff"]
reason = "the cycle count saturates only when bist_mode is held for 65,535 cycles, while a pass ends after about 5,200"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, and the interface specification (section on the APB port) has apb_paddr[1:0] ignored"

# ---------------------------------------------------------------- crossings
# The APB slave in the pclk domain and the registers in the clk domain meet
# by a four-phase handshake, with address, data and result held in
# registers while it runs (specification, section 4.1).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req", "u_regs.ack", "u_regs.busy", "u_regs.irq_level"]
reason = "request and acknowledge of the handshake, the busy flag and the interrupt level, each a register that enters a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each raw reset clears only its reset synchronizers, whose outputs pass two more registers on their own clock (specification, section 4.2)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_write", "u_apb_slave.req_addr", "u_apb_slave.req_wdata"]
reason = "held by the APB slave from the request until the acknowledge returns, and taken in the clk domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.error"]
reason = "held by the registers from the acknowledge until the next request, through a core reset too (interface specification, section 3.1), and taken in the pclk domain only after the synchronized acknowledge"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement; test_mode only opens the clock gates for scan and is 0 in function"
