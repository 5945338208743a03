// ---------------------------------------------------------------------------
// rsdec_kes_cell.sv  RiBM processing element
// ---------------------------------------------------------------------------

module rsdec_kes_cell
  import rsdec_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic       erasure,
  input  logic [7:0] load_value,
  input  logic [7:0] delta_next,
  input  logic [7:0] discrepancy,
  input  logic [7:0] gamma,
  input  logic       select,
  output logic [7:0] delta,
  output logic       nonzero
);

  logic [7:0] theta;
  logic [7:0] scaled;
  logic [7:0] update;
  logic [7:0] sum;

  // Products and sum
  // The broadcast operands enter the multipliers on the side without the
  // reduction network, so that network works on local values while the
  // broadcast is still travelling.
  assign scaled = gf_mul(delta_next, gamma);
  assign update = gf_mul(theta, discrepancy);
  assign sum    = scaled ^ update;

  // Step registers
  // Theta follows delta through load and erasure steps. The second
  // multiplier therefore sees the cell's own delta in an erasure step, and
  // theta equals delta when the error phase begins. The test of delta for
  // zero is registered with it, so that the degree check outside the array
  // starts from a flop in every cell.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      delta   <= '0;
      nonzero <= 1'b0;
      theta   <= '0;
    end else if (load) begin
      delta   <= load_value;
      nonzero <= load_value != '0;
      theta   <= load_value;
    end else begin
      delta   <= sum;
      nonzero <= sum != '0;
      if (erasure)
        theta <= sum;
      else if (select)
        theta <= delta_next;
    end

endmodule
