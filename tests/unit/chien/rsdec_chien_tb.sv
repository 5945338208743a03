// ---------------------------------------------------------------------------
// rsdec_chien_tb.sv  Chien unit against the reference model's verdicts
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rsdec_chien_tb;

  import rsdec_pkg::*;

  parameter int LANES = ROOTS_PER_CYCLE;

  localparam int RECORD        = 512;
  localparam int ENTRY_BASE    = 72;
  localparam int ENTRY_SIZE    = 40;
  localparam int MAX_ENTRIES   = 11;
  localparam int MAX_CODEWORDS = 2048;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #3.57 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------

  logic                         trial_valid = 1'b0;
  logic                         trial_ready;
  logic                         trial_kind = 1'b0;
  logic                         trial_ctx = 1'b0;
  logic [3:0]                   trial_slot = '0;
  logic [3:0]                   trial_index = '0;
  logic [4:0]                   trial_erasures = '0;
  logic                         trial_skip_distance = 1'b0;
  logic [PARITY:0][7:0]         trial_psi = '0;
  logic [4:0]                   trial_psi_degree = '0;
  logic [PARITY-1:0][7:0]       trial_omega = '0;
  logic [4:0]                   trial_f0 = '0;
  logic                         trial_framing = 1'b0;
  logic [1:0][RANKED-1:0][7:0]  ctx_positions = '0;
  logic [1:0][RANKED-1:0][3:0]  ctx_rels = '0;
  logic                         chien_wr_valid;
  logic                         chien_wr_ready = 1'b0;
  logic                         chien_wr_macro;
  logic [7:0]                   chien_wr_addr;
  logic [15:0]                  chien_wr_data;
  logic                         decision_valid;
  logic [3:0]                   decision_slot;
  logic [15:0]                  decision_status;
  logic [31:0]                  decision_mask;
  logic                         verdict_valid;
  logic [3:0]                   verdict_slot;
  logic                         resolve_valid;
  logic                         resolve_ctx;

  rsdec_chien #(
    .LANES (LANES)
  ) u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .trial_valid         (trial_valid),
    .trial_ready         (trial_ready),
    .trial_kind          (trial_kind),
    .trial_ctx           (trial_ctx),
    .trial_slot          (trial_slot),
    .trial_index         (trial_index),
    .trial_erasures      (trial_erasures),
    .trial_skip_distance (trial_skip_distance),
    .trial_psi           (trial_psi),
    .trial_psi_degree    (trial_psi_degree),
    .trial_omega         (trial_omega),
    .trial_f0            (trial_f0),
    .trial_framing       (trial_framing),
    .ctx_positions       (ctx_positions),
    .ctx_rels            (ctx_rels),
    .correct_enable      (1'b1),
    .chien_wr_valid      (chien_wr_valid),
    .chien_wr_ready      (chien_wr_ready),
    .chien_wr_macro      (chien_wr_macro),
    .chien_wr_addr       (chien_wr_addr),
    .chien_wr_data       (chien_wr_data),
    .decision_valid      (decision_valid),
    .decision_slot       (decision_slot),
    .decision_status     (decision_status),
    .decision_mask       (decision_mask),
    .verdict_valid       (verdict_valid),
    .verdict_slot        (verdict_slot),
    .resolve_valid       (resolve_valid),
    .resolve_ctx         (resolve_ctx)
  );

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  logic [7:0] cases [MAX_CODEWORDS * RECORD];
  string      path;
  int         count;
  int         ready_percent = 75;
  int         stall_percent = 2;
  int         max_gap = 3;
  longint     decision_limit = 0;
  bit         verbose = 1'b0;
  int         errors = 0;
  int         passed = 0;
  longint     cycle = 0;

  function automatic int header_count(input string file_path);
    int    handle;
    int    value;
    string line;
    handle = $fopen(file_path, "r");
    if (handle == 0)
      return 0;
    void'($fgets(line, handle));
    $fclose(handle);
    if ($sscanf(line, "// codewords %d", value) != 1)
      return 0;
    return value;
  endfunction

  function automatic int at(input int codeword, input int offset);
    return int'(cases[codeword * RECORD + offset]);
  endfunction

  function automatic int entry_at(input int codeword, input int entry, input int offset);
    return at(codeword, ENTRY_BASE + ENTRY_SIZE * entry + offset);
  endfunction

  function automatic logic [15:0] expected_status(input int codeword);
    return 16'(at(codeword, 5) << 8 | at(codeword, 4));
  endfunction

  task automatic miss(input string message);
    $display("MISS cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Sequencer model
  // ---------------------------------------------------------------------------

  // Entries of one codeword are presented in order with random gaps. After
  // resolve_valid the codeword's remaining entries are dropped at once.
  int codeword = 0;
  int entry = 0;
  int taken = 0;
  int gap = 0;
  int resolved = 0;
  longint take_cycle [MAX_CODEWORDS][MAX_ENTRIES];
  bit     take_idle [MAX_CODEWORDS][MAX_ENTRIES];

  task automatic load_context(input int ctx, input int number);
    for (int k = 0; k < RANKED; k++) begin
      if (number < count) begin
        ctx_positions[ctx][k] <= 8'(at(number, 8 + k));
        ctx_rels[ctx][k]      <= 4'(at(number, 24 + k));
      end else begin
        ctx_positions[ctx][k] <= 8'($urandom_range(255));
        ctx_rels[ctx][k]      <= 4'($urandom_range(15));
      end
    end
  endtask

  task automatic present(input int number, input int shown);
    trial_kind          <= entry_at(number, shown, 0) != 0;
    trial_ctx           <= 1'(number % 2);
    trial_slot          <= 4'(number % SLOTS);
    trial_index         <= 4'(entry_at(number, shown, 1));
    trial_erasures      <= 5'(entry_at(number, shown, 2));
    trial_skip_distance <= entry_at(number, shown, 3) != 0;
    trial_psi_degree    <= 5'(entry_at(number, shown, 4));
    for (int i = 0; i <= PARITY; i++)
      trial_psi[i] <= 8'(entry_at(number, shown, 5 + i));
    for (int i = 0; i < PARITY; i++)
      trial_omega[i] <= 8'(entry_at(number, shown, 22 + i));
    trial_f0            <= 5'(at(number, 2));
    trial_framing       <= at(number, 1) != 0;
  endtask

  always @(posedge clk)
    if (rst_n) begin
      bit valid_next;
      valid_next = trial_valid;

      if (trial_valid && trial_ready) begin
        take_cycle[codeword][entry] = cycle;
        take_idle[codeword][entry]  = !chien_wr_valid;
        if (entry > at(codeword, 3) + 1)
          miss($sformatf("codeword %0d: entry %0d taken after the concluding one",
                         codeword, entry));
        taken++;
        entry++;
        valid_next = 1'b0;
        gap = $urandom_range(max_gap);
      end

      if (resolve_valid) begin
        if (codeword >= count) begin
          miss("resolve without an open codeword");
        end else begin
          if (resolve_ctx != 1'(codeword % 2))
            miss($sformatf("codeword %0d: resolve_ctx %0d", codeword, resolve_ctx));
          if (taken < at(codeword, 3) + 1)
            miss($sformatf("codeword %0d: resolved after %0d entries, expected at entry %0d",
                           codeword, taken, at(codeword, 3)));
          load_context(codeword % 2, codeword + 2);
          codeword++;
          resolved++;
          entry = 0;
          taken = 0;
          valid_next = 1'b0;
          gap = $urandom_range(max_gap);
        end
      end

      if (!valid_next && codeword < count && entry < at(codeword, 0)) begin
        if (gap == 0) begin
          present(codeword, entry);
          valid_next = 1'b1;
        end else begin
          gap--;
        end
      end

      trial_valid <= valid_next;
    end

  // ---------------------------------------------------------------------------
  // List port model
  // ---------------------------------------------------------------------------

  logic [15:0] list_memory [2][256];
  int          correction_writes [SLOTS];
  int          verdicts = 0;
  int          stall = 0;

  // Random grants, with now and then a long run of output reads ahead
  always @(posedge clk) begin
    if (stall > 0) begin
      stall <= stall - 1;
      chien_wr_ready <= 1'b0;
    end else if ($urandom_range(99) < stall_percent) begin
      stall <= 17;
      chien_wr_ready <= 1'b0;
    end else begin
      chien_wr_ready <= $urandom_range(99) < ready_percent;
    end
  end

  function automatic bit slot_open(input int slot);
    for (int number = verdicts; number <= codeword && number < count; number++)
      if (number % SLOTS == slot)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk)
    if (rst_n && chien_wr_valid && chien_wr_ready) begin
      int slot;
      int word;
      slot = int'({chien_wr_addr[7:5], chien_wr_macro});
      word = int'(chien_wr_addr[4:0]);
      if (!slot_open(slot))
        miss($sformatf("write to slot %0d, which has no open codeword", slot));
      if (word != WORD_STATUS && word < WORD_CORRECTIONS)
        miss($sformatf("write to descriptor word %0d of slot %0d", word, slot));
      if (word >= WORD_CORRECTIONS)
        correction_writes[slot]++;
      list_memory[chien_wr_macro][chien_wr_addr] <= chien_wr_data;
    end

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------

  // The decision carries the status word and the corrections of the first
  // beat, and comes before the verdict of the same codeword. Its latency is
  // held to the limit for trials taken with no list write pending.
  int     decisions = 0;
  longint decision_best = 0;
  longint decision_worst = 0;

  function automatic logic [31:0] expected_mask(input int codeword);
    logic [31:0] mask;
    mask = '0;
    if (expected_status(codeword)[STATUS_DECODED])
      for (int i = 0; i < at(codeword, 6); i++)
        if (at(codeword, 40 + 2 * i) < 4)
          mask[8 * at(codeword, 40 + 2 * i) +: 8] = 8'(at(codeword, 41 + 2 * i));
    return mask;
  endfunction

  always @(posedge clk)
    if (rst_n && decision_valid) begin
      int concluding;
      if (decisions >= count) begin
        miss("decision without an open codeword");
      end else begin
        if (int'(decision_slot) != decisions % SLOTS)
          miss($sformatf("codeword %0d: decision slot %0d", decisions, decision_slot));
        if (decision_status !== expected_status(decisions))
          miss($sformatf("codeword %0d: decision status %h, expected %h", decisions,
                         decision_status, expected_status(decisions)));
        if (decision_mask !== expected_mask(decisions))
          miss($sformatf("codeword %0d: first-beat corrections %h, expected %h", decisions,
                         decision_mask, expected_mask(decisions)));
        if (decisions != verdicts)
          miss($sformatf("decision of codeword %0d with %0d verdicts given", decisions, verdicts));
        concluding = at(decisions, 3);
        if (entry_at(decisions, concluding, 0) == 0) begin
          note(decision_best, decision_worst, cycle - take_cycle[decisions][concluding]);
          if (decision_limit > 0 && take_idle[decisions][concluding]
              && cycle - take_cycle[decisions][concluding] > decision_limit)
            miss($sformatf("codeword %0d: decision %0d cycles after its handshake, limit %0d",
                           decisions, cycle - take_cycle[decisions][concluding], decision_limit));
        end
      end
      decisions <= decisions + 1;
    end

  // ---------------------------------------------------------------------------
  // Verdicts
  // ---------------------------------------------------------------------------

  longint latency_best = 0;
  longint latency_worst = 0;
  longint period_best = 0;
  longint period_worst = 0;
  longint codeword_best = 0;
  longint codeword_worst = 0;
  longint first_take [MAX_CODEWORDS];

  task automatic note(inout longint best, inout longint worst, input longint value);
    if (best == 0 || value < best)
      best = value;
    if (value > worst)
      worst = value;
  endtask

  always @(posedge clk)
    if (rst_n && verdict_valid) begin
      int          slot;
      int          concluding;
      bit          good;
      logic [15:0] status;
      logic [15:0] correction;
      logic [7:0]  base;

      good = 1'b1;
      slot = verdicts % SLOTS;
      base = {3'(slot >> 1), 5'd0};
      if (verdicts >= resolved) begin
        miss($sformatf("verdict for codeword %0d before its resolve", verdicts));
        good = 1'b0;
      end
      if (verdicts >= decisions) begin
        miss($sformatf("verdict for codeword %0d before its decision", verdicts));
        good = 1'b0;
      end
      if (int'(verdict_slot) != slot) begin
        miss($sformatf("codeword %0d: verdict slot %0d", verdicts, verdict_slot));
        good = 1'b0;
      end

      status = list_memory[slot % 2][base | 8'(WORD_STATUS)];
      if (status !== expected_status(verdicts)) begin
        miss($sformatf("codeword %0d (case kind %0d): status %h, expected %h",
                       verdicts, at(verdicts, 7), status, expected_status(verdicts)));
        good = 1'b0;
      end
      for (int i = 0; i < at(verdicts, 6); i++) begin
        correction = list_memory[slot % 2][base | 8'(WORD_CORRECTIONS + i)];
        if (correction !== 16'(at(verdicts, 41 + 2 * i) << 8 | at(verdicts, 40 + 2 * i))) begin
          miss($sformatf("codeword %0d: correction %0d is %h, expected position %0d value %h",
                         verdicts, i, correction, at(verdicts, 40 + 2 * i),
                         at(verdicts, 41 + 2 * i)));
          good = 1'b0;
        end
      end

      // A codeword of kind 1 entries only writes its status word.
      if (entry_at(verdicts, 0, 0) != 0 && correction_writes[slot] != 0) begin
        miss($sformatf("codeword %0d: %0d correction writes without a scan",
                       verdicts, correction_writes[slot]));
        good = 1'b0;
      end
      correction_writes[slot] = 0;

      // A later codeword in this slot must write everything again.
      list_memory[slot % 2][base | 8'(WORD_STATUS)] <= 16'hdead;
      for (int i = 0; i < RANKED; i++)
        list_memory[slot % 2][base | 8'(WORD_CORRECTIONS + i)] <= 16'hdead;

      // Cycles, for trials taken as soon as presented
      concluding = at(verdicts, 3);
      if (verbose)
        $display("codeword %0d kind %0d: entry %0d of %0d concludes, status %h, %0d cycles",
                 verdicts, at(verdicts, 7), concluding, at(verdicts, 0), status,
                 cycle - take_cycle[verdicts][concluding]);
      if (entry_at(verdicts, concluding, 0) == 0)
        note(latency_best, latency_worst, cycle - take_cycle[verdicts][concluding]);
      for (int e = 0; e < concluding; e++)
        if (entry_at(verdicts, e, 39) == 0)
          note(period_best, period_worst, take_cycle[verdicts][e + 1] - take_cycle[verdicts][e]);
      first_take[verdicts] = take_cycle[verdicts][0];
      if (verdicts > 0 && at(verdicts - 1, 3) == 0 && entry_at(verdicts - 1, 0, 0) == 0)
        note(codeword_best, codeword_worst, first_take[verdicts] - first_take[verdicts - 1]);

      if (good)
        passed++;
      verdicts <= verdicts + 1;
    end

  // ---------------------------------------------------------------------------
  // Control outputs known, internal rules
  // ---------------------------------------------------------------------------

  always @(posedge clk)
    if (rst_n) begin
      if ($isunknown({trial_ready, chien_wr_valid, decision_valid, verdict_valid, resolve_valid}))
        miss("unknown control output");
      if (decision_valid && $isunknown({decision_slot, decision_status, decision_mask}))
        miss("unknown decision");
      if (chien_wr_valid && $isunknown({chien_wr_macro, chien_wr_addr}))
        miss("unknown write address");
      if (verdict_valid && $isunknown(verdict_slot))
        miss("unknown verdict slot");
      if (resolve_valid && $isunknown(resolve_ctx))
        miss("unknown resolve context");
      if (u_dut.conclude && u_dut.status_pending)
        miss("verdict while the status register is still pending");
    end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      $display("MISS no +cases=FILE given");
      $fatal(1);
    end
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", max_gap));
    void'($value$plusargs("decision_limit=%d", decision_limit));
    verbose = $test$plusargs("verbose");
    count = header_count(path);
    if (count == 0 || count > MAX_CODEWORDS) begin
      $display("MISS cannot read %s", path);
      $fatal(1);
    end
    $readmemh(path, cases, 0, count * RECORD - 1);
    load_context(0, 0);
    load_context(1, 1);
    for (int slot = 0; slot < SLOTS; slot++)
      correction_writes[slot] = 0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    fork
      wait (verdicts == count);
      begin
        repeat (count * 2000 + 1000) @(posedge clk);
        miss($sformatf("time-out with %0d of %0d verdicts", verdicts, count));
      end
    join_any
    disable fork;

    // Nothing may follow the last verdict.
    repeat (100) @(posedge clk);
    if (trial_valid || chien_wr_valid)
      miss("activity after the last verdict");

    $display("lanes %0d, %0d codewords from %s", LANES, count, path);
    $display("handshake to decision %0d to %0d cycles", decision_best, decision_worst);
    $display("handshake to verdict %0d to %0d cycles", latency_best, latency_worst);
    $display("handshake to next handshake after a reject %0d to %0d cycles",
             period_best, period_worst);
    $display("first-trial codeword to next codeword %0d to %0d cycles",
             codeword_best, codeword_worst);
    $display("%0d passed, %0d failed", passed, count - passed);
    if (errors > 0)
      $fatal(1, "%0d misses", errors);
    $finish;
  end

endmodule
