# ============================================================================
# mmc_sched.func.sdc : scheduler partition, functional mode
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
# Mode
# ============================================================================

# Scan and the clock gates' test enable are off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The remap and queue macros have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Every port toward the top or a channel is registered on both sides, so its
# top-level wire has a whole cycle. The outside share is counted on the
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
# The test ports come from the top's west edge. They take the top's 40% of the
# clock (444 at 900 MHz, 400 at 1 GHz), 400 for 500 um of wire to the far
# tile, and 20 for alignment: 864 either way at 900 MHz, 820 at 1 GHz.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Sequencer, registers, channels, BIST bus and reset
set level_inputs [get_ports {rst_n stripe_valid stripe_op* stripe_page* stripe_tag*
                             tbl_req tbl_write tbl_addr* tbl_wdata* cfg_* ch*_cmd_ready ch*_cpl_*
                             bist_run bist_clear bist_ce bist_we bist_addr* bist_pattern*}]
set level_outputs [get_ports {stripe_ready done_* tbl_ack tbl_rdata* ch*_cmd_valid ch*_cmd_op*
                              ch*_cmd_die* ch*_cmd_row* bist_fail*}]
set_input_delay  {*}$core -max 360 $level_inputs
set_input_delay  {*}$core -min 0   $level_inputs
set_output_delay {*}$core -max 335 $level_outputs
set_output_delay {*}$core -min 0   $level_outputs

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
