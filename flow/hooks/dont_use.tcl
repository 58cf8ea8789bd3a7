# ============================================================================
# dont_use.tcl : barred cells and tool settings for repair steps
# ============================================================================

# The floorplan, detailed placement, clock tree and global route steps
# repair timing without setting the barred cells themselves; the platform
# bars the small xp cells for routability, and scan twins must not come back
# as plain flip-flops.
set_dont_use $::env(DONT_USE_CELLS)

# The layout tool's own settings, which the make include names
source $::env(LAYOUT_SETTINGS)
