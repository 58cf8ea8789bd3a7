# ============================================================================
# read_lef.tcl : a level's LEF abstract read back by the router
# ============================================================================

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set name $::env(HANDOFF_LEVEL)
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  puts "READBACK lef FAIL no macro $name"
  exit 1
}

# Pins and their shapes
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set signals 0
set supplies {}
set bare {}
set outside {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } else {
    incr signals
  }
  set shapes 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      incr shapes
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
        lappend outside [$term getName]
      }
    }
  }
  if {$shapes == 0} { lappend bare [$term getName] }
}

# Layers blocked over the outline
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $blocked} { lappend blocked $layer }
}

# Verdict
set faults {}
if {[$master getType] ne "BLOCK"} { lappend faults "class [$master getType]" }
if {$signals == 0} { lappend faults "no signal pin" }
if {"VDD" ni $supplies || "VSS" ni $supplies} { lappend faults "supplies {$supplies}" }
if {[llength $bare]} { lappend faults "[llength $bare] pins without shapes, such as [lrange $bare 0 2]" }
if {[llength $outside]} { lappend faults "[llength $outside] pins outside the outline, such as [lrange $outside 0 2]" }
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "READBACK lef %s size %.3f x %.3f um, %d signal pins, supplies %s, blocked %s%s" \
  $verdict $width $height $signals [join $supplies ,] [join $blocked ,] \
  [expr {[llength $faults] ? ": [join $faults {; }]" : ""}]]
