// ---------------------------------------------------------------------------
// rsdec_sram_tb.f  Sources of the memory wrapper testbench
// ---------------------------------------------------------------------------

../../../rtl/rsdec_sram_2p_256x32.sv
../../../rtl/rsdec_sram_2p_256x16.sv
../../../rtl/rsdec_sram_1p_256x16.sv
rsdec_sram_tb.sv
