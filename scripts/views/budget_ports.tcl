# ---------------------------------------------------------------------------
# budget_ports.tcl  Port timing of the routed block at its budgets
# ---------------------------------------------------------------------------

# One corner and one mode, with the mode's constraints as the views give
# them, so that each port's slack is measured against the specification's
# budget. Two tables, as in block_ports.tcl: first as the router's timer
# times by default, with a gate's inputs that carry one signal switching
# together, then with those inputs one by one, as OpenSTA times.

source scripts/views/load.tcl
source scripts/views/ports.tcl

set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)

read_corner_liberty $corner
read_db $build/6_final.odb
read_spef $parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $views/${top}_$mode.sdc

write_port_slacks $::env(VIEWS_PORTS) $corner
source $::env(VIEWS_SINGLE_TCL)
write_port_slacks $::env(VIEWS_PORTS_SINGLE) $corner
