// ---------------------------------------------------------------------------
// rsdec_top_tb.sv  Top-level elaboration and smoke run
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rsdec_top_tb;

  localparam int BEATS     = 60;
  localparam int CODEWORDS = 4;
  localparam int WATCHDOG  = 20000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic pt_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic pt_rst_n = 1'b0;

  always #3.57 clk = ~clk;
  always #10.0 pclk = ~pclk;
  always #3.012 pt_clk = ~pt_clk;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [31:0]  in_data = '0;
  logic [15:0]  in_rel = '0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [31:0]  out_data;
  logic [15:0]  out_rel;
  logic         out_sop;
  logic         out_eop;
  logic [15:0]  out_status;
  logic [7:0]   apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [143:0] pt_in_data = '0;
  logic [143:0] pt_out_data;
  logic [7:0]   scan_out;

  rsdec dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_rel      (in_rel),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_rel     (out_rel),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_status  (out_status),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .pt_clk      (pt_clk),
    .pt_rst_n    (pt_rst_n),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  int errors = 0;
  int cycle = 0;
  int last_input_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Codewords: the zero word with a few symbols changed, all of code 15
  // ---------------------------------------------------------------------------

  // Errors per codeword: none, one, four, eight
  int error_count [CODEWORDS] = '{0, 1, 4, 8};

  function automatic logic [7:0] sent_symbol(int word, int j);
    for (int e = 0; e < error_count[word]; e++)
      if (j == 7 + 29 * e + word)
        return 8'(60 + 17 * e + word);
    return 8'h00;
  endfunction

  task automatic send_codeword(int word);
    for (int b = 0; b < BEATS; b++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_sop   = b == 0;
      in_eop   = b == BEATS - 1;
      in_rel   = 16'hffff;
      for (int k = 0; k < 4; k++)
        in_data[8 * k +: 8] = sent_symbol(word, 4 * b + k);
      while (!in_ready)
        @(negedge clk);
    end
    last_input_cycle = cycle;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Output: every codeword decodes to the zero word
  // ---------------------------------------------------------------------------

  int beat = 0;
  int received = 0;
  int first_output_cycle [$];

  always @(posedge clk)
    if (rst_n && out_valid && out_ready) begin
      if (beat == 0)
        first_output_cycle.push_back(cycle);
      if (out_data !== 32'd0 || out_rel !== 16'hffff || out_sop !== (beat == 0)
          || out_eop !== (beat == BEATS - 1)) begin
        errors++;
        if (errors < 10)
          $display("codeword %0d beat %0d: data %h rel %h sop %b eop %b", received, beat,
                   out_data, out_rel, out_sop, out_eop);
      end
      if (beat == 0) begin
        $display("codeword %0d: status %h (decoded %b, trial %0d, corrections %0d, erasures %0d)",
                 received, out_status, out_status[0], out_status[5:2], out_status[10:6],
                 out_status[15:11]);
        if (out_status[0] !== 1'b1 || out_status[10:6] !== 5'(error_count[received])) begin
          errors++;
          $display("codeword %0d: status %h, expected decoded with %0d corrections", received,
                   out_status, error_count[received]);
        end
      end
      if (beat == BEATS - 1) begin
        beat = 0;
        received++;
      end else begin
        beat++;
      end
    end

  // No control output is unknown once the resets have acted
  int unknown_controls = 0;

  always @(posedge clk)
    if (cycle > 4 && (^{in_ready, out_valid, out_sop, out_eop} === 1'bx)) begin
      unknown_controls++;
      if (unknown_controls < 5)
        $display("cycle %0d: unknown control output", cycle);
    end

  always @(posedge pclk)
    if (cycle > 4 && (^{apb_ready, apb_slverr} === 1'bx)) begin
      unknown_controls++;
      if (unknown_controls < 5)
        $display("unknown APB control output");
    end

  // Decode progress, for the latency figure
  int verdict_cycle [$];
  int desc_done_cycle [$];

  always @(posedge clk) begin
    if (dut.verdict_valid)
      verdict_cycle.push_back(cycle);
    if (dut.desc_done)
      desc_done_cycle.push_back(cycle);
  end

  // Pass-through: exactly two pt_clk cycles
  logic [143:0] pt_history [3];

  int pt_cycles = 0;

  always @(posedge pt_clk) begin
    pt_history[2] <= pt_history[1];
    pt_history[1] <= pt_history[0];
    pt_history[0] <= pt_in_data;
    pt_cycles     <= pt_rst_n ? pt_cycles + 1 : 0;
    if (pt_cycles > 4 && pt_out_data !== pt_history[1]) begin
      errors++;
      $display("pass-through out %h, expected %h", pt_out_data, pt_history[1]);
    end
  end

  always @(negedge pt_clk)
    pt_in_data = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic apb_read(input logic [7:0] addr, output logic [31:0] value);
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_addr   = addr;
    apb_write  = 1'b0;
    @(negedge pclk);
    apb_enable = 1'b1;
    while (!apb_ready)
      @(negedge pclk);
    value = apb_rdata;
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    repeat (4) @(negedge pclk);
    presetn  = 1'b1;
    pt_rst_n = 1'b1;
    rst_n    = 1'b1;
    apb_read(8'h00, value);
    $display("ID %h", value);
    if (value !== {16'h5244, 7'd0, rsdec_rev_pkg::FINAL, 8'(rsdec_pkg::ROOTS_PER_CYCLE)}) begin
      errors++;
      $display("ID read wrong");
    end
    for (int word = 0; word < CODEWORDS; word++) begin
      send_codeword(word);
      wait (received == word + 1 || cycle > WATCHDOG);
      $display("codeword %0d: last input beat in cycle %0d, descriptor done %0d, verdict %0d, first output beat %0d",
               word, last_input_cycle, desc_done_cycle[word] - last_input_cycle,
               verdict_cycle[word] - last_input_cycle, first_output_cycle[word] - last_input_cycle);
    end
    repeat (20) @(negedge clk);
    apb_read(8'h10, value);
    $display("DECODED counter %0d", value);
    if (value !== CODEWORDS) begin
      errors++;
      $display("DECODED counter wrong");
    end
    if (errors == 0 && unknown_controls == 0 && received == CODEWORDS)
      $display("TOP PASS");
    else
      $error("TOP FAIL: %0d errors, %0d codewords received", errors, received);
    $finish;
  end

  initial begin
    #(WATCHDOG * 7.14ns);
    $error("TOP FAIL: watchdog, %0d codewords received", received);
    $finish;
  end

endmodule
