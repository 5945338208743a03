# ---------------------------------------------------------------------------
# rsdec_final_160_eco2.tcl  ECO 2 nets of the final revision
# ---------------------------------------------------------------------------

# Nets of the spares level's routed netlist, found from the registers that
# they feed. The stage checks each against its drivers before the edit.
set failed_increment _07293_
set id_select        _07076_
