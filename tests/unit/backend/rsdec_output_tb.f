// ---------------------------------------------------------------------------
// rsdec_output_tb.f  Files of the output testbench
// ---------------------------------------------------------------------------

+define+FUNCTIONAL
../../../rtl/rsdec_pkg.sv
../../../rtl/rsdec_output.sv
../../../rtl/rsdec_list_port.sv
../../../rtl/rsdec_ring_port.sv
../../../rtl/rsdec_sram_1p_256x16.sv
../../../rtl/rsdec_sram_2p_256x16.sv
../../../rtl/rsdec_sram_2p_256x32.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rsdec_output_tb.sv
