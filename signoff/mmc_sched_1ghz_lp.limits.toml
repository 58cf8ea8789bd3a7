# Scheduler partition mmc_sched, 1 GHz speed grade, low-power release
kind = "block"
kit = "asap7"

# Planned size 18,000 cells; ceiling at twice the estimate
cells = 36000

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
macro_mw.fakeram7_64x28 = 1.5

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

# Stripe command to the four channel input registers with empty queues
# and idle dies, counted from the top register that launches it
[[goal]]
figure = "bench_stripe_latency_cycles"
max = 8

# Die outline at RTL freeze: 113.616 x 103.68 um, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 11780

# Power at TT on the same workload as the 1 GHz grade, at most 80% of
# release 1.4's 42.0 mW (on the level's own workload)
[[goal]]
figure = "power_mw"
max = 33.6
