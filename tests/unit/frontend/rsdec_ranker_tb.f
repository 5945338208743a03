// ---------------------------------------------------------------------------
// rsdec_ranker_tb.f  Sources of the ranker testbench
// ---------------------------------------------------------------------------

../../../rtl/rsdec_pkg.sv
../../../rtl/rsdec_rev_base_pkg.sv
../../../rtl/rsdec_ranker.sv
rsdec_clock_gate_model.sv
rsdec_frontend_check_pkg.sv
rsdec_ranker_tb.sv
