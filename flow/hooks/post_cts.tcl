# ============================================================================
# post_cts.tcl : latency padding and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] clock.tcl]

# Extraction moves the tree from this estimate, so the step aims off the
# level's target by that shift.
set corner [lindex $::env(CORNERS) 0]
set target [expr {$::env(CLOCK_TARGET_PS) + $::env(CLOCK_ROUTE_SHIFT_PS)}]
set tolerance $::env(CLOCK_TOLERANCE_PS)

# ============================================================================
# Latency
# ============================================================================

estimate_parasitics -placement
clock::pad_root clk $corner $target $tolerance $::env(CLOCK_PAD_CELLS)

# At the top, each partition's registers must arrive with the top's own, so
# its clock pin is padded to the same aim less the partition's latency.
# Extraction moves a partition pin less than the level's own registers, so
# the pins have a shift of their own.
if {[info exists ::env(CLOCK_PARTITION_LATENCY)]} {
  set pin_aim [expr {$::env(CLOCK_TARGET_PS) + $::env(CLOCK_PIN_ROUTE_SHIFT_PS)}]
  foreach entry [clock::partition_pins clk $pin_aim $::env(CLOCK_PARTITION_LATENCY)] {
    lassign $entry inst_name inst_target
    clock::pad_pin clk $corner $inst_name $inst_target $tolerance $::env(CLOCK_PAD_CELLS)
  }
}
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Constraints over the tree, repair
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the level's SDC is read again here
# and timing is repaired after it. The flow's own SDC_FILE is gone by now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Result
# ============================================================================

# One padding buffer adds 15 to 20 ps, so a tree just short of the band can
# end just past it (the channel: 231.3 ps, one buffer, 249.8 and then 252.2
# after repair, against 242 +- 10). The trim after routing swaps the padding
# or trunk buffers between LVT and RVT, 5 to 12 ps a swap, and the final
# report holds the level to its target +- the tolerance; this step allows
# one such swap beyond the tolerance.
set mean [clock::report clk $corner]
set allowed [expr {$tolerance + 5}]
if {abs($mean - $target) > $allowed} {
  utl::error FLW 42 [format "mean clk latency %.1f ps, outside %s +- %s ps" $mean $target $allowed]
}
report_clock_skew -scenes $corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
