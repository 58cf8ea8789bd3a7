# ============================================================================
# port_buffers.tcl : port buffers kept through every repair
# ============================================================================

# Sign-off wants a buffer at every port that switches. Timing-driven placement
# had turned the buffers of the top's long scan ports into inverter pairs,
# so the buffers go in here, ahead of placement, and can no longer be
# resized, replaced or removed. Ports that the RTL ties, such as scan_out
# before stitching, get none. Synthesis buffers go first, as timing-driven
# placement would take them out anyway, so that no port keeps one of those
# in place of its own.
source [file join [file dirname [info script]] dont_use.tcl]
remove_buffers

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
buffer_ports

# The net between port and buffer is kept too, or repair puts an inverter
# pair in front of the buffer
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} { $net setDoNotTouch 1 }
  }
  incr kept
}
utl::info FLW 31 "$kept port buffers kept."
