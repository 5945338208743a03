// ---------------------------------------------------------------------------
// rsdec_frontend_check_pkg.sv  Reference computations for frontend testbenches
// ---------------------------------------------------------------------------

package rsdec_frontend_check_pkg;

  // ---------------------------------------------------------------------------
  // GF(2^8) by log and antilog tables
  // ---------------------------------------------------------------------------

  function automatic byte unsigned antilog(input int exponent);
    int value;
    value = 1;
    for (int step = 0; step < exponent % 255; step++) begin
      value = value << 1;
      if ((value & 'h100) != 0)
        value = value ^ 'h11d;
    end
    return byte'(value);
  endfunction

  function automatic int discrete_log(input byte unsigned value);
    for (int exponent = 0; exponent < 255; exponent++)
      if (antilog(exponent) == value)
        return exponent;
    return -1;
  endfunction

  // Table lookups built once
  class field;
    static byte unsigned exp_table[0:509];
    static int          log_table[0:255];
    static bit          built = 0;

    static function void build();
      if (built)
        return;
      for (int exponent = 0; exponent < 510; exponent++)
        exp_table[exponent] = antilog(exponent % 255);
      log_table[0] = -1;
      for (int exponent = 0; exponent < 255; exponent++)
        log_table[exp_table[exponent]] = exponent;
      built = 1;
    endfunction

    static function byte unsigned mul(input byte unsigned a, input byte unsigned b);
      build();
      if (a == 0 || b == 0)
        return 0;
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    static function byte unsigned power(input int exponent);
      build();
      return exp_table[((exponent % 255) + 255) % 255];
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Code and syndromes
  // ---------------------------------------------------------------------------

  // Stream index j carries the coefficient of x^(239 - j).
  function automatic void syndromes_of(input byte unsigned symbols[240],
                                       output byte unsigned syndromes[16]);
    for (int i = 0; i < 16; i++) begin
      syndromes[i] = 0;
      for (int j = 0; j < 240; j++)
        syndromes[i] ^= field::mul(symbols[j], field::power((i + 1) * (239 - j)));
    end
  endfunction

  // Systematic encoder, generator roots alpha^1 to alpha^16
  function automatic void encode(inout byte unsigned symbols[240]);
    byte unsigned generator[17];
    byte unsigned remainder[16];
    byte unsigned feedback;

    generator = '{default: 0};
    generator[0] = 1;
    for (int root = 1; root <= 16; root++)
      for (int d = root; d >= 0; d--)
        generator[d] = (d > 0 ? generator[d - 1] : 8'd0)
                     ^ field::mul(generator[d], field::power(root));

    remainder = '{default: 0};
    for (int j = 0; j < 224; j++) begin
      feedback = symbols[j] ^ remainder[15];
      for (int d = 15; d > 0; d--)
        remainder[d] = remainder[d - 1] ^ field::mul(feedback, generator[d]);
      remainder[0] = field::mul(feedback, generator[0]);
    end
    for (int d = 0; d < 16; d++)
      symbols[239 - d] = remainder[d];
  endfunction

  // ---------------------------------------------------------------------------
  // Ranked list
  // ---------------------------------------------------------------------------

  // The 16 least reliable positions ordered by (code, position)
  function automatic void rank_of(input byte unsigned rels[240],
                                  output byte unsigned positions[16],
                                  output byte unsigned ranked_rels[16]);
    int count;
    count = 0;
    for (int code = 0; code < 16 && count < 16; code++)
      for (int j = 0; j < 240 && count < 16; j++)
        if (int'(rels[j]) == code) begin
          positions[count]   = byte'(j);
          ranked_rels[count] = byte'(code);
          count++;
        end
  endfunction

  // Only received symbols count, never those filled in for missing beats.
  function automatic int certain_erasures(input byte unsigned rels[240], input int received);
    int count;
    count = 0;
    for (int j = 0; j < received; j++)
      if (rels[j] == 0)
        count++;
    return count > 16 ? 17 : count;
  endfunction

endpackage
