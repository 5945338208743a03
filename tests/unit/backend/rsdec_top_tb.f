// ---------------------------------------------------------------------------
// rsdec_top_tb.f  Files of the top-level smoke testbench
// ---------------------------------------------------------------------------

+define+FUNCTIONAL
../../../rtl/rsdec_pkg.sv
../../../rtl/rsdec_rev_base_pkg.sv
../../../rtl/rsdec.sv
../../../rtl/rsdec_apb.sv
../../../rtl/rsdec_chien.sv
../../../rtl/rsdec_chien_lane.sv
../../../rtl/rsdec_clock_gate.sv
../../../rtl/rsdec_core_regs.sv
../../../rtl/rsdec_gf_inverse.sv
../../../rtl/rsdec_input.sv
../../../rtl/rsdec_kes_array.sv
../../../rtl/rsdec_kes_cell.sv
../../../rtl/rsdec_list_port.sv
../../../rtl/rsdec_locator.sv
../../../rtl/rsdec_output.sv
../../../rtl/rsdec_passthrough.sv
../../../rtl/rsdec_ranker.sv
../../../rtl/rsdec_reset_sync.sv
../../../rtl/rsdec_ring_port.sv
../../../rtl/rsdec_seq_context.sv
../../../rtl/rsdec_seq_queue.sv
../../../rtl/rsdec_sequencer.sv
../../../rtl/rsdec_sram_1p_256x16.sv
../../../rtl/rsdec_sram_2p_256x16.sv
../../../rtl/rsdec_sram_2p_256x32.sv
../../../rtl/rsdec_sync.sv
../../../rtl/rsdec_syndrome.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rsdec_top_tb.sv
