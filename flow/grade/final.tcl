# ---------------------------------------------------------------------------
# final.tcl  Final-stage settings of the 160 MHz grade levels
# ---------------------------------------------------------------------------

# Route-stage repair reads the nominal extraction and left setup ends of the
# slow corner at 6.25 ns, so the final stage repairs on the corners' wires.
set routed_corner_repair 1
