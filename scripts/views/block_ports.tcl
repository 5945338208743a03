# ---------------------------------------------------------------------------
# block_ports.tcl  Port timing of the routed block at one corner
# ---------------------------------------------------------------------------

# Two tables: the first as the router's timer times by default, which counts
# a gate's inputs that switch together and so matches the Liberty model that
# it writes; the second with those inputs timed one by one, as OpenSTA times
# the netlist and SPEF views. Their difference is the joint-input effect.

source scripts/views/load.tcl
source scripts/views/ports.tcl

set corner $::env(VIEWS_CORNER)

read_corner_liberty $corner
read_db $build/6_final.odb
read_spef $parasitics/$corner.spef
read_sdc $::env(VIEWS_BOUNDARY)

write_port_slacks $::env(VIEWS_PORTS) $corner
source $::env(VIEWS_SINGLE_TCL)
write_port_slacks $::env(VIEWS_PORTS_SINGLE) $corner
