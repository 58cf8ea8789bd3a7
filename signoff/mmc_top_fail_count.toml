# ============================================================================
# mmc_top_fail_count.toml : sign-off configuration of the release 1.1 top ECO
# ============================================================================

# The top of release 1.1: FAIL_COUNT in STATUS, made by the ECO script on the
# routed top of release 1.0. The partitions and their views are those of 1.0.
include = ["signoff/mmc_top.limits.toml", "signoff/mmc_top.sources.toml"]
design = "designs/mmc_top_fail_count.json"

# As for the top of release 1.0: the ceiling of the limits file is held to
# the synthesized count.
[limits]
size_ratio = 1.0

[vars]
views = "views"

# The reference of the equivalence check is the patched RTL synthesized alone.
[files]
synth = "build/mmc_top_fail_count/synth/synth.v"
def   = "build/mmc_top_fail_count/eco/6_final.def"
gds   = "build/mmc_top_fail_count/eco/6_final.gds"

# ---------------------------------------------------------------- frozen start
# The start is the routed top of release 1.0 after its ECO stage.
[frozen]
start  = "build/mmc_top/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ---------------------------------------------------------------- ECO goals
# Planned from the ECO script before its first run: 29 new cells (8
# inverters and 10 gates of the count decode, one OR for the pending flag,
# four cells of the read select and six result multiplexers), with room for
# three repair buffers. No start cell moves. Rerouted nets: the 29 new ones,
# 16 free-map outputs, five state, select and error outputs that gain loads,
# and the six old result inputs, 56 in all, with room for neighbours that the
# detailed router moves.
[[goal]]
figure = "cells_added"
max = 32

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/mmc_top.func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mmc_top.bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mmc_top.shift.sdc"]

# ---------------------------------------------------------------- macros
# Routed partition views written by the flow, one corner per session
[[macro]]
name = "mmc_chan"
lef  = "build/mmc_chan/$views/mmc_chan.lef"
gds  = "build/mmc_chan/eco/6_final.gds"
lib  = { slow = "build/mmc_chan/$views/mmc_chan_WC.lib", typical = "build/mmc_chan/$views/mmc_chan_TC.lib", fast = "build/mmc_chan/$views/mmc_chan_BC.lib" }

[[macro]]
name = "mmc_sched"
lef  = "build/mmc_sched/$views/mmc_sched.lef"
gds  = "build/mmc_sched/eco/6_final.gds"
lib  = { slow = "build/mmc_sched/$views/mmc_sched_WC.lib", typical = "build/mmc_sched/$views/mmc_sched_TC.lib", fast = "build/mmc_sched/$views/mmc_sched_BC.lib" }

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
reason = "held by the registers from the acknowledge until the next request, and taken in the pclk domain only after the synchronized acknowledge"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement; test_mode only opens the clock gates for scan and is 0 in function"
