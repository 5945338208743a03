// ---------------------------------------------------------------------------
// rsdec_input_final_tb.f  Sources of the input testbench, final revision
// ---------------------------------------------------------------------------

../../../rtl/rsdec_pkg.sv
../../../rtl/rsdec_rev_final_pkg.sv
../../../rtl/rsdec_syndrome.sv
../../../rtl/rsdec_ranker.sv
../../../rtl/rsdec_input.sv
rsdec_clock_gate_model.sv
rsdec_frontend_check_pkg.sv
rsdec_input_tb.sv
