// ---------------------------------------------------------------------------
// rsdec_ranker_tb.sv  Ranker against a stable sort
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rsdec_ranker_tb;

  import rsdec_frontend_check_pkg::*;

  localparam int CODEWORDS = 600;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             beat_valid = 1'b0;
  logic             beat_first = 1'b0;
  logic             beat_last = 1'b0;
  logic [5:0]       beat_index = '0;
  logic [15:0]      beat_rel = '0;
  logic [15:0][7:0] ranked_positions;
  logic [15:0][3:0] ranked_rels;

  int passed = 0;
  int failed = 0;
  int changed_early = 0;

  always #3.57 clk = ~clk;

  rsdec_ranker u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_index       (beat_index),
    .beat_rel         (beat_rel),
    .ranked_positions (ranked_positions),
    .ranked_rels      (ranked_rels)
  );

  // ---------------------------------------------------------------------------
  // Result check, two cycles after the last beat
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0][7:0] positions;
    logic [15:0][3:0] rels;
  } ranking_t;

  ranking_t expected_queue[$];
  ranking_t current;
  logic     have_current = 1'b0;
  logic     last_taken = 1'b0;
  logic     result_due = 1'b0;

  always @(posedge clk) begin
    last_taken <= rst_n && beat_valid && beat_last;
    result_due <= last_taken;
  end

  always @(negedge clk)
    if (result_due) begin
      current      = expected_queue.pop_front();
      have_current = 1'b1;
      if (ranked_positions === current.positions && ranked_rels === current.rels) begin
        passed++;
      end else begin
        failed++;
        if (failed < 4)
          for (int k = 0; k < 16; k++)
            $display("MISMATCH codeword %0d entry %0d got (%0d, %0d) expected (%0d, %0d)",
                     passed + failed - 1, k, ranked_positions[k], ranked_rels[k],
                     current.positions[k], current.rels[k]);
      end
    end else if (have_current
                 && (ranked_positions !== current.positions || ranked_rels !== current.rels)) begin
      changed_early++;
    end

  // ---------------------------------------------------------------------------
  // Stimulus, driven on the falling edge
  // ---------------------------------------------------------------------------

  task automatic send(input byte unsigned rels[240], input int gap_percent);
    for (int b = 0; b < 60; b++) begin
      while ($urandom_range(99) < gap_percent) begin
        beat_valid = 1'b0;
        beat_first = 1'($urandom);
        beat_last  = 1'($urandom);
        beat_index = 6'($urandom);
        beat_rel   = 16'($urandom);
        @(negedge clk);
      end
      beat_valid = 1'b1;
      beat_first = b == 0;
      beat_last  = b == 59;
      beat_index = 6'(b);
      for (int k = 0; k < 4; k++)
        beat_rel[4*k +: 4] = 4'(rels[4*b + k]);
      @(negedge clk);
    end
    beat_valid = 1'b0;
  endtask

  initial begin
    byte unsigned rels[240];
    byte unsigned positions[16];
    byte unsigned ranked[16];
    ranking_t     expected;
    int           pattern;
    int           level;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < CODEWORDS; n++) begin
      pattern = n % 8;
      level   = $urandom_range(15);
      foreach (rels[j])
        case (pattern)
          0:       rels[j] = byte'($urandom_range(15));
          1:       rels[j] = byte'($urandom_range(99) < 8 ? $urandom_range(15) : 15);
          2:       rels[j] = byte'($urandom_range(2));
          3:       rels[j] = byte'(level);
          4:       rels[j] = byte'(15 - j / 16);
          5:       rels[j] = byte'(j / 16);
          6:       rels[j] = byte'($urandom_range(99) < 3 ? 0 : $urandom_range(13, 15));
          default: rels[j] = byte'(level + $urandom_range(1));
        endcase
      foreach (rels[j])
        if (rels[j] > 15)
          rels[j] = 15;

      rank_of(rels, positions, ranked);
      for (int k = 0; k < 16; k++) begin
        expected.positions[k] = positions[k];
        expected.rels[k]      = 4'(ranked[k]);
      end
      expected_queue.push_back(expected);

      send(rels, n < CODEWORDS / 2 ? 0 : 25);
    end

    repeat (5) @(negedge clk);
    $display("rsdec_ranker_tb: %0d passed, %0d failed", passed, failed + changed_early);
    if (changed_early != 0)
      $display("result changed before the next last beat in %0d cycles", changed_early);
    if (failed != 0 || changed_early != 0 || passed != CODEWORDS)
      $fatal(1, "rsdec_ranker_tb failed");
    $finish;
  end

endmodule
