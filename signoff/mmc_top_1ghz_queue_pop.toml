# ============================================================================
# mmc_top_1ghz_queue_pop.toml : top level, release 1.4
# ============================================================================

# The metal-only ECO of release 1.4 (interface specification, section 2.6):
# a FAIL_QUEUE read removes its report in its execute cycle. The ECO script
# rewires spare cells of the routed top of release 1.3; the partitions and
# their views are those of release 1.3.
include = ["signoff/mmc_top_1ghz.limits.toml", "signoff/mmc_top.sources.toml"]
design = "designs/mmc_top_1ghz_queue_pop.json"

# As for the top of release 1.3: the ceiling of the limits file is held to
# the synthesized count.
[limits]
size_ratio = 1.0

[vars]
views = "views"

# The reference of the equivalence check is the patched RTL synthesized alone
# at the grade's period.
[files]
synth = "build/mmc_top_queue_pop/synth/synth.v"
def   = "build/mmc_top_queue_pop/eco/6_final.def"
gds   = "build/mmc_top_queue_pop/eco/6_final.gds"

# ---------------------------------------------------------------- frozen start
# The start is the routed top of release 1.3. The change uses spare cells
# and metal alone, so the base layers (every cell in its place, fill
# included) are kept. The spare flip-flop that holds the read's decode term
# joins the clock net of u_regs.select[8]: the tree's cells and places stay,
# and that sink is its one change.
[frozen]
start  = "build/grade_1ghz_spares/mmc_top/eco/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_01_dff"]
reason = "spare_01_dff, a spare flip-flop of release 1.3, becomes the register that holds the decode term of a read (interface specification, section 2.6), so it joins the clock tree as a new sink on an existing leaf net"

# ---------------------------------------------------------------- ECO goals
# From the patched RTL's synthesized cone: one register more (the read's
# decode term) and the pop's AND of three register bits. Six spare cells of
# the nearest cluster make them: NAND2 and INVx1 for the register's input,
# the spare flip-flop, an AO22 with two inputs tied high as an OR2, a NOR2
# and an INVx4 that drives the pop's complement to the old pop register's
# one functional load. No cell is added, removed, moved or resized.
# Rerouted nets: the six new nets; the decode, write, select and head valid
# nets and the clock leaf net that gain a pin; the old pop net that loses
# one; and the cluster's two tie nets, 14 in all, with room for up to ten
# neighbours that the detailed router moves aside.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24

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
# Routed partition views of release 1.3 written by the flow, one corner per session
[[macro]]
name = "mmc_chan"
lef  = "build/grade_1ghz_spares/mmc_chan/$views/mmc_chan.lef"
gds  = "build/grade_1ghz_spares/mmc_chan/eco/6_final.gds"
lib  = { slow = "build/grade_1ghz_spares/mmc_chan/$views/mmc_chan_WC.lib", typical = "build/grade_1ghz_spares/mmc_chan/$views/mmc_chan_TC.lib", fast = "build/grade_1ghz_spares/mmc_chan/$views/mmc_chan_BC.lib" }

[[macro]]
name = "mmc_sched"
lef  = "build/grade_1ghz_spares/mmc_sched/$views/mmc_sched.lef"
gds  = "build/grade_1ghz_spares/mmc_sched/eco/6_final.gds"
lib  = { slow = "build/grade_1ghz_spares/mmc_sched/$views/mmc_sched_WC.lib", typical = "build/grade_1ghz_spares/mmc_sched/$views/mmc_sched_TC.lib", fast = "build/grade_1ghz_spares/mmc_sched/$views/mmc_sched_BC.lib" }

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
