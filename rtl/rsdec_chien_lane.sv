// ---------------------------------------------------------------------------
// rsdec_chien_lane.sv  Even and odd parts of Psi at one lane
// ---------------------------------------------------------------------------

module rsdec_chien_lane
  import rsdec_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic [PARITY:0][7:0] psi_scaled,
  output symbol_t              even,
  output symbol_t              odd
);

  // Lane LANE sits LANE positions after the first one of the cycle.
  function automatic logic [PARITY:0][7:0] lane_factors();
    symbol_t step;
    step            = gf_pow_alpha(LANE);
    lane_factors[0] = 8'h01;
    for (int i = 1; i <= PARITY; i++)
      lane_factors[i] = gf_mul(lane_factors[i - 1], step);
  endfunction

  localparam logic [PARITY:0][7:0] FACTOR = lane_factors();

  always_comb begin
    even = '0;
    odd  = '0;
    for (int i = 0; i <= PARITY; i += 2)
      even ^= gf_mul(psi_scaled[i], FACTOR[i]);
    for (int i = 1; i <= PARITY; i += 2)
      odd ^= gf_mul(psi_scaled[i], FACTOR[i]);
  end

endmodule
