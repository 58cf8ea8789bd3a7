# ============================================================================
# cts_setup.tcl : clock wire estimate before the tree
# ============================================================================

source [file join [file dirname [info script]] dont_use.tcl]

# The tree is routed on M4 to M6, so its wires are estimated on M5 rather
# than by the platform's clock average, which is nearly three times as
# resistive.
set_wire_rc -clock -layer M5

# The SRAM clock pins stay on the net, because the tree builder gives each
# its own leaf of the register tree and balances it with the flip-flops.
# Taken off and hung on the nearest register leaf afterwards, they arrived
# 8 ps after the flip-flops and cost the channel 381 more hold buffers.
