// ---------------------------------------------------------------------------
// rsdec_kes_array.sv  Key-equation array of 25 RiBM cells
// ---------------------------------------------------------------------------

module rsdec_kes_array
  import rsdec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Step command
  input  logic                        load,
  input  logic                        load_phase,
  input  logic                        erasure,
  input  logic                        error,
  input  logic [PARITY-1:0][7:0]      load_delta,
  input  logic                        top_one,
  input  logic [7:0]                  locator,

  // Array contents
  output logic [ARRAY_CELLS-1:0][7:0] delta,
  output logic [ARRAY_CELLS-1:0]      nonzero,
  output logic signed [5:0]           k
);

  localparam int TOP = ARRAY_CELLS - 1;

  logic       array_clk;
  logic       step;
  logic [7:0] gamma;
  logic [7:0] discrepancy;
  logic       select;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // The load command, which comes late in its cycle, only opens the clock.
  // The registers take the load values by load_phase, a level that is high
  // in every cycle where a step can only be a load.
  assign step = load | erasure | error;

  rsdec_clock_gate u_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  // ---------------------------------------------------------------------------
  // Control: gamma and k
  // ---------------------------------------------------------------------------

  assign select = delta[0] != 8'd0 && !k[5];

  always_ff @(posedge array_clk or negedge rst_n)
    if (!rst_n) begin
      gamma <= 8'd1;
      k     <= '0;
    end else if (load_phase) begin
      gamma <= 8'd1;
      k     <= '0;
    end else if (error) begin
      if (select) begin
        gamma <= delta[0];
        k     <= -k - 6'sd1;
      end else begin
        k     <= k + 6'sd1;
      end
    end

  // Erasure steps put the locator X on the discrepancy lines. Gamma stays 1
  // from the load until the first error step.
  assign discrepancy = erasure ? locator : delta[0];

  // ---------------------------------------------------------------------------
  // Cells
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < ARRAY_CELLS; i++) begin : g_cell
    logic [7:0] load_value;
    logic [7:0] delta_next;

    if (i < PARITY) begin : g_syndrome
      assign load_value = load_delta[i];
    end else if (i < TOP) begin : g_zero
      assign load_value = 8'd0;
    end else begin : g_top
      assign load_value = {7'd0, top_one};
    end

    // The top cell takes the 1 of the locator from above in the last
    // erasure step, or in the load when a trial has no erasure.
    if (i < TOP) begin : g_link
      assign delta_next = delta[i + 1];
    end else begin : g_end
      assign delta_next = {7'd0, top_one};
    end

    rsdec_kes_cell u_cell (
      .clk         (array_clk),
      .rst_n       (rst_n),
      .load        (load_phase),
      .erasure     (erasure),
      .load_value  (load_value),
      .delta_next  (delta_next),
      .discrepancy (discrepancy),
      .gamma       (gamma),
      .select      (select),
      .delta       (delta[i]),
      .nonzero     (nonzero[i])
    );
  end

endmodule
