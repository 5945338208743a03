// ---------------------------------------------------------------------------
// rsdec_sram_1p_256x16.sv  Single-port 256x16 list memory
// ---------------------------------------------------------------------------

module rsdec_sram_1p_256x16 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [15:0] write_data,
  output logic [15:0] read_data
);

  logic        write_access;
  logic        read_access;
  logic [15:0] macro_read_data;

  assign write_access = enable & write;
  assign read_access  = enable & ~write;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_access),
    .A_REN       (read_access),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // The macro read access takes most of the cycle, so its output is
  // captured by a register placed beside the pins.
  always_ff @(posedge clk)
    read_data <= macro_read_data;

endmodule
