// ---------------------------------------------------------------------------
// rsdec_rev_final_pkg.sv  Final revision settings
// ---------------------------------------------------------------------------

package rsdec_rev_pkg;

  // Reliability code 0 marks a certain erasure from a failed C1 row
  localparam bit FINAL = 1'b1;

endpackage
