# ---------------------------------------------------------------------------
# settings.tcl  Spare cell modules of the tape-out levels
# ---------------------------------------------------------------------------

# Module grid
# A square grid of pitch reach * sqrt(2) leaves no row point farther than
# the reach from a module. Registers of the control units get modules at
# the shorter reach below, since a change there is the most likely.
set spare_reach         100.0
set spare_control_reach  85.0
set spare_sample_step    10.0
set spare_control_units {u_sequencer.* u_core_regs.* u_apb.* u_input.* u_output.*}
set spare_control_skip  {u_sequencer.u_array.* u_sequencer.u_locator.* u_sequencer.g_context* u_sequencer.u_queue.*
                         u_input.u_ranker.* u_input.u_syndrome.*}

# Module contents, by instance suffix
set spare_cells {
  inv_0   sg13g2_inv_1       inv_1   sg13g2_inv_1
  nand2_0 sg13g2_nand2_1     nand2_1 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1      nor2_1  sg13g2_nor2_1
  and2    sg13g2_and2_1      or2     sg13g2_or2_1
  mux2    sg13g2_mux2_1      xor2    sg13g2_xor2_1
  buf     sg13g2_buf_4       flop    sg13g2_sdfrbpq_1
  diode_0 sg13g2_antennanp   diode_1 sg13g2_antennanp
}

# Tie cells and their loads, at most 8 each as the Liberty fanout limit
# asks. The flop's reset is held inactive.
set spare_ties {
  tie_hi   sg13g2_tiehi L_HI {flop/RESET_B and2/A and2/B nand2_0/A nand2_0/B nand2_1/A nand2_1/B buf/A}
  tie_lo_0 sg13g2_tielo L_LO {inv_0/A inv_1/A nor2_0/A nor2_0/B nor2_1/A nor2_1/B or2/A or2/B}
  tie_lo_1 sg13g2_tielo L_LO {mux2/A0 mux2/A1 mux2/S xor2/A xor2/B flop/D flop/SCD flop/SCE}
}
