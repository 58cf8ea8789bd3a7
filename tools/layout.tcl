# ============================================================================
# layout.tcl : laypnr settings for every layout step
# ============================================================================

# laypnr's repair also buffers nets into and over hardened blocks against
# crosstalk, which neither sign-off nor the specification asks for. At the
# top it added 8,249 buffers in one global-route repair, and the strip above
# the tiles overflowed, so those cures are off. The setting is kept in the
# database from the floorplan on.
set_signoff_parts -noise_cures 0
