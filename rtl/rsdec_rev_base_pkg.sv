// ---------------------------------------------------------------------------
// rsdec_rev_base_pkg.sv  Base revision settings
// ---------------------------------------------------------------------------

package rsdec_rev_pkg;

  // Reliability code 0 is an ordinary lowest reliability
  localparam bit FINAL = 1'b0;

  // Roots leaving the Chien search per cycle, and the correction queue.
  // Trial-0 codewords have at most eight errors.
  localparam int VALUE_PATHS = 2;
  localparam int QUEUE_DEPTH = 8;

endpackage
