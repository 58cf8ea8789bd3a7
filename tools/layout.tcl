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

# A speed grade's price of speed (flow/grade.mk): set_opt_config
# -area_per_period, in percent of area for 1% of the period, kept in the
# database from the floorplan on. At laypnr's default (1.2 far from the
# target, 3 near it) every repair step of the first 1 GHz run stopped with
# RSZ-9933 "Room was not short (3441 um^2 free ...): further steps gained
# less than they cost", and the channel missed setup by 17 ps.
if {[info exists ::env(MMC_REPAIR_AREA_PER_PERIOD)] && $::env(MMC_REPAIR_AREA_PER_PERIOD) ne ""} {
  set_opt_config -area_per_period $::env(MMC_REPAIR_AREA_PER_PERIOD)
}
