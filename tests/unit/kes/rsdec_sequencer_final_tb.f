../../../rtl/rsdec_pkg.sv
../../../rtl/rsdec_rev_final_pkg.sv
../../../rtl/rsdec_kes_cell.sv
../../../rtl/rsdec_kes_array.sv
../../../rtl/rsdec_locator.sv
../../../rtl/rsdec_seq_context.sv
../../../rtl/rsdec_seq_queue.sv
../../../rtl/rsdec_sequencer.sv
rsdec_clock_gate.sv
rsdec_sequencer_tb.sv
