// ---------------------------------------------------------------------------
// rsdec_seq_context.sv  Descriptor and saved array state of one codeword
// ---------------------------------------------------------------------------

module rsdec_seq_context
  import rsdec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Load from the hold register
  input  logic                    bypass,
  input  logic [PARITY-1:0][7:0]  hold_syndromes,
  input  logic [RANKED-1:0][7:0]  hold_positions,
  input  logic [RANKED-1:0][3:0]  hold_rels,
  input  logic [4:0]              hold_f0,
  input  logic                    hold_framing,

  // Load through the list and ring reads
  input  logic                    list_shift,
  input  logic                    list_flags,
  input  logic [15:0]             list_data,
  input  logic                    ring_shift,
  input  logic [31:0]             ring_data,

  // Array state after an erasure phase
  input  logic                    save,
  input  logic [PARITY-1:0][7:0]  save_delta,

  output logic [RANKED-1:0][7:0]  positions,
  output logic [RANKED-1:0][3:0]  rels,
  output logic [4:0]              f0,
  output logic                    framing,
  output logic [PARITY-1:0][7:0]  saved_delta
);

  localparam int WORDS = WORD_FLAGS;

  // Descriptor words 0 to 11 in list memory layout
  logic [WORDS-1:0][15:0] words;
  logic [WORDS-1:0][15:0] hold_words;
  logic                   descriptor_clk;
  logic                   state_clk;

  // ---------------------------------------------------------------------------
  // Flags, read first
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      f0      <= '0;
      framing <= 1'b0;
    end else if (bypass) begin
      f0      <= hold_f0;
      framing <= hold_framing;
    end else if (list_shift && list_flags) begin
      f0      <= list_data[4:0];
      framing <= list_data[5];
    end

  // ---------------------------------------------------------------------------
  // Ranked positions and codes
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int n = 0; n < RANKED / 2; n++)
      hold_words[WORD_POSITIONS + n] = {hold_positions[2*n + 1], hold_positions[2*n]};
    for (int q = 0; q < RANKED / 4; q++)
      hold_words[WORD_RELS + q] = {hold_rels[4*q + 3], hold_rels[4*q + 2],
                                   hold_rels[4*q + 1], hold_rels[4*q]};
  end

  rsdec_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (bypass | (list_shift & ~list_flags)),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  // Read data arrives in word order and shifts in from the top.
  always_ff @(posedge descriptor_clk or negedge rst_n)
    if (!rst_n)
      words <= '0;
    else if (bypass)
      words <= hold_words;
    else
      words <= {list_data, words[WORDS-1:1]};

  always_comb begin
    for (int n = 0; n < RANKED / 2; n++)
      {positions[2*n + 1], positions[2*n]} = words[WORD_POSITIONS + n];
    for (int q = 0; q < RANKED / 4; q++)
      {rels[4*q + 3], rels[4*q + 2], rels[4*q + 1], rels[4*q]} = words[WORD_RELS + q];
  end

  // ---------------------------------------------------------------------------
  // Syndromes, later the saved array state
  // ---------------------------------------------------------------------------

  rsdec_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (bypass | ring_shift | save),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n)
    if (!rst_n)
      saved_delta <= '0;
    else if (bypass)
      saved_delta <= hold_syndromes;
    else if (ring_shift)
      saved_delta <= {ring_data, saved_delta[PARITY-1:4]};
    else
      saved_delta <= save_delta;

endmodule
