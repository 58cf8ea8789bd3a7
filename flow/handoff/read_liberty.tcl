# ============================================================================
# read_liberty.tcl : a level's timing views read back by the timer
# ============================================================================

set name $::env(HANDOFF_LEVEL)
foreach corner $::env(HANDOFF_CORNERS) {
  read_liberty $::env(HANDOFF_VIEWS)/${name}_$corner.lib
}

# Pins and arcs of each corner's cell
foreach corner $::env(HANDOFF_CORNERS) {
  set cell [get_lib_cells -quiet ${name}_$corner/$name]
  if {[llength $cell] != 1} {
    puts "READBACK liberty $corner FAIL no cell $name in library ${name}_$corner"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins -quiet ${name}_$corner/$name/*] {
    if {[get_property $pin direction] in {input output inout}} { lappend pins [get_name $pin] }
  }

  set roles {}
  set timed {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
    lappend timed [[$arcs from] name] [[$arcs to] name]
  }
  set untimed [lmap pin $pins { if {$pin in $timed} continue; set pin }]
  set setup [expr {[dict exists $roles setup] ? [dict get $roles setup] : 0}]
  set hold [expr {[dict exists $roles hold] ? [dict get $roles hold] : 0}]
  set clock_to_output [expr {[dict exists $roles "Reg Clk to Q"] ? [dict get $roles "Reg Clk to Q"] : 0}]

  set verdict [expr {[llength $pins] && $setup && $hold && $clock_to_output ? "PASS" : "FAIL"}]
  puts [format "READBACK liberty %s %s pins %d, setup arcs %d, hold arcs %d, clock-to-output arcs %d, untimed pins %d%s" \
    $corner $verdict [llength $pins] $setup $hold $clock_to_output [llength $untimed] \
    [expr {[llength $untimed] ? " ([join [lrange $untimed 0 3] { }][expr {[llength $untimed] > 4 ? " ..." : ""}])" : ""}]]
}
