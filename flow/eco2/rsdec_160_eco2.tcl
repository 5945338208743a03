# ---------------------------------------------------------------------------
# rsdec_160_eco2.tcl  ECO 2 nets of the base revision
# ---------------------------------------------------------------------------

# Nets of the spares level's routed netlist, found from the registers that
# they feed. The stage checks each against its drivers before the edit.
set failed_increment _04893_
set id_select        _04703_
