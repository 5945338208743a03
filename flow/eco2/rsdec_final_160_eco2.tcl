# ---------------------------------------------------------------------------
# rsdec_final_160_eco2.tcl  ECO 2 nets of the final revision
# ---------------------------------------------------------------------------

# Nets of the spares level's routed netlist, found from the registers that
# they feed. The stage checks each against its drivers before the edit.
# The ID select is the buffered copy at the read data gates, because the
# select gate's own output runs on Metal5 on this layout.
set failed_increment _06389_
set id_select        net15261
