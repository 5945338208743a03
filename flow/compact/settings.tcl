# ---------------------------------------------------------------------------
# settings.tcl  Stage settings of the compact derivative
# ---------------------------------------------------------------------------

# Sourced by flow/setup.tcl for the compact levels only (doc/plan.rst,
# section 16). The base netlist fills about 70% of the rows in the slot,
# where release 1.0's filled 50%.

# Floorplan: the macro plan of the derivative, and the array fence at the
# density that the review allows until global route shows overflow in it
set floorplan_plan flow/compact/plan.tcl
set fence_density  0.65

# Placement: the target density lies above the rows' utilization after
# repair, spares and the tree, about 80%
set place_density  0.84
