// ---------------------------------------------------------------------------
// rsdec_reset_sync.sv  Reset synchronizer with test bypass
// ---------------------------------------------------------------------------

module rsdec_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // Asynchronous assert, release after two clock edges
  always_ff @(posedge clk or negedge reset_in_n)
    if (!reset_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end

  // In test mode the port drives the reset pins directly, so that scan
  // shift and capture control them without a clock edge in between. The
  // choice is a kit multiplexer cell, so that no gate built in its place
  // can glitch a clear while an arm and the select change together.
  sg13g2_mux2_1 u_bypass (
    .A0 (second_stage),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
