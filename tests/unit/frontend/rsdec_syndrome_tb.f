// ---------------------------------------------------------------------------
// rsdec_syndrome_tb.f  Sources of the syndrome testbench
// ---------------------------------------------------------------------------

../../../rtl/rsdec_pkg.sv
../../../rtl/rsdec_rev_base_pkg.sv
../../../rtl/rsdec_syndrome.sv
rsdec_clock_gate_model.sv
rsdec_frontend_check_pkg.sv
rsdec_syndrome_tb.sv
