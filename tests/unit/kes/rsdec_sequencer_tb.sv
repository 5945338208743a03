// ---------------------------------------------------------------------------
// rsdec_sequencer_tb.sv  Trial sequencer against the reference model
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rsdec_sequencer_tb;

  localparam int MAX_CODEWORDS = 2048;
  localparam int NO_TRIAL      = 15;
  localparam int OUTPUT_BEATS  = 60;
  localparam int RING_SLOTS    = 16;
  localparam int STALL_LIMIT   = 4000;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  // Codeword: syndromes, ranked positions, ranked codes, f0, framing, accepted trial
  logic [329:0] codewords [MAX_CODEWORDS];
  // Trial: exists, passes the length check, E, deg Psi, Psi, Omega_h
  logic [275:0] trials [9 * MAX_CODEWORDS];
  int           count;

  function automatic int header_count(input string file_path, input string key);
    int    handle;
    int    value;
    string line;
    string word;
    handle = $fopen(file_path, "r");
    if (handle == 0)
      return 0;
    void'($fgets(line, handle));
    $fclose(handle);
    if ($sscanf(line, "// %s %d", word, value) != 2 || word != key)
      return 0;
    return value;
  endfunction

  function automatic logic [127:0] syndromes_of(input int n);
    return codewords[n][329:202];
  endfunction

  function automatic logic [127:0] positions_of(input int n);
    return codewords[n][201:74];
  endfunction

  function automatic logic [63:0] rels_of(input int n);
    return codewords[n][73:10];
  endfunction

  function automatic logic [4:0] f0_of(input int n);
    return codewords[n][9:5];
  endfunction

  function automatic logic framing_of(input int n);
    return codewords[n][4];
  endfunction

  function automatic int accepted_of(input int n);
    return int'(codewords[n][3:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;

  logic                   desc_done;
  logic                   hold_valid;
  logic [3:0]             hold_slot;
  logic [15:0][7:0]       hold_syndromes;
  logic [15:0][7:0]       hold_positions;
  logic [15:0][3:0]       hold_rels;
  logic [4:0]             hold_f0;
  logic                   hold_framing;
  logic                   seq_rd_valid;
  logic                   seq_rd_ready;
  logic                   seq_rd_macro;
  logic [7:0]             seq_rd_addr;
  logic                   seq_rd_data_valid;
  logic [15:0]            seq_rd_data;
  logic                   synd_rd_valid;
  logic                   synd_rd_ready;
  logic [1:0]             synd_rd_macro;
  logic [7:0]             synd_rd_addr;
  logic                   synd_rd_data_valid;
  logic [31:0]            synd_rd_data;
  logic [3:0]             last_trial;
  logic                   trial_valid;
  logic                   trial_ready;
  logic                   trial_kind;
  logic                   trial_ctx;
  logic [3:0]             trial_slot;
  logic [3:0]             trial_index;
  logic [4:0]             trial_erasures;
  logic                   trial_skip_distance;
  logic [16:0][7:0]       trial_psi;
  logic [4:0]             trial_psi_degree;
  logic [15:0][7:0]       trial_omega;
  logic [4:0]             trial_f0;
  logic                   trial_framing;
  logic [1:0][15:0][7:0]  ctx_positions;
  logic [1:0][15:0][3:0]  ctx_rels;
  logic                   resolve_valid;
  logic                   resolve_ctx;

  always #3.57 clk = ~clk;

  rsdec_sequencer u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .desc_done           (desc_done),
    .hold_valid          (hold_valid),
    .hold_slot           (hold_slot),
    .hold_syndromes      (hold_syndromes),
    .hold_positions      (hold_positions),
    .hold_rels           (hold_rels),
    .hold_f0             (hold_f0),
    .hold_framing        (hold_framing),
    .seq_rd_valid        (seq_rd_valid),
    .seq_rd_ready        (seq_rd_ready),
    .seq_rd_macro        (seq_rd_macro),
    .seq_rd_addr         (seq_rd_addr),
    .seq_rd_data_valid   (seq_rd_data_valid),
    .seq_rd_data         (seq_rd_data),
    .synd_rd_valid       (synd_rd_valid),
    .synd_rd_ready       (synd_rd_ready),
    .synd_rd_macro       (synd_rd_macro),
    .synd_rd_addr        (synd_rd_addr),
    .synd_rd_data_valid  (synd_rd_data_valid),
    .synd_rd_data        (synd_rd_data),
    .last_trial          (last_trial),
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
    .resolve_valid       (resolve_valid),
    .resolve_ctx         (resolve_ctx)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  bit  workload;
  int  workload_gap = OUTPUT_BEATS;
  bit  instant_output;
  int  chien_cycles = 36;
  int  hold_off_percent = 20;
  int  spacing = 0;
  int  latency_base = 18;
  int  ready_percent = 80;
  int  cycle = 0;
  int  errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Input side: hold register, memories, desc_done
  // ---------------------------------------------------------------------------

  logic [15:0] list_memory [2][256];
  logic [31:0] ring_memory [4][256];

  int arrival [MAX_CODEWORDS];
  int done_at [MAX_CODEWORDS];
  int resolved_at [MAX_CODEWORDS];
  int output_end [MAX_CODEWORDS];
  int arrived = 0;
  bit idle_at_arrival [MAX_CODEWORDS];
  bit held [MAX_CODEWORDS];
  bit presented [MAX_CODEWORDS];
  int described = 0;
  int next_gap = 0;

  function automatic bit slot_free(input int n);
    if (n < RING_SLOTS)
      return 1'b1;
    return resolved_at[n - RING_SLOTS] >= 0 && output_end[n - RING_SLOTS] + OUTPUT_BEATS <= cycle;
  endfunction

  task automatic write_descriptor(input int n);
    int          slot;
    logic [127:0] positions;
    logic [63:0]  rels;
    logic [127:0] syndromes;
    slot      = n % RING_SLOTS;
    positions = positions_of(n);
    rels      = rels_of(n);
    syndromes = syndromes_of(n);
    for (int w = 0; w < 8; w++)
      list_memory[slot % 2][{slot[3:1], 5'(w)}] = positions[16*w +: 16];
    for (int w = 0; w < 4; w++)
      list_memory[slot % 2][{slot[3:1], 5'(8 + w)}] = rels[16*w +: 16];
    list_memory[slot % 2][{slot[3:1], 5'd12}] = {10'd0, framing_of(n), f0_of(n)};
    for (int q = 0; q < 4; q++)
      ring_memory[q][{slot[3:0], 4'hf}] = syndromes[32*q +: 32];
  endtask

  always @(posedge clk)
    if (rst_n) begin
      desc_done <= 1'b0;

      // Arrival of the last beat: the hold register takes the descriptor.
      if (arrived < count && slot_free(arrived)
          && (arrived == 0 || cycle >= arrival[arrived - 1] + next_gap)) begin
        arrival[arrived] = cycle;
        idle_at_arrival[arrived] = u_dut.state == u_dut.IDLE && u_dut.ctx_open == 2'b00
                                && !u_dut.load_busy && !trial_valid;
        done_at[arrived] = cycle + 14 + $urandom_range(workload ? 0 : 6);
        if (arrived > 0 && done_at[arrived] <= done_at[arrived - 1])
          done_at[arrived] = done_at[arrived - 1] + 1;
        held[arrived]  = $urandom_range(99) >= hold_off_percent;
        hold_valid     <= held[arrived];
        hold_slot      <= 4'(arrived % RING_SLOTS);
        hold_syndromes <= syndromes_of(arrived);
        hold_positions <= positions_of(arrived);
        hold_rels      <= rels_of(arrived);
        hold_f0        <= f0_of(arrived);
        hold_framing   <= framing_of(arrived);
        arrived++;
        if (workload)
          next_gap = workload_gap;
        else if (spacing > 0)
          next_gap = spacing;
        else if ($urandom_range(3) == 0)
          next_gap = $urandom_range(4, 1);
        else
          next_gap = $urandom_range(120, 30);
      end

      // The descriptor is in memory before desc_done.
      if (described < arrived && cycle >= done_at[described]) begin
        write_descriptor(described);
        desc_done <= 1'b1;
        described++;
      end
    end

  // List and ring reads, data two cycles after the grant
  logic [1:0]       list_pipe_valid;
  logic [1:0][15:0] list_pipe_data;
  logic [1:0]       ring_pipe_valid;
  logic [1:0][31:0] ring_pipe_data;

  always @(posedge clk) begin
    seq_rd_ready  <= $urandom_range(99) < 70;
    synd_rd_ready <= $urandom_range(99) < 70;

    list_pipe_valid[0] <= seq_rd_valid && seq_rd_ready;
    list_pipe_data[0]  <= list_memory[seq_rd_macro][seq_rd_addr];
    list_pipe_valid[1] <= list_pipe_valid[0];
    list_pipe_data[1]  <= list_pipe_data[0];

    ring_pipe_valid[0] <= synd_rd_valid && synd_rd_ready;
    ring_pipe_data[0]  <= ring_memory[synd_rd_macro][synd_rd_addr];
    ring_pipe_valid[1] <= ring_pipe_valid[0];
    ring_pipe_data[1]  <= ring_pipe_data[0];
  end

  assign seq_rd_data_valid  = list_pipe_valid[1];
  assign seq_rd_data        = list_pipe_data[1];
  assign synd_rd_data_valid = ring_pipe_valid[1];
  assign synd_rd_data       = ring_pipe_data[1];

  // ---------------------------------------------------------------------------
  // Chien stand-in: checks each entry, accepts the model's trial
  // ---------------------------------------------------------------------------

  int current = 0;
  int last_popped = -1;
  int busy = 0;
  bit resolve_pending = 1'b0;
  bit resolve_context;
  int popped_trials = 0;
  int popped_failures = 0;
  int chien_busy_cycles = 0;
  int good_codewords = 0;
  bit codeword_good = 1'b1;

  function automatic int next_expected(input int n, input int after);
    for (int t = after + 1; t < 9; t++)
      if (trials[9*n + t][275] && trials[9*n + t][274])
        return t;
    return -1;
  endfunction

  task automatic miss(input string what);
    if (errors < 20)
      $display("cycle %0d codeword %0d: %s", cycle, current, what);
    errors++;
    codeword_good = 1'b0;
  endtask

  task automatic check_entry();
    logic [275:0] expected;
    int           t;

    if (int'(trial_slot) != current % RING_SLOTS)
      miss($sformatf("slot %0d", trial_slot));
    if (ctx_positions[trial_ctx] !== positions_of(current))
      miss("ranked positions");
    if (ctx_rels[trial_ctx] !== rels_of(current))
      miss("ranked codes");
    if (trial_framing !== framing_of(current))
      miss("framing flag");
    if (trial_f0 !== (rsdec_rev_pkg::FINAL ? f0_of(current) : 5'd0))
      miss($sformatf("f0 %0d", trial_f0));

    if (trial_kind) begin
      popped_failures++;
      if (next_expected(current, last_popped) >= 0 && !framing_of(current))
        miss("failure entry while a trial is left");
      if (accepted_of(current) != NO_TRIAL && !framing_of(current))
        miss("failure entry for a decodable codeword");
      return;
    end

    popped_trials++;
    t = next_expected(current, last_popped);
    if (framing_of(current))
      miss("trial for a framing error");
    if (int'(trial_index) != t) begin
      miss($sformatf("trial %0d, expected %0d", trial_index, t));
      return;
    end
    last_popped = t;
    expected = trials[9*current + t];
    if (trial_erasures !== expected[273:269])
      miss($sformatf("trial %0d erasures %0d expected %0d", t, trial_erasures, expected[273:269]));
    if (trial_psi_degree !== expected[268:264])
      miss($sformatf("trial %0d deg Psi %0d expected %0d", t, trial_psi_degree, expected[268:264]));
    if (trial_psi !== expected[263:128])
      miss($sformatf("trial %0d Psi %h expected %h", t, trial_psi, expected[263:128]));
    if (trial_omega !== expected[127:0])
      miss($sformatf("trial %0d Omega %h expected %h", t, trial_omega, expected[127:0]));
    if (trial_skip_distance !== (t == 0))
      miss("skip_distance");
  endtask

  // Ready stays low in the cycle of a resolve, when the head may still be
  // an entry of the resolved codeword.
  always @(posedge clk)
    if (!rst_n) begin
      trial_ready   <= 1'b0;
      resolve_valid <= 1'b0;
      resolve_ctx   <= 1'b0;
    end else begin
      bit resolving;
      resolving = 1'b0;
      resolve_valid <= 1'b0;

      if (trial_valid && trial_ready) begin
        check_entry();
        resolve_context = trial_ctx;
        resolve_pending = trial_kind || int'(trial_index) == accepted_of(current)
                       || framing_of(current);
        busy = trial_kind ? 4 : chien_cycles;
      end else if (busy > 0) begin
        chien_busy_cycles++;
        busy--;
        if (busy == 0 && resolve_pending) begin
          resolving = 1'b1;
          resolve_valid   <= 1'b1;
          resolve_ctx     <= resolve_context;
          resolve_pending = 1'b0;
          resolved_at[current] = cycle;
          if (instant_output)
            output_end[current] = cycle - OUTPUT_BEATS;
          else
            output_end[current] = (current > 0 && output_end[current - 1] > cycle + 5
                                   ? output_end[current - 1] : cycle + 5) + OUTPUT_BEATS;
          if (codeword_good)
            good_codewords++;
          codeword_good = 1'b1;
          current++;
          last_popped = -1;
        end
      end

      trial_ready <= busy == 0 && !resolving && $urandom_range(99) < ready_percent;
    end

  // Events seen, so that a run shows which paths it exercised
  int aborts = 0;
  int bypass_loads = 0;
  int read_loads = 0;
  int front_inserts = 0;
  int held_results = 0;

  always @(posedge clk)
    if (rst_n) begin
      aborts        += int'(u_dut.abort);
      bypass_loads  += int'(u_dut.bypass_load);
      read_loads    += int'(u_dut.read_start);
      front_inserts += int'(u_dut.u_queue.insert
                             && (u_dut.u_queue.keep_head || u_dut.u_queue.keep_tail)
                             && u_dut.u_queue.head_next == u_dut.u_queue.target);
      held_results  += int'((u_dut.state == u_dut.INSERT || u_dut.insert_check || u_dut.insert_step)
                             && !u_dut.queue_insert);
    end

  // No control output is unknown after reset.
  always @(posedge clk)
    if (rst_n && $isunknown({trial_valid, seq_rd_valid, synd_rd_valid, trial_kind, trial_ctx,
                             seq_rd_macro, seq_rd_addr, synd_rd_macro, synd_rd_addr}))
      miss("unknown control output");

  // Queue rule: the younger codeword never holds both entries.
  always @(posedge clk)
    if (rst_n && u_dut.queue_ctx_count[~u_dut.oldest] == 2'd2)
      miss("younger codeword holds both queue entries");

  // ---------------------------------------------------------------------------
  // Cycle counts per trial, taken from the trial engine
  // ---------------------------------------------------------------------------

  int trial_start;
  int trial_in_run;
  int cycles_sum [9];
  int cycles_max [9];
  int cycles_runs [9];
  int latency_max = 0;
  int latency_runs = 0;

  always @(posedge clk)
    if (rst_n) begin
      if (u_dut.go_trial) begin
        trial_start  = cycle;
        trial_in_run = int'(u_dut.start_index);
      end
      if (u_dut.queue_insert && !u_dut.active_fail && trial_start >= 0) begin
        cycles_sum[trial_in_run]  += cycle - trial_start + 1;
        cycles_runs[trial_in_run] += 1;
        if (cycle - trial_start + 1 > cycles_max[trial_in_run])
          cycles_max[trial_in_run] = cycle - trial_start + 1;
        trial_start = -1;
      end
    end

  // Latency of trial 0 for a codeword that meets an idle sequencer, from
  // the first cycle of its hold register contents to the first cycle of
  // trial_valid. Psi formation adds deg sigma + 1 steps when there are
  // certain erasures.

  always @(posedge clk)
    if (rst_n) begin
      if (current < count && trial_valid && !presented[current]) begin
        presented[current] = 1'b1;
        if (idle_at_arrival[current] && held[current] && trial_index == 4'd0 && !trial_kind) begin
          int allowed;
          allowed = latency_base;
          if (trial_erasures != 5'd0)
            allowed += int'(trial_psi_degree) - int'(trial_erasures) + 1;
          latency_runs++;
          if (cycle - arrival[current] - 1 > latency_max)
            latency_max = cycle - arrival[current] - 1;
          if (cycle - arrival[current] - 1 > allowed) begin
            $display("codeword %0d: trial 0 reaches the Chien unit %0d cycles after the hold register, limit %0d",
                     current, cycle - arrival[current] - 1, allowed);
            errors++;
          end
        end
      end
    end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    string prefix;
    int    trial_count;
    int    last_progress;
    int    progress_mark;

    if (!$value$plusargs("cases=%s", prefix))
      $fatal(1, "no +cases=PREFIX");
    workload = $test$plusargs("workload");
    instant_output = $test$plusargs("instant_output");
    if (!$value$plusargs("last_trial=%d", last_trial))
      last_trial = 4'd8;
    void'($value$plusargs("chien_cycles=%d", chien_cycles));
    void'($value$plusargs("gap=%d", workload_gap));
    void'($value$plusargs("hold_off=%d", hold_off_percent));
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("latency_base=%d", latency_base));
    void'($value$plusargs("ready=%d", ready_percent));

    count       = header_count({prefix, ".codewords.hex"}, "codewords");
    trial_count = header_count({prefix, ".trials.hex"}, "trials");
    if (count <= 0 || count > MAX_CODEWORDS || trial_count != 9 * count)
      $fatal(1, "no vectors at %s", prefix);
    $readmemh({prefix, ".codewords.hex"}, codewords, 0, count - 1);
    $readmemh({prefix, ".trials.hex"}, trials, 0, trial_count - 1);

    // Stale contents show up as wrong descriptors if read too early.
    for (int m = 0; m < 2; m++)
      for (int a = 0; a < 256; a++)
        list_memory[m][a] = 16'($urandom);
    for (int m = 0; m < 4; m++)
      for (int a = 0; a < 256; a++)
        ring_memory[m][a] = $urandom;
    for (int n = 0; n < MAX_CODEWORDS; n++) begin
      resolved_at[n] = -1;
      output_end[n]  = 0;
    end
    for (int t = 0; t < 9; t++) begin
      cycles_sum[t]  = 0;
      cycles_max[t]  = 0;
      cycles_runs[t] = 0;
    end
    trial_start    = -1;
    desc_done      = 1'b0;
    hold_valid     = 1'b0;
    hold_slot      = '0;
    hold_syndromes = '0;
    hold_positions = '0;
    hold_rels      = '0;
    hold_f0        = '0;
    hold_framing   = 1'b0;
    seq_rd_ready   = 1'b0;
    synd_rd_ready  = 1'b0;
    list_pipe_valid = '0;
    ring_pipe_valid = '0;
    list_pipe_data  = '0;
    ring_pipe_data  = '0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    last_progress = 0;
    progress_mark = 0;
    while (current < count) begin
      @(posedge clk);
      if (current != progress_mark) begin
        progress_mark = current;
        last_progress = cycle;
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        $display("no progress at codeword %0d for %0d cycles", current, STALL_LIMIT);
        errors++;
        break;
      end
    end
    repeat (10) @(posedge clk);

    // Results
    $display("sequencer: %0d codewords, %0d trials and %0d failure entries checked",
             count, popped_trials, popped_failures);
    for (int t = 0; t < 9; t++)
      if (cycles_runs[t] != 0)
        $display("trial %0d: %0d runs, cycles to queue entry mean %0.1f max %0d", t,
                 cycles_runs[t], real'(cycles_sum[t]) / cycles_runs[t], cycles_max[t]);
    $display("events: %0d loads from the hold register, %0d by reads, %0d trials dropped at resolve,",
             bypass_loads, read_loads, aborts);
    $display("        %0d entries put ahead of the younger codeword, %0d cycles with a result waiting",
             front_inserts, held_results);
    if (latency_runs != 0)
      $display("trial 0 from hold register to trial_valid, idle sequencer: max %0d cycles (%0d runs)",
               latency_max, latency_runs);
    if (count > 1)
      $display("cycles per codeword at the input: %0.2f, Chien stand-in busy %0.1f%%",
               real'(arrival[count - 1] - arrival[0]) / (count - 1),
               100.0 * chien_busy_cycles / (cycle > 0 ? cycle : 1));
    $display("%0d passed, %0d failed", good_codewords, count - good_codewords);
    if (errors != 0 || good_codewords != count)
      $error("sequencer: %0d mismatches", errors);
    $finish;
  end

endmodule
