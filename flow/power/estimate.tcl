# ============================================================================
# estimate.tcl : power of a placed level with simulated activity
# ============================================================================

read_db $::env(POWER_ODB)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_sdc $::env(POWER_SDC)

# placement parasitics, with the clock wires of the tree on M5 as in the flow
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(POWER_STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# The SAIF annotates the ports. Internal nets of a flat netlist are not
# pins, so each net's activity goes on its driver, from the list that
# saif_activity.py writes.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set annotated 0
set missing 0
set list [open $::env(POWER_NETS)]
while {[gets $list line] >= 0} {
  lassign $line name activity duty
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  set drivers {}
  if {$net ne ""} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  if {$drivers eq ""} {
    incr missing
    continue
  }
  set_power_activity -pins $drivers -activity $activity -duty $duty
  incr annotated
}
close $list
puts "net activities: $annotated set on drivers, $missing without a driver pin"
report_activity_annotation
report_power -digits 5

# macros and clock gates one by one
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master] || [string match ICG* $master]} {
    report_power -instances $inst -digits 6
  }
}
