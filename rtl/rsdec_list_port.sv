// ---------------------------------------------------------------------------
// rsdec_list_port.sv  List memory arbiter for four requesters
// ---------------------------------------------------------------------------

module rsdec_list_port (
  input  logic             clk,
  input  logic             rst_n,

  // Output reads
  input  logic             out_rd_valid,
  output logic             out_rd_ready,
  input  logic             out_rd_macro,
  input  logic [7:0]       out_rd_addr,
  output logic             out_rd_data_valid,
  output logic [15:0]      out_rd_data,

  // Chien writes
  input  logic             chien_wr_valid,
  output logic             chien_wr_ready,
  input  logic             chien_wr_macro,
  input  logic [7:0]       chien_wr_addr,
  input  logic [15:0]      chien_wr_data,

  // Sequencer reads
  input  logic             seq_rd_valid,
  output logic             seq_rd_ready,
  input  logic             seq_rd_macro,
  input  logic [7:0]       seq_rd_addr,
  output logic             seq_rd_data_valid,
  output logic [15:0]      seq_rd_data,

  // Descriptor writes
  input  logic             desc_wr_valid,
  output logic             desc_wr_ready,
  input  logic             desc_wr_macro,
  input  logic [7:0]       desc_wr_addr,
  input  logic [15:0]      desc_wr_data,

  // List macros
  output logic [1:0]       list_enable,
  output logic [1:0]       list_write,
  output logic [1:0][7:0]  list_addr,
  output logic [1:0][15:0] list_write_data,
  input  logic [1:0][15:0] list_read_data
);

  // ---------------------------------------------------------------------------
  // Fixed priority per macro
  // ---------------------------------------------------------------------------

  logic [1:0] out_grant;
  logic [1:0] chien_grant;
  logic [1:0] seq_grant;
  logic [1:0] desc_grant;

  always_comb
    for (int m = 0; m < 2; m++) begin
      out_grant[m]   = out_rd_valid && out_rd_macro == 1'(m);
      seq_grant[m]   = seq_rd_valid && seq_rd_macro == 1'(m) && !out_grant[m];
      desc_grant[m]  = desc_wr_valid && desc_wr_macro == 1'(m)
                    && !out_grant[m] && !seq_grant[m];
      chien_grant[m] = chien_wr_valid && chien_wr_macro == 1'(m)
                    && !out_grant[m] && !seq_grant[m] && !desc_grant[m];
    end

  assign out_rd_ready   = out_grant[out_rd_macro];
  assign chien_wr_ready = chien_grant[chien_wr_macro];
  assign seq_rd_ready   = seq_grant[seq_rd_macro];
  assign desc_wr_ready  = desc_grant[desc_wr_macro];

  // Macro request
  always_comb
    for (int m = 0; m < 2; m++) begin
      list_enable[m]     = out_grant[m] || chien_grant[m] || seq_grant[m] || desc_grant[m];
      list_write[m]      = chien_grant[m] || desc_grant[m];
      list_write_data[m] = chien_grant[m] ? chien_wr_data : desc_wr_data;
      if (out_grant[m])
        list_addr[m] = out_rd_addr;
      else if (chien_grant[m])
        list_addr[m] = chien_wr_addr;
      else if (seq_grant[m])
        list_addr[m] = seq_rd_addr;
      else
        list_addr[m] = desc_wr_addr;
    end

  // ---------------------------------------------------------------------------
  // Read return, two cycles after the grant
  // ---------------------------------------------------------------------------

  logic [1:0] out_pending;
  logic [1:0] out_pending_macro;
  logic [1:0] seq_pending;
  logic [1:0] seq_pending_macro;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_pending       <= '0;
      out_pending_macro <= '0;
      seq_pending       <= '0;
      seq_pending_macro <= '0;
    end else begin
      out_pending       <= {out_pending[0], out_rd_valid && out_rd_ready};
      out_pending_macro <= {out_pending_macro[0], out_rd_macro};
      seq_pending       <= {seq_pending[0], seq_rd_valid && seq_rd_ready};
      seq_pending_macro <= {seq_pending_macro[0], seq_rd_macro};
    end

  assign out_rd_data_valid = out_pending[1];
  assign out_rd_data       = list_read_data[out_pending_macro[1]];
  assign seq_rd_data_valid = seq_pending[1];
  assign seq_rd_data       = list_read_data[seq_pending_macro[1]];

endmodule
