// ---------------------------------------------------------------------------
// rsdec_passthrough_tb.f  Sources of the pass-through testbench
// ---------------------------------------------------------------------------

../../../rtl/rsdec_passthrough.sv
rsdec_passthrough_tb.sv
