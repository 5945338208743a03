// ---------------------------------------------------------------------------
// rsdec_locator.sv  Erasure locators and Psi formation
// ---------------------------------------------------------------------------

module rsdec_locator
  import rsdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Erasure locator of each context
  input  logic [1:0]             clear,
  input  logic                   extend,
  input  logic                   active,
  input  logic [3:0]             select,
  input  logic [7:0]             operand,

  // Psi = sigma * Gamma
  input  logic                   psi_clear,
  input  logic                   psi_load,
  input  logic [PARITY:0][7:0]   psi_value,
  input  logic                   psi_step,
  output logic [PARITY:0][7:0]   psi_next
);

  // Coefficient 0 of every erasure locator is 1 and is not stored.
  logic [1:0][PARITY:1][7:0] erasure_locator;
  logic [PARITY:1][7:0]      coefficient;
  logic [PARITY:0][7:0]      product;
  logic [PARITY:0][7:0]      psi;

  // ---------------------------------------------------------------------------
  // Shared multipliers
  // ---------------------------------------------------------------------------

  // The operand is the new locator X while a context is extended and
  // coefficient sigma_j of the error locator while Psi is formed. Each copy
  // of the active context in select picks a quarter of the coefficients,
  // so that no single flop drives the whole select.
  for (genvar m = 1; m <= PARITY; m++) begin : g_coefficient
    assign coefficient[m] = erasure_locator[select[(m - 1) * 4 / PARITY]][m];
  end

  assign product[0] = operand;

  for (genvar m = 1; m <= PARITY; m++) begin : g_product
    assign product[m] = gf_mul(coefficient[m], operand);
  end

  // ---------------------------------------------------------------------------
  // Gamma <- Gamma * (1 + X x)
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic                 locator_clk;
    logic                 write;
    logic [PARITY:1][7:0] stored;

    assign write = clear[c] || (extend && active == 1'(c));

    rsdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (locator_clk)
    );

    always_ff @(posedge locator_clk or negedge rst_n)
      if (!rst_n)
        stored <= '0;
      else if (clear[c])
        stored <= '0;
      else
        for (int m = 1; m <= PARITY; m++)
          stored[m] <= stored[m] ^ product[m - 1];

    assign erasure_locator[c] = stored;
  end

  // ---------------------------------------------------------------------------
  // Psi <- x Psi + sigma_j Gamma, highest sigma coefficient first
  // ---------------------------------------------------------------------------

  logic psi_clk;

  // Without erasures Psi is sigma as loaded. Otherwise the register holds
  // the partial sum, and the last step goes out without being stored.
  always_comb
    if (psi_clear) begin
      psi_next = '0;
    end else if (psi_load) begin
      psi_next = psi_value;
    end else begin
      psi_next[0] = product[0];
      for (int m = 1; m <= PARITY; m++)
        psi_next[m] = psi[m - 1] ^ product[m];
    end

  rsdec_clock_gate u_psi_gate (
    .clk         (clk),
    .enable      (psi_clear | psi_step),
    .test_enable (scan_en),
    .gated_clk   (psi_clk)
  );

  always_ff @(posedge psi_clk or negedge rst_n)
    if (!rst_n)
      psi <= '0;
    else
      psi <= psi_next;

endmodule
