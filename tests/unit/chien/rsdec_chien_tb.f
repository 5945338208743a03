../../../rtl/rsdec_pkg.sv
../../../rtl/rsdec_gf_inverse.sv
../../../rtl/rsdec_chien_lane.sv
../../../rtl/rsdec_chien.sv
rsdec_clock_gate.sv
rsdec_chien_tb.sv
