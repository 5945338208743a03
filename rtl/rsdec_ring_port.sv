// ---------------------------------------------------------------------------
// rsdec_ring_port.sv  Ring read port arbiter for output and sequencer
// ---------------------------------------------------------------------------

module rsdec_ring_port (
  input  logic             clk,
  input  logic             rst_n,

  // Output reads, data and reliability together
  input  logic             out_rd_valid,
  input  logic [1:0]       out_rd_macro,
  input  logic [7:0]       out_rd_addr,
  output logic             out_rd_data_valid,
  output logic [31:0]      out_rd_data,
  output logic [15:0]      out_rd_rel,

  // Sequencer syndrome reads, data macros only
  input  logic             synd_rd_valid,
  output logic             synd_rd_ready,
  input  logic [1:0]       synd_rd_macro,
  input  logic [7:0]       synd_rd_addr,
  output logic             synd_rd_data_valid,
  output logic [31:0]      synd_rd_data,

  // Ring macros, port B
  output logic [3:0]       data_read_enable,
  output logic [3:0][7:0]  data_read_addr,
  input  logic [3:0][31:0] data_read_data,
  output logic [3:0]       rel_read_enable,
  output logic [3:0][7:0]  rel_read_addr,
  input  logic [3:0][15:0] rel_read_data
);

  // ---------------------------------------------------------------------------
  // Output first on each macro
  // ---------------------------------------------------------------------------

  logic [3:0] out_grant;
  logic [3:0] synd_grant;

  always_comb
    for (int m = 0; m < 4; m++) begin
      out_grant[m]  = out_rd_valid && out_rd_macro == 2'(m);
      synd_grant[m] = synd_rd_valid && synd_rd_macro == 2'(m) && !out_grant[m];
    end

  assign synd_rd_ready = synd_grant[synd_rd_macro];

  always_comb
    for (int m = 0; m < 4; m++) begin
      data_read_enable[m] = out_grant[m] || synd_grant[m];
      data_read_addr[m]   = out_grant[m] ? out_rd_addr : synd_rd_addr;
      rel_read_enable[m]  = out_grant[m];
      rel_read_addr[m]    = out_rd_addr;
    end

  // ---------------------------------------------------------------------------
  // Read return, two cycles after the grant
  // ---------------------------------------------------------------------------

  logic [1:0]      out_pending;
  logic [1:0][1:0] out_pending_macro;
  logic [1:0]      synd_pending;
  logic [1:0][1:0] synd_pending_macro;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_pending        <= '0;
      out_pending_macro  <= '0;
      synd_pending       <= '0;
      synd_pending_macro <= '0;
    end else begin
      out_pending        <= {out_pending[0], out_rd_valid};
      out_pending_macro  <= {out_pending_macro[0], out_rd_macro};
      synd_pending       <= {synd_pending[0], synd_rd_valid && synd_rd_ready};
      synd_pending_macro <= {synd_pending_macro[0], synd_rd_macro};
    end

  assign out_rd_data_valid  = out_pending[1];
  assign out_rd_data        = data_read_data[out_pending_macro[1]];
  assign out_rd_rel         = rel_read_data[out_pending_macro[1]];
  assign synd_rd_data_valid = synd_pending[1];
  assign synd_rd_data       = data_read_data[synd_pending_macro[1]];

endmodule
