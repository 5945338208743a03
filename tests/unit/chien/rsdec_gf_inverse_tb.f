../../../rtl/rsdec_pkg.sv
../../../rtl/rsdec_gf_inverse.sv
rsdec_gf_inverse_tb.sv
