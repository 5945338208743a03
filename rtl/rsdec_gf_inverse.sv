// ---------------------------------------------------------------------------
// rsdec_gf_inverse.sv  GF(2^8) inverse in the composite field
// ---------------------------------------------------------------------------

module rsdec_gf_inverse
  import rsdec_pkg::*;
(
  input  symbol_t value,
  output symbol_t inverse
);

  // The inverse is taken in GF((2^4)^2), with x^4 + x + 1 below and
  // y^2 + y + 8 above, where 0x21 is a root of x^8 + x^4 + x^3 + x^2 + 1.
  // Entry k of a basis change is the image of bit k. Zero maps to zero.
  localparam logic [7:0][7:0] TO_COMPOSITE = {8'h13, 8'h4f, 8'hc8, 8'h3d,
                                              8'h2b, 8'h47, 8'h21, 8'h01};
  localparam logic [7:0][7:0] TO_STANDARD  = {8'hb6, 8'hd2, 8'h03, 8'hcf,
                                              8'h44, 8'h99, 8'h4e, 8'h01};
  localparam logic [3:0]      LAMBDA       = 4'h8;

  // ---------------------------------------------------------------------------
  // GF(2^4) with x^4 + x + 1
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] nibble_mul(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] shifted;
    nibble_mul = '0;
    shifted    = a;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (b[bit_index])
        nibble_mul = nibble_mul ^ shifted;
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'h3 : 4'h0);
    end
  endfunction

  function automatic logic [3:0] nibble_inverse(input logic [3:0] a);
    nibble_inverse = '0;
    for (int candidate = 1; candidate < 16; candidate++)
      if (nibble_mul(a, 4'(candidate)) == 4'h1)
        nibble_inverse = 4'(candidate);
  endfunction

  localparam logic [15:0][3:0] NIBBLE_INVERSE = nibble_inverse_table();

  function automatic logic [15:0][3:0] nibble_inverse_table();
    for (int a = 0; a < 16; a++)
      nibble_inverse_table[a] = nibble_inverse(4'(a));
  endfunction

  function automatic symbol_t basis_change(input symbol_t a, input logic [7:0][7:0] columns);
    basis_change = '0;
    for (int k = 0; k < 8; k++)
      if (a[k])
        basis_change = basis_change ^ columns[k];
  endfunction

  // ---------------------------------------------------------------------------
  // (h y + l)^-1 = (h y + h + l) / (8 h^2 + h l + l^2)
  // ---------------------------------------------------------------------------

  symbol_t    composite;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;

  assign composite = basis_change(value, TO_COMPOSITE);
  assign high      = composite[7:4];
  assign low       = composite[3:0];

  assign norm         = nibble_mul(nibble_mul(high, high), LAMBDA)
                      ^ nibble_mul(high, low) ^ nibble_mul(low, low);
  assign norm_inverse = NIBBLE_INVERSE[norm];

  assign inverse = basis_change({nibble_mul(high, norm_inverse),
                                 nibble_mul(high ^ low, norm_inverse)}, TO_STANDARD);

endmodule
