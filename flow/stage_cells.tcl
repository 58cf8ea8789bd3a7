# ============================================================================
# stage_cells.tcl : instances of one stage database
# ============================================================================

# One line an instance: name, master and the master's area in um2
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(STAGE_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  puts $out [format "%s\t%s\t%.6f" [$inst getName] [$master getName] $area]
}
puts $out "# end of table"
close $out
puts "STAGE [$block getName] [llength [$block getInsts]] instances"
