`verilator_config

// ---------------------------------------------------------------------------
// lint.vlt  Lint waivers of the back-end units
// ---------------------------------------------------------------------------

// Package constants serve other units
lint_off -rule UNUSEDPARAM -file "*/rsdec_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/rsdec_rev_*_pkg.sv"

// Both revision files declare the one package rsdec_rev_pkg
lint_off -rule DECLFILENAME -file "*/rsdec_rev_*_pkg.sv"

// Kit cell and memory models
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"

// CONTROL uses bits 7:4 and 0 of the write data
lint_off -rule UNUSEDSIGNAL -file "*/rsdec_apb.sv" -match "*apb_wdata*"

// Scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/rsdec.sv" -match "*scan_in*"

// Assertions are disabled in reset, which also resets the flops asynchronously
lint_off -rule SYNCASYNCNET -file "*/rsdec_output.sv" -match "*rst_n*"
