# ---------------------------------------------------------------------------
# rsdec_final_160_eco2.tcl  ECO 2 nets of the final revision, run r29
# ---------------------------------------------------------------------------

# Nets of run r29's routed rsdec_final_160_spares (commit 99d1f43), where
# this file ran as flow/eco2/rsdec_final_160_eco2.tcl. The build and CI do not
# read it; the layout of run r30 takes flow/eco2/rsdec_final_160_eco2.tcl.
# Nets of the spares level's routed netlist, found from the registers that
# they feed. The stage checks each against its drivers before the edit.
set failed_increment _06389_
set id_select        _06196_
