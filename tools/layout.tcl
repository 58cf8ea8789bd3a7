# ============================================================================
# layout.tcl : laypnr settings for every layout step
# ============================================================================

# laypnr's repair also buffers nets into and over hardened blocks against
# crosstalk, which neither sign-off nor the specification asks for. At the
# top it added 8,249 buffers in one global-route repair, and the strip above
# the tiles overflowed, so those cures are off. The setting is kept in the
# database from the floorplan on.
set_signoff_parts -noise_cures 0

# Hold repair pads no endpoint that already meets the flow's margin. By
# default laypnr keeps more in hand: at the top it went on from 818 to 2,304
# buffers after every endpoint met 10 ps. The flow's repair calls all go
# through repair_timing_helper, so the option is added there.
if {[info procs ::repair_timing_helper] ne "" && [info procs ::repair_timing_helper_flow] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_flow
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_flow {*}$args -hold_missed_only
  }
}
