# Channel partition mmc_chan, placed four times, 1 GHz speed grade, low-power release
kind = "block"
kit = "asap7"

# Planned size 23,000 cells; ceiling at twice the estimate
cells = 46000

# IR drop: 2.5% per rail shared as 2.2% top and 0.3% partition
[limits]
ir_drop_pct = 0.3

# Partitions route through M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power assumed by the specification
[power]
macro_mw.fakeram_256x64 = 4.0

# Core clock of the 1 GHz speed grade, in functional and at-speed BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Die outline at RTL freeze: 103.68 x 103.68 um, from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 10750

# Power at TT on the same workload as the 1 GHz grade, at most 80% of
# release 1.4's 33.7 mW (on the level's own workload)
[[goal]]
figure = "power_mw"
max = 27.0
