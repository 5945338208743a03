// ---------------------------------------------------------------------------
// rsdec_clock_gate.sv  Latch-based clock gate cell wrapper
// ---------------------------------------------------------------------------

module rsdec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated rather than written as a latch, so that
  // every simulator gives the flops behind it the enable of the low phase.
  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
