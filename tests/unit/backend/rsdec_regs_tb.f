// ---------------------------------------------------------------------------
// rsdec_regs_tb.f  Files of the register testbench
// ---------------------------------------------------------------------------

../../../rtl/rsdec_pkg.sv
../../../rtl/rsdec_rev_base_pkg.sv
../../../rtl/rsdec_sync.sv
../../../rtl/rsdec_reset_sync.sv
../../../rtl/rsdec_clock_gate.sv
../../../rtl/rsdec_core_regs.sv
../../../rtl/rsdec_apb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rsdec_regs_tb.sv
