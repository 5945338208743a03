// ---------------------------------------------------------------------------
// rsdec_kes_array_tb.sv  Key-equation array against the reference model
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rsdec_kes_array_tb;

  localparam int MAX_CASES = 4096;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                load = 1'b0;
  logic                erasure = 1'b0;
  logic                error = 1'b0;
  logic [15:0][7:0]    load_delta = '0;
  logic                top_one = 1'b0;
  logic [7:0]          locator = '0;
  logic [24:0][7:0]    delta;
  logic [24:0]         nonzero;
  logic signed [5:0]   k;

  logic [599:0]        cases [MAX_CASES];
  string               path;
  int                  count = 0;
  int                  passed = 0;
  int                  failed = 0;

  always #3.57 clk = ~clk;

  rsdec_kes_array u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .load       (load),
    .load_phase (!erasure && !error),
    .erasure    (erasure),
    .error      (error),
    .load_delta (load_delta),
    .top_one    (top_one),
    .locator    (locator),
    .delta      (delta),
    .nonzero    (nonzero),
    .k          (k)
  );

  // The registered zero test follows delta in every cycle.
  int nonzero_misses = 0;

  always @(negedge clk)
    if (rst_n)
      for (int i = 0; i < 25; i++)
        if (nonzero[i] !== (delta[i] != '0))
          nonzero_misses++;

  // Count from the first line, "// cases N"
  function automatic int header_count(input string file_path);
    int    handle;
    int    value;
    string line;
    handle = $fopen(file_path, "r");
    if (handle == 0)
      return 0;
    void'($fgets(line, handle));
    $fclose(handle);
    if ($sscanf(line, "// cases %d", value) != 1)
      return 0;
    return value;
  endfunction

  // Inputs change on the falling edge. Random idle cycles between steps
  // check that the gated registers hold.
  task automatic step_done();
    @(negedge clk);
    load    = 1'b0;
    erasure = 1'b0;
    error   = 1'b0;
    top_one = 1'b0;
    if ($urandom_range(3) == 0)
      repeat ($urandom_range(2, 1)) @(negedge clk);
  endtask

  task automatic run_case(input logic [599:0] vector);
    logic [15:0][7:0]  syndromes;
    logic [7:0]        erasures;
    logic [15:0][7:0]  locators;
    logic [15:0][7:0]  saved;
    logic [24:0][7:0]  expected;
    logic [7:0]        expected_k;
    bit                good;

    {syndromes, erasures, locators, saved, expected, expected_k} = vector;
    good = 1'b1;

    // Load
    load       = 1'b1;
    load_delta = syndromes;
    top_one    = erasures == 0;
    step_done();

    // Erasure phase
    for (int e = 0; e < int'(erasures); e++) begin
      erasure = 1'b1;
      locator = locators[e];
      top_one = e == int'(erasures) - 1;
      step_done();
    end
    if (delta[15:0] !== saved) begin
      good = 1'b0;
      $display("saved state differs: %h expected %h", delta[15:0], saved);
    end

    // Error phase
    for (int r = 0; r < 16 - int'(erasures); r++) begin
      error = 1'b1;
      step_done();
    end
    if (delta !== expected || k !== $signed(expected_k[5:0])) begin
      good = 1'b0;
      $display("array differs: %h k %0d expected %h k %0d", delta, k, expected,
               $signed(expected_k[5:0]));
    end

    if (good)
      passed++;
    else
      failed++;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", path))
      $fatal(1, "no +cases=FILE");
    count = header_count(path);
    if (count <= 0 || count > MAX_CASES)
      $fatal(1, "no cases in %s", path);
    $readmemh(path, cases, 0, count - 1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int i = 0; i < count; i++)
      run_case(cases[i]);

    $display("kes array: %0d cases", count);
    // A zero test that ever differs from delta counts as one more failure.
    if (nonzero_misses != 0) begin
      failed++;
      $display("zero test differs from delta in %0d cell cycles", nonzero_misses);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("kes array: %0d checks failed", failed);
    $finish;
  end

endmodule
