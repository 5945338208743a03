// ---------------------------------------------------------------------------
// rsdec_syndrome_tb.sv  Syndrome unit against direct evaluation
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rsdec_syndrome_tb;

  import rsdec_frontend_check_pkg::*;

  localparam int CODEWORDS = 400;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             beat_valid = 1'b0;
  logic             beat_first = 1'b0;
  logic             beat_last = 1'b0;
  logic [31:0]      beat_data = '0;
  logic [15:0][7:0] syndromes;

  int passed = 0;
  int failed = 0;
  int changed_early = 0;

  always #3.57 clk = ~clk;

  rsdec_syndrome u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .syndromes  (syndromes)
  );

  // ---------------------------------------------------------------------------
  // Result check
  // ---------------------------------------------------------------------------

  // The result must appear one cycle after the last beat and stay until
  // the next last beat.
  logic [15:0][7:0] expected_queue[$];
  logic [15:0][7:0] current;
  logic             have_current = 1'b0;
  logic             last_taken = 1'b0;

  always @(posedge clk)
    last_taken <= rst_n && beat_valid && beat_last;

  always @(negedge clk)
    if (last_taken) begin
      current      = expected_queue.pop_front();
      have_current = 1'b1;
      if (syndromes === current) begin
        passed++;
      end else begin
        failed++;
        if (failed < 4)
          for (int i = 0; i < 16; i++)
            $display("MISMATCH codeword %0d S_%0d got %02x expected %02x",
                     passed + failed - 1, i, syndromes[i], current[i]);
      end
    end else if (have_current && syndromes !== current) begin
      changed_early++;
    end

  // ---------------------------------------------------------------------------
  // Stimulus, driven on the falling edge
  // ---------------------------------------------------------------------------

  task automatic send(input byte unsigned symbols[240], input int gap_percent);
    for (int b = 0; b < 60; b++) begin
      while ($urandom_range(99) < gap_percent) begin
        beat_valid = 1'b0;
        beat_first = 1'($urandom);
        beat_last  = 1'($urandom);
        beat_data  = $urandom;
        @(negedge clk);
      end
      beat_valid = 1'b1;
      beat_first = b == 0;
      beat_last  = b == 59;
      beat_data  = {symbols[4*b + 3], symbols[4*b + 2], symbols[4*b + 1], symbols[4*b]};
      @(negedge clk);
    end
    beat_valid = 1'b0;
  endtask

  initial begin
    byte unsigned     symbols[240];
    byte unsigned     expected[16];
    logic [15:0][7:0] packed_expected;
    int               error_position;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Zero word, then valid codewords, codewords with errors and noise
    for (int n = 0; n < CODEWORDS; n++) begin
      foreach (symbols[j])
        symbols[j] = n == 0 ? 8'd0 : byte'($urandom);
      if (n % 4 != 3)
        encode(symbols);
      if (n % 4 == 1)
        repeat ($urandom_range(1, 8)) begin
          error_position = $urandom_range(239);
          symbols[error_position] ^= byte'($urandom_range(1, 255));
        end

      syndromes_of(symbols, expected);
      if (n % 4 == 0 || n % 4 == 2)
        foreach (expected[i])
          if (expected[i] != 0)
            $fatal(1, "reference encoder gives a non-zero syndrome");
      foreach (expected[i])
        packed_expected[i] = expected[i];
      expected_queue.push_back(packed_expected);

      send(symbols, n < CODEWORDS / 2 ? 0 : 20);
    end

    repeat (4) @(negedge clk);
    $display("rsdec_syndrome_tb: %0d passed, %0d failed", passed, failed + changed_early);
    if (changed_early != 0)
      $display("result changed before the next last beat in %0d cycles", changed_early);
    if (failed != 0 || changed_early != 0 || passed != CODEWORDS)
      $fatal(1, "rsdec_syndrome_tb failed");
    $finish;
  end

endmodule
