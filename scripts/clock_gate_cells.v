// ---------------------------------------------------------------------------
// clock_gate_cells.v  Kit clock gate cells for Liberty-built models
// ---------------------------------------------------------------------------

// Liberty gives these cells by a state table, which the model builder skips.
// The enable is latched while the clock is low, so that the gated edge
// follows the clock edge in the same time step as at the ungated flops.

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  SCE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_lgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or GATE)
    if (!CLK)
      enable_latched = GATE;

  assign GCLK = CLK & enable_latched;

endmodule
