// ---------------------------------------------------------------------------
// lint.vlt  Lint waivers for the Chien unit
// ---------------------------------------------------------------------------

`verilator_config

// Package constants serve other units
lint_off -rule UNUSEDPARAM -file "*/rsdec_pkg.sv"

// The output applies corrections under correct_enable; this unit writes them always
lint_off -rule UNUSEDSIGNAL -file "*/rsdec_chien.sv" -match "*correct_enable*"
