../../../rtl/rsdec_pkg.sv
../../../rtl/rsdec_kes_cell.sv
../../../rtl/rsdec_kes_array.sv
rsdec_clock_gate.sv
rsdec_kes_array_tb.sv
