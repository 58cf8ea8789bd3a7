# ============================================================================
# mmc_chan.flow.sdc : channel partition, layout flow
# ============================================================================

# Times in ps, loads in fF.

# ============================================================================
# Clock
# ============================================================================

# The core period is 1111 ps (900 MHz) unless MMC_CLK_PERIOD_PS sets a
# speed grade's (1000 ps at 1 GHz); every figure below that follows the
# period is computed from it.
set clk_period [expr {[info exists ::env(MMC_CLK_PERIOD_PS)] ? $::env(MMC_CLK_PERIOD_PS) : 1111}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The page-buffer macros have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Every port toward the top or the scheduler is registered on both sides, so
# its top-level wire has a whole cycle. The outside share is counted on the
# longest top channel, a 250 um broadcast from the middle of the top strip to
# an outer tile, at the slow corner:
#
#   top register clock to output (SDFHx1)             65
#   wire and repeaters, 250 um at 80 ps per 100 um   200
#   clock skew between levels                         95
#   setup of the capturing top register               40
#
#   input delay   65 + 200 + 95    360
#   output delay  200 + 95 + 40    335
#
# The PHY ports lead straight to the top's own ports under the tile, with no
# buffer between. They take the top's budget of 555, 20 for the port's driver
# and the short wire down to the die edge, and 20 for the alignment of the
# two levels' trees: 595 either way.
#
# The test ports come from the top's west edge. They take the top's 40% of the
# clock (444 at 900 MHz, 400 at 1 GHz), 400 for 500 um of wire to the far
# tile, and 20 for alignment: 864 either way at 900 MHz, 820 at 1 GHz.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scheduler lane, distributor, collector, BIST bus and reset
set level_inputs [get_ports {rst_n cmd_valid cmd_op* cmd_die* cmd_row* wr_valid wr_data* rd_credit
                             bist_run bist_clear bist_ce bist_we bist_addr* bist_pattern*}]
set level_outputs [get_ports {cmd_ready cpl_* wr_free rd_valid rd_data* rd_user bist_fail*}]
set_input_delay  {*}$core -max 360 $level_inputs
set_input_delay  {*}$core -min 0   $level_inputs
set_output_delay {*}$core -max 335 $level_outputs
set_output_delay {*}$core -min 0   $level_outputs

# Flash PHY
set phy_inputs  [get_ports {phy_tx_ready phy_rx_valid phy_rx_byte*}]
set phy_outputs [get_ports {phy_tx_valid phy_tx_kind* phy_tx_die* phy_tx_byte* phy_rx_ready phy_flush}]
set_input_delay  {*}$core -max 595 $phy_inputs
set_input_delay  {*}$core -min 0   $phy_inputs
set_output_delay {*}$core -max 595 $phy_outputs
set_output_delay {*}$core -min 0   $phy_outputs

# Test
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_budget [expr {int(0.4 * $clk_period) + 420}]
set_input_delay  {*}$core -max $test_budget $test_inputs
set_input_delay  {*}$core -min 0   $test_inputs

# The scan inputs' least delay is 0 at 900 MHz. A speed grade may set
# MMC_SCAN_IN_MIN_PS: the shortest path of the top from a scan_in port to a
# partition's scan input at the fast corner, less a margin (specification,
# section 8.5), which the top's own hold check at the partition pins holds.
set scan_in_min [expr {[info exists ::env(MMC_SCAN_IN_MIN_PS)] ? $::env(MMC_SCAN_IN_MIN_PS) : 0}]
if {$scan_in_min > 0} {
  set_input_delay {*}$core -min $scan_in_min [get_ports scan_in*]
}
set_output_delay {*}$core -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# test_mode and scan_en stay free here, so that the shift paths between
# chained flip-flops get their hold repair at the functional clock. These two
# change only in scan shift at 100 MHz, and every mode of sign-off holds them
# constant: paths from them get the shift period for setup, and their hold
# stays at the launch edge. scan_in* keeps one core cycle, as in the modes'
# SDC, which time the scan inputs in one cycle at every clock.
set scan_controls [get_ports {test_mode scan_en}]
set shift_cycles [expr {int(10000 / $clk_period)}]
set_multicycle_path $shift_cycles -setup -from $scan_controls
set_multicycle_path [expr {$shift_cycles - 1}] -hold  -from $scan_controls
