# ============================================================================
# cts_prepare.tcl  Clock wire values for the tree builder
# ============================================================================
# The platform prices clock wires at 51 ohm/um, an average over all layers.
# The trunks run on M5 (19 ohm/um), so the tree is sized for that.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
