# ============================================================================
# mmc_top.bist.sdc : top level, at-speed BIST mode
# ============================================================================

# Times in ps, loads in fF. The partitions are hardened blocks, timed by
# their own views.

# ============================================================================
# Clocks
# ============================================================================

# The core period is 1111 ps (900 MHz) unless MMC_CLK_PERIOD_PS sets a
# speed grade's (1000 ps at 1 GHz); every figure below that follows the
# period is computed from it.
set clk_period [expr {[info exists ::env(MMC_CLK_PERIOD_PS)] ? $::env(MMC_CLK_PERIOD_PS) : 1111}]
create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8   [get_clocks {clk pclk}]

# ============================================================================
# Mode
# ============================================================================

# Memory BIST runs at speed with scan and the clock gates' test enable off.
# bist_mode is left free, so that its path to the BIST controller's mode
# register is timed against the test budget below.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# Record and playback streams
set stream_inputs  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay  {*}$core -max 445 $stream_inputs
set_input_delay  {*}$core -min 0   $stream_inputs
set_output_delay {*}$core -max 445 $stream_outputs
set_output_delay {*}$core -min 0   $stream_outputs

# Flash PHYs
set phy_inputs  [get_ports {phy*_tx_ready phy*_rx_valid phy*_rx_byte*}]
set phy_outputs [get_ports {phy*_tx_valid phy*_tx_kind* phy*_tx_die* phy*_tx_byte* phy*_rx_ready phy*_flush}]
set_input_delay  {*}$core -max 555 $phy_inputs
set_input_delay  {*}$core -min 0   $phy_inputs
set_output_delay {*}$core -max 555 $phy_outputs
set_output_delay {*}$core -min 0   $phy_outputs

# APB and its interrupt, on the APB clock
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb -max 4500 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# Test and BIST: 40% of the core clock, rounded up to the ps (445 at 900 MHz)
set test_budget [expr {int(ceil(0.4 * $clk_period))}]
# Every test port but those of scan chain 0, which follow
set test_inputs  {}
foreach port [get_ports {test_mode scan_en bist_mode scan_in*}] {
  if {[get_name $port] ne "scan_in\[0\]"} { lappend test_inputs $port }
}
set test_outputs {}
foreach port [get_ports {bist_done bist_fail scan_out*}] {
  if {[get_name $port] ne "scan_out\[0\]"} { lappend test_outputs $port }
}
set_input_delay  {*}$core -max $test_budget $test_inputs
set_input_delay  {*}$core -min 0   $test_inputs
set_output_delay {*}$core -max $test_budget $test_outputs
set_output_delay {*}$core -min 0   $test_outputs

# Scan chain 0 holds the APB registers, so its ports are timed against pclk,
# at 40% of that clock
set_input_delay  {*}$apb -max 4000 [get_ports {scan_in[0]}]
set_input_delay  {*}$apb -min 0    [get_ports {scan_in[0]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$apb -min 0    [get_ports {scan_out[0]}]

# ============================================================================
# Crossings
# ============================================================================

# rst_n and presetn clear their reset synchronizers at any time and are
# released through two flip-flops, so they are bounded to one core period
# and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Every path between the APB and core clocks is a handshake synchronizer or
# data held stable behind one, so each is bounded to one core period, which
# keeps the bits of a word together, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
