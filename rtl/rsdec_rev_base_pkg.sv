// ---------------------------------------------------------------------------
// rsdec_rev_base_pkg.sv  Base revision settings
// ---------------------------------------------------------------------------

package rsdec_rev_pkg;

  // Reliability code 0 is an ordinary lowest reliability
  localparam bit FINAL = 1'b0;

endpackage
