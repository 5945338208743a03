# ---------------------------------------------------------------------------
# level.tcl  Settings of the 160 MHz grade levels
# ---------------------------------------------------------------------------

# Reset trees
# Repair chained some 35 buffers behind the pass-through's reset bypass, and
# pt_rst_n missed its 7.142 ns bound in shift mode by 0.054 ns, so each reset
# net gets a tree by place that repair keeps, as in the compact levels.
source flow/compact/cells.tcl
set reset_fanout  8
set reset_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Final stage
# Route-stage repair reads the nominal extraction and left setup ends of the
# slow corner at 6.25 ns, so the final stage repairs on the corners' wires.
set routed_corner_repair 1
