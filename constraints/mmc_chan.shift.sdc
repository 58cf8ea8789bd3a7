# ============================================================================
# mmc_chan.shift.sdc : channel partition, scan shift mode
# ============================================================================

# Times in ps, loads in fF.

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Shift: every flip-flop takes its scan input, and the clock gates are open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# shift clock (4000), 400 for 500 um of wire to the far tile, and 20 for
# alignment: 4420 either way. The other budgets are times, not shares of the
# clock, and stay as in functional mode.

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
set_input_delay  {*}$core -max 4420 $test_inputs
set_input_delay  {*}$core -min 0   $test_inputs

# The scan inputs' least delay is 0 at 900 MHz. A speed grade may set
# MMC_SCAN_IN_MIN_PS: the shortest path of the top from a scan_in port to a
# partition's scan input at the fast corner, less a margin (specification,
# section 8.5), which the top's own hold check at the partition pins holds.
set scan_in_min [expr {[info exists ::env(MMC_SCAN_IN_MIN_PS)] ? $::env(MMC_SCAN_IN_MIN_PS) : 0}]
if {$scan_in_min > 0} {
  set_input_delay {*}$core -min $scan_in_min [get_ports scan_in*]
}
set_output_delay {*}$core -max 4420 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
