// ---------------------------------------------------------------------------
// rsdec_list_port_tb.f  Files of the list arbiter testbench
// ---------------------------------------------------------------------------

+define+FUNCTIONAL
../../../rtl/rsdec_list_port.sv
../../../rtl/rsdec_sram_1p_256x16.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rsdec_list_port_tb.sv
