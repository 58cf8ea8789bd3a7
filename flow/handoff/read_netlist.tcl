# ============================================================================
# read_netlist.tcl : a level's netlist and SPEF read back by the timer
# ============================================================================

source [file join [file dirname [info script]] .. timing parasitics.tcl]

set name $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $name

# The kit's filler, decap and tap cells have no timing view and stay empty
set physical {}
set missing {}
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] ni {"" NULL}} continue
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    dict incr physical $master
  } else {
    dict incr missing $master
  }
}
set cells [llength [get_cells *]]
set ports [llength [get_ports *]]
set verdict [expr {[dict size $missing] || $ports == 0 ? "FAIL" : "PASS"}]
puts [format "READBACK netlist %s %s %d cells, %d ports, %d physical cells without timing%s" \
  $corner $verdict $cells $ports [tcl::mathop::+ 0 {*}[dict values $physical]] \
  [expr {[dict size $missing] ? ", cells without a view: [dict keys $missing]" : ""}]]

# Parasitics of every loaded net
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable counts { report_parasitic_annotation }
regexp {Found (\d+) unannotated} $counts -> unannotated
regexp {Found (\d+) partially} $counts -> partial
if {[catch { check_annotation } message]} {
  puts "READBACK spef $corner FAIL $message"
} else {
  puts "READBACK spef $corner PASS every loaded net annotated ($unannotated drivers without parasitics, all unloaded or constant; $partial in part)"
}
