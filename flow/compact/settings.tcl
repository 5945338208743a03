# ---------------------------------------------------------------------------
# settings.tcl  Stage settings of the compact derivative
# ---------------------------------------------------------------------------

# Sourced by flow/setup.tcl for the compact levels only (doc/plan.rst,
# section 16). The base netlist fills about 70% of the rows in the slot,
# where release 1.0's filled 50%.

# Floorplan: the macro plan of the derivative, and the array fence sized at
# 62% of the synthesized array, since placement's repair adds some 3% to
# its cells and the fence must stay under 65% (doc/plan.rst, section 16.4)
set floorplan_plan flow/compact/plan.tcl
set fence_density  0.62

# Placement: the target density lies above the rows' utilization after
# repair, spares and the tree, about 80%, and the spare modules stay where
# placement put them
set place_density  0.84
set spare_fixed    1

# Tie cells, reset trees and decap (doc/plan.rst, section 16.5)
source flow/compact/cells.tcl
set tie_fanout    8
set tie_span      25.0
set reset_fanout  8
set reset_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set free_share    0.15

# Final stage: limits and setup at the slow corner's extracted wires
set routed_corner_repair 1
