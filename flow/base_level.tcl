# ---------------------------------------------------------------------------
# base_level.tcl  Settings of the levels from RTL, rsdec and rsdec_final
# ---------------------------------------------------------------------------

# Final stage
# On sign-off's slow-corner wires the reset pins of data ring capture
# registers, tied through a chain of small buffers across the macro rows,
# saw a slew of 2.72 ns against 2.51 ns, which the route stage's repair on
# the nominal extraction did not see. In the final revision hold at the fast
# corner's wires stayed 0.042 ns, under the flow's margin of 0.05 ns, so ECO 1
# on that layout padded some 280 input paths besides its own. The final stage
# therefore repairs on the corners' wires, as the grade levels do.
set routed_corner_repair 1
