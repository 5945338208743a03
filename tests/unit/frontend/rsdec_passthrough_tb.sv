// ---------------------------------------------------------------------------
// rsdec_passthrough_tb.sv  Pass-through latency and reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rsdec_passthrough_tb;

  logic         pt_clk = 1'b0;
  logic         pt_rst_n_sync = 1'b0;
  logic [143:0] pt_in_data = '0;
  logic [143:0] pt_out_data;

  int passed = 0;
  int failed = 0;

  always #3.012 pt_clk = ~pt_clk;

  // Both registers are released together, as from the one reset port.
  rsdec_passthrough u_dut (
    .pt_clk             (pt_clk),
    .pt_west_rst_n_sync (pt_rst_n_sync),
    .pt_east_rst_n_sync (pt_rst_n_sync),
    .pt_in_data         (pt_in_data),
    .pt_out_data        (pt_out_data)
  );

  // Input history, newest first, cleared by reset
  logic [143:0] history [3];

  task automatic compare(input logic [143:0] want);
    if (pt_out_data === want) begin
      passed++;
    end else begin
      failed++;
      if (failed < 6)
        $display("MISMATCH at %0t got %h expected %h", $time, pt_out_data, want);
    end
  endtask

  function automatic logic [143:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  endfunction

  initial begin
    history = '{default: '0};

    // Outputs stay zero in reset while the input moves
    repeat (5) begin
      @(negedge pt_clk);
      pt_in_data = random_word();
      #0.1;
      compare('0);
    end

    @(negedge pt_clk);
    pt_rst_n_sync = 1'b1;

    repeat (3000) begin
      @(posedge pt_clk);
      history[2] = history[1];
      history[1] = history[0];
      history[0] = pt_in_data;
      @(negedge pt_clk);
      compare(history[1]);
      pt_in_data = random_word();

      // Reset alone in mid-traffic
      if ($urandom_range(499) == 0) begin
        pt_rst_n_sync = 1'b0;
        #0.1;
        compare('0);
        repeat (3) begin
          @(negedge pt_clk);
          pt_in_data = random_word();
          compare('0);
        end
        history       = '{default: '0};
        pt_rst_n_sync = 1'b1;
      end
    end

    $display("rsdec_passthrough_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "rsdec_passthrough_tb failed");
    $finish;
  end

endmodule
