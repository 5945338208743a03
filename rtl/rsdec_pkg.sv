// ---------------------------------------------------------------------------
// rsdec_pkg.sv  Decoder parameters and GF(2^8) arithmetic
// ---------------------------------------------------------------------------

package rsdec_pkg;

  // ---------------------------------------------------------------------------
  // Code and array sizes
  // ---------------------------------------------------------------------------
  localparam int SYMBOLS          = 240;
  localparam int PARITY           = 16;
  localparam int BEATS            = 60;
  localparam int RANKED           = 16;
  localparam int ARRAY_CELLS      = 25;
  localparam int ROOTS_PER_CYCLE  = 8;
  localparam int SLOTS            = 16;
  localparam int MAX_TRIAL        = 8;

  // ---------------------------------------------------------------------------
  // Descriptor words in a list-memory slot
  // ---------------------------------------------------------------------------
  localparam int WORD_POSITIONS   = 0;
  localparam int WORD_RELS        = 8;
  localparam int WORD_FLAGS       = 12;
  localparam int WORD_STATUS      = 13;
  localparam int WORD_CORRECTIONS = 16;

  // ---------------------------------------------------------------------------
  // Status word fields
  // ---------------------------------------------------------------------------
  localparam int STATUS_DECODED   = 0;
  localparam int STATUS_FRAMING   = 1;
  localparam int STATUS_TRIAL_LSB = 2;
  localparam int STATUS_COUNT_LSB = 6;
  localparam int STATUS_ERASE_LSB = 11;

  typedef logic [7:0] symbol_t;

  // ---------------------------------------------------------------------------
  // GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
  // ---------------------------------------------------------------------------
  function automatic symbol_t gf_mul(input symbol_t a, input symbol_t b);
    symbol_t product;
    symbol_t shifted;
    product = '0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  function automatic symbol_t gf_pow_alpha(input int exponent);
    symbol_t value;
    value = 8'h01;
    for (int step = 0; step < ((exponent % 255) + 255) % 255; step++)
      value = gf_mul(value, 8'h02);
    return value;
  endfunction

endpackage
