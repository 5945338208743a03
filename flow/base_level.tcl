# ---------------------------------------------------------------------------
# base_level.tcl  Settings of the base revision's level from RTL
# ---------------------------------------------------------------------------

# Final stage
# On sign-off's slow-corner wires the reset pins of data ring capture
# registers, tied through a chain of small buffers across the macro rows,
# saw a slew of 2.72 ns against 2.51 ns, which the route stage's repair on
# the nominal extraction did not see. The final stage therefore repairs on
# the corners' wires, as the grade levels do.
set routed_corner_repair 1
