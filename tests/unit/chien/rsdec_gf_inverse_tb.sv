// ---------------------------------------------------------------------------
// rsdec_gf_inverse_tb.sv  Inverse table against the field product
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rsdec_gf_inverse_tb;

  import rsdec_pkg::*;

  symbol_t value;
  symbol_t inverse;
  int      passed = 0;
  int      failed = 0;

  rsdec_gf_inverse u_dut (
    .value   (value),
    .inverse (inverse)
  );

  initial begin
    for (int a = 0; a < 256; a++) begin
      value = 8'(a);
      #1;
      if (a == 0 ? inverse === 8'h00 : gf_mul(value, inverse) === 8'h01)
        passed++;
      else begin
        $display("MISS inverse of %h is %h", value, inverse);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "inverse table wrong");
    $finish;
  end

endmodule
