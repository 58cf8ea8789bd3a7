# ============================================================================
# post_global_place.tcl : scan chains, then spare cells where planned
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

if {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) ne ""} {
  source [file join [file dirname [info script]] spares.tcl]
}
