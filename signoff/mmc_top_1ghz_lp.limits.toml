# Top level mmc_top, with mmc_sched and four mmc_chan as hardened blocks, 1 GHz speed grade, low-power release
kind = "block"
kit = "asap7"

# Planned size of the top's own logic 12,000 cells; ceiling at twice the estimate
cells = 24000

# IR drop: 2.5% per rail shared as 2.2% top and 0.3% partition
[limits]
ir_drop_pct = 2.2

# Top signals through M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock of the 1 GHz speed grade, in functional and at-speed BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

# APB clock, 100 MHz, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Stream interface toward the links
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Flash PHY side
[[timing.port]]
name = "phy*"
modes = ["func", "bist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB and its interrupt
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Test and other ports: 40% of their clock
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained record and playback: 94% of four 333 MB/s flash buses
[[goal]]
figure = "bench_record_mbps"
min = 1200

[[goal]]
figure = "bench_playback_mbps"
min = 1200

# Memory BIST on all 24 macros
[[goal]]
figure = "bench_bist_cycles"
max = 50000

# Die outline at RTL freeze: 582.336 x 130.68 um, the tiles at their starting
# utilizations, top channels of at most 12 um, and the top strips
[[goal]]
figure = "die_area_um2"
max = 76100

# Power at TT on the same workload as the 1 GHz grade, at most 80% of
# release 1.4's 180.8 mW (with the partitions' own figures)
[[goal]]
figure = "power_mw"
max = 144.6
