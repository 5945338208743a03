// ---------------------------------------------------------------------------
// rsdec_passthrough.sv  Two-stage buffer manager bus pipeline
// ---------------------------------------------------------------------------

module rsdec_passthrough (
  input  logic         pt_clk,
  input  logic         pt_west_rst_n_sync,
  input  logic         pt_east_rst_n_sync,
  input  logic [143:0] pt_in_data,
  output logic [143:0] pt_out_data
);

  logic [143:0] west_data;
  logic [143:0] east_data;

  // West column register
  always_ff @(posedge pt_clk or negedge pt_west_rst_n_sync)
    if (!pt_west_rst_n_sync)
      west_data <= '0;
    else
      west_data <= pt_in_data;

  // East column register
  always_ff @(posedge pt_clk or negedge pt_east_rst_n_sync)
    if (!pt_east_rst_n_sync)
      east_data <= '0;
    else
      east_data <= west_data;

  assign pt_out_data = east_data;

endmodule
