# ============================================================================
# place_repair.tcl : setup repair after detailed placement
# ============================================================================

# Hold waits for the clock tree; only setup is repaired here.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 30 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Spare cells keep their legalized places from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
