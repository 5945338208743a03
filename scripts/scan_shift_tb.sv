// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Pattern shift through the eight scan chains
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS       = 8;
  localparam int MAX_SAMPLES  = 65536;
  localparam int REPORT_LIMIT = 4;

  // ---------------------------------------------------------------------------
  // Pattern files
  // ---------------------------------------------------------------------------
  // Stimulus line k holds scan_in for shift cycle k. Expected line k holds
  // {care[7:0], value[7:0]} for scan_out sampled before the edge of cycle k.
  logic [7:0]  stimulus [MAX_SAMPLES];
  logic [15:0] expected [MAX_SAMPLES];
  string       stimulus_path;
  string       expected_path;
  int          samples;
  real         period_ns;

  // ---------------------------------------------------------------------------
  // Design in shift
  // ---------------------------------------------------------------------------
  logic         clk        = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;
  logic         in_ready;
  logic         out_valid;
  logic [31:0]  out_data;
  logic [15:0]  out_rel;
  logic         out_sop;
  logic         out_eop;
  logic [15:0]  out_status;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [143:0] pt_out_data;

  // The tester drives the three clock ports together and holds every reset
  // port released, so that test_mode keeps each flop out of reset.
  rsdec dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_data     (32'd0),
    .in_rel      (16'd0),
    .in_sop      (1'b0),
    .in_eop      (1'b0),
    .out_valid   (out_valid),
    .out_ready   (1'b0),
    .out_data    (out_data),
    .out_rel     (out_rel),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_status  (out_status),
    .pclk        (clk),
    .presetn     (1'b1),
    .apb_addr    (8'd0),
    .apb_sel     (1'b0),
    .apb_enable  (1'b0),
    .apb_write   (1'b0),
    .apb_wdata   (32'd0),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .pt_clk      (clk),
    .pt_rst_n    (1'b1),
    .pt_in_data  (144'd0),
    .pt_out_data (pt_out_data),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  int mismatches [CHAINS];
  int first_known [CHAINS];

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)
        || !$value$plusargs("expected=%s", expected_path)
        || !$value$plusargs("samples=%d", samples)
        || !$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "scan_shift: +stimulus, +expected, +samples and +period_ns are needed");
    if (samples < 1 || samples > MAX_SAMPLES)
      $fatal(1, "scan_shift: %0d samples out of range", samples);
    $readmemh(stimulus_path, stimulus, 0, samples - 1);
    $readmemh(expected_path, expected, 0, samples - 1);
    if ($isunknown(stimulus[samples - 1]) || $isunknown(expected[samples - 1]))
      $fatal(1, "scan_shift: pattern files hold fewer than %0d lines", samples);

    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain]  = 0;
      first_known[chain] = -1;
    end

    // Each sample is taken half a period after an edge, where the design
    // has settled, and the next input bit is set there too.
    #(period_ns / 2.0);
    for (int sample = 0; sample < samples; sample++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = sample;
        if (expected[sample][8 + chain] && scan_out[chain] !== expected[sample][chain]) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT)
            $display("scan_shift: chain %0d sample %0d gave %b, expected %b",
                     chain, sample, scan_out[chain], expected[sample][chain]);
        end
      end
      scan_in = stimulus[sample];
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift: chain %0d mismatches %0d first_known %0d",
               chain, mismatches[chain], first_known[chain]);
    if (mismatches.sum() != 0)
      $error("SCAN_SHIFT FAIL");
    else
      $display("SCAN_SHIFT PASS");
    $finish;
  end

endmodule
