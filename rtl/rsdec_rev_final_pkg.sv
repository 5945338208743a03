// ---------------------------------------------------------------------------
// rsdec_rev_final_pkg.sv  Final revision settings
// ---------------------------------------------------------------------------

package rsdec_rev_pkg;

  // Reliability code 0 marks a certain erasure from a failed C1 row
  localparam bit FINAL = 1'b1;

  // Roots leaving the Chien search per cycle, and the correction queue.
  // A trial-0 codeword can carry sixteen certain erasures in two adjacent
  // search groups.
  localparam int VALUE_PATHS = 4;
  localparam int QUEUE_DEPTH = 16;

endpackage
