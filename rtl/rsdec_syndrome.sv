// ---------------------------------------------------------------------------
// rsdec_syndrome.sv  Syndromes S_0 to S_15, four symbols per cycle
// ---------------------------------------------------------------------------

module rsdec_syndrome
  import rsdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 beat_valid,
  input  logic                 beat_first,
  input  logic                 beat_last,
  input  logic [31:0]          beat_data,

  output logic [PARITY-1:0][7:0] syndromes
);

  logic                  accumulator_clk;
  logic                  result_clk;
  logic [PARITY-1:0][7:0] accumulator;
  logic [PARITY-1:0][7:0] accumulator_next;

  // Horner step over one beat
  // S_i = r(alpha^(i+1)) with the highest-degree symbol first, so each beat
  // multiplies the sum by beta^4 and adds its symbols weighted beta^3 to 1.
  for (genvar i = 0; i < PARITY; i++) begin : g_syndrome
    localparam symbol_t BETA_1 = gf_pow_alpha(i + 1);
    localparam symbol_t BETA_2 = gf_pow_alpha(2 * (i + 1));
    localparam symbol_t BETA_3 = gf_pow_alpha(3 * (i + 1));
    localparam symbol_t BETA_4 = gf_pow_alpha(4 * (i + 1));

    symbol_t carried;
    symbol_t beat_sum;

    assign carried  = beat_first ? 8'd0 : gf_mul(accumulator[i], BETA_4);
    assign beat_sum = gf_mul(beat_data[7:0],   BETA_3)
                    ^ gf_mul(beat_data[15:8],  BETA_2)
                    ^ gf_mul(beat_data[23:16], BETA_1)
                    ^ beat_data[31:24];

    assign accumulator_next[i] = carried ^ beat_sum;
  end

  // Accumulators
  rsdec_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n)
    if (!rst_n)
      accumulator <= '0;
    else
      accumulator <= accumulator_next;

  // Result of the last beat
  rsdec_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (beat_valid & beat_last),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n)
    if (!rst_n)
      syndromes <= '0;
    else
      syndromes <= accumulator_next;

endmodule
