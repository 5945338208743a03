// ---------------------------------------------------------------------------
// rsdec_input_tb.sv  Input unit framing, ring, descriptor and backpressure
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rsdec_input_tb;

  import rsdec_frontend_check_pkg::*;

  localparam bit FINAL = rsdec_rev_pkg::FINAL;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.57 clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic              in_valid = 1'b0;
  logic              in_ready;
  logic [31:0]       in_data = '0;
  logic [15:0]       in_rel = '0;
  logic              in_sop = 1'b0;
  logic              in_eop = 1'b0;
  logic [3:0]        ring_write_enable;
  logic [3:0][7:0]   ring_write_addr;
  logic [3:0][31:0]  ring_write_data;
  logic [3:0]        rel_write_enable;
  logic [3:0][15:0]  rel_write_data;
  logic              config_valid = 1'b0;
  logic              slot_release = 1'b0;
  logic              desc_wr_valid;
  logic              desc_wr_ready = 1'b0;
  logic              desc_wr_macro;
  logic [7:0]        desc_wr_addr;
  logic [15:0]       desc_wr_data;
  logic              desc_done;
  logic              hold_valid;
  logic [3:0]        hold_slot;
  logic [15:0][7:0]  hold_syndromes;
  logic [15:0][7:0]  hold_positions;
  logic [15:0][3:0]  hold_rels;
  logic [4:0]        hold_f0;
  logic              hold_framing;
  logic              framing_event;

  rsdec_input u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_rel            (in_rel),
    .in_sop            (in_sop),
    .in_eop            (in_eop),
    .ring_write_enable (ring_write_enable),
    .ring_write_addr   (ring_write_addr),
    .ring_write_data   (ring_write_data),
    .rel_write_enable  (rel_write_enable),
    .rel_write_data    (rel_write_data),
    .config_valid      (config_valid),
    .slot_release      (slot_release),
    .desc_wr_valid     (desc_wr_valid),
    .desc_wr_ready     (desc_wr_ready),
    .desc_wr_macro     (desc_wr_macro),
    .desc_wr_addr      (desc_wr_addr),
    .desc_wr_data      (desc_wr_data),
    .desc_done         (desc_done),
    .hold_valid        (hold_valid),
    .hold_slot         (hold_slot),
    .hold_syndromes    (hold_syndromes),
    .hold_positions    (hold_positions),
    .hold_rels         (hold_rels),
    .hold_f0           (hold_f0),
    .hold_framing      (hold_framing),
    .framing_event     (framing_event)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20)
        $display("MISMATCH cycle %0d: %s", cycle, what);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Framing reference
  // ---------------------------------------------------------------------------

  class codeword_record;
    logic [31:0] data [60];
    logic [15:0] rel [60];
    bit          framing;
    int          received;
    bit          from_vectors;
    int          slot;
    int          close_cycle;
    bit          normal_end;

    function new();
      foreach (data[b]) begin
        data[b] = '0;
        rel[b]  = '0;
      end
      framing      = 1'b0;
      normal_end   = 1'b0;
      received     = 0;
      from_vectors = 1'b0;
    endfunction
  endclass

  codeword_record expected_queue[$];
  codeword_record open_record;
  bit             vectors_running = 1'b0;
  int             open_beats = 0;
  bit             open = 1'b0;
  bit             in_run = 1'b0;
  int             runs = 0;
  int             started = 0;

  int closed_early = 0;
  int closed_by_sop = 0;
  int closed_without_eop = 0;

  function automatic void close_open(input bit framing_error, input bit normal);
    open_record.framing     = framing_error;
    open_record.normal_end  = normal;
    open_record.received    = open_beats;
    open_record.close_cycle = cycle;
    expected_queue.push_back(open_record);
    open = 1'b0;
  endfunction

  function automatic void model_accept(input bit sop, input bit eop,
                                       input logic [31:0] data, input logic [15:0] rel);
    if (open && sop) begin
      closed_by_sop++;
      close_open(1'b1, 1'b0);
    end

    if (open) begin
      open_record.data[open_beats] = data;
      open_record.rel[open_beats]  = rel;
      open_beats++;
      if (open_beats == 60) begin
        closed_without_eop += int'(!eop);
        close_open(!eop, eop);
      end else if (eop) begin
        closed_early++;
        close_open(1'b1, 1'b0);
      end
    end else if (sop) begin
      open_record              = new();
      open_record.data[0]      = data;
      open_record.rel[0]       = rel;
      open_record.slot         = started % 16;
      open_record.from_vectors = vectors_running;
      started++;
      open_beats = 1;
      open       = 1'b1;
      in_run     = 1'b0;
      if (eop) begin
        closed_early++;
        close_open(1'b1, 1'b0);
      end
    end else begin
      if (!in_run)
        runs++;
      in_run = 1'b1;
    end
  endfunction

  always @(posedge clk)
    if (rst_n && in_valid && in_ready)
      model_accept(in_sop, in_eop, in_data, in_rel);

  // ---------------------------------------------------------------------------
  // Ring and list memories
  // ---------------------------------------------------------------------------

  logic [31:0] data_ring [4][256];
  logic [15:0] rel_ring  [4][256];
  logic [15:0] list_memory [2][256];
  bit          slot_done [16];

  always @(posedge clk)
    if (rst_n) begin
      for (int m = 0; m < 4; m++) begin
        if (ring_write_enable[m]) begin
          check(!slot_done[ring_write_addr[m][7:4]],
                $sformatf("ring write into slot %0d before its release", ring_write_addr[m][7:4]));
          data_ring[m][ring_write_addr[m]] = ring_write_data[m];
        end
        if (rel_write_enable[m])
          rel_ring[m][ring_write_addr[m]] = rel_write_data[m];
      end
      if (desc_wr_valid && desc_wr_ready)
        list_memory[desc_wr_macro][desc_wr_addr] = desc_wr_data;
    end

  // The released slot's words are forgotten, so stale contents cannot pass.
  function automatic void forget_slot(input int slot);
    for (int row = 0; row < 16; row++)
      for (int m = 0; m < 4; m++) begin
        data_ring[m][{4'(slot), 4'(row)}] = 'x;
        rel_ring[m][{4'(slot), 4'(row)}]  = 'x;
      end
    for (int n = 0; n < 32; n++)
      list_memory[slot % 2][{3'(slot / 2), 5'(n)}] = 'x;
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptor check at desc_done
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0][7:0] syndromes;
    logic [15:0][7:0] positions;
    logic [15:0][3:0] rels;
    logic [4:0]       f0;
    logic             framing;
  } descriptor_t;

  function automatic descriptor_t descriptor_of(input codeword_record record);
    byte unsigned symbols[240];
    byte unsigned rels[240];
    byte unsigned syndromes[16];
    byte unsigned positions[16];
    byte unsigned ranked[16];
    descriptor_t  result;

    for (int j = 0; j < 240; j++) begin
      symbols[j] = record.data[j / 4][8*(j % 4) +: 8];
      rels[j]    = byte'(record.rel[j / 4][4*(j % 4) +: 4]);
    end
    syndromes_of(symbols, syndromes);
    rank_of(rels, positions, ranked);
    for (int k = 0; k < 16; k++) begin
      result.syndromes[k] = syndromes[k];
      result.positions[k] = positions[k];
      result.rels[k]      = 4'(ranked[k]);
    end
    result.f0      = FINAL ? 5'(certain_erasures(rels, 4 * record.received)) : 5'd0;
    result.framing = record.framing;
    return result;
  endfunction

  int done_count = 0;
  int f0_overflows = 0;
  int f0_counted = 0;
  int release_queue[$];
  int hold_latency_min = 1000;
  int hold_latency_max = 0;
  int done_latency_min = 1000;
  int done_latency_max = 0;
  bit measure_latency = 1'b0;

  always @(posedge clk)
    if (rst_n && desc_done) begin
      codeword_record record;
      descriptor_t    expected;
      int             slot;
      logic [15:0]    word;

      if (expected_queue.size() == 0) begin
        check(1'b0, "desc_done without a codeword");
      end else begin
        record   = expected_queue.pop_front();
        expected = descriptor_of(record);
        slot     = record.slot;
        done_count++;

        if (measure_latency && record.normal_end) begin
          done_latency_min = cycle - record.close_cycle < done_latency_min ?
                             cycle - record.close_cycle : done_latency_min;
          done_latency_max = cycle - record.close_cycle > done_latency_max ?
                             cycle - record.close_cycle : done_latency_max;
        end

        // Ring words of the slot
        for (int w = 0; w < 60; w++) begin
          check(data_ring[w % 4][{4'(slot), 4'(w / 4)}] === record.data[w],
                $sformatf("slot %0d data word %0d", slot, w));
          check(rel_ring[w % 4][{4'(slot), 4'(w / 4)}] === record.rel[w],
                $sformatf("slot %0d rel word %0d", slot, w));
        end
        for (int q = 0; q < 4; q++)
          check(data_ring[q][{4'(slot), 4'hf}] === {expected.syndromes[4*q + 3],
                                                    expected.syndromes[4*q + 2],
                                                    expected.syndromes[4*q + 1],
                                                    expected.syndromes[4*q]},
                $sformatf("slot %0d syndrome word %0d", slot, 60 + q));

        // List words of the slot
        for (int n = 0; n < 13; n++) begin
          if (n < 8)
            word = {expected.positions[2*n + 1], expected.positions[2*n]};
          else if (n < 12)
            word = {expected.rels[4*(n - 8) + 3], expected.rels[4*(n - 8) + 2],
                    expected.rels[4*(n - 8) + 1], expected.rels[4*(n - 8)]};
          else
            word = {10'd0, expected.framing, expected.f0};
          check(list_memory[slot % 2][{3'(slot / 2), 5'(n)}] === word,
                $sformatf("slot %0d list word %0d got %h expected %h", slot, n,
                          list_memory[slot % 2][{3'(slot / 2), 5'(n)}], word));
        end

        // Hold register still holds this descriptor
        check(hold_valid && hold_slot == 4'(slot), $sformatf("hold slot %0d at desc_done", slot));
        check({hold_syndromes, hold_positions, hold_rels, hold_f0, hold_framing} === expected,
              $sformatf("hold contents of slot %0d at desc_done", slot));

        if (record.from_vectors)
          check_against_model(record, expected);

        if (expected.f0 == 5'd17)
          f0_overflows++;
        else if (expected.f0 != 5'd0)
          f0_counted++;

        slot_done[slot] = 1'b1;
        release_queue.push_back(slot);
      end
    end

  // Hold register changes only by a capture with complete contents
  logic [3:0]  previous_slot = '0;
  descriptor_t previous_hold = '0;
  logic        previous_valid = 1'b0;
  int          captures = 0;

  always @(posedge clk)
    if (rst_n) begin
      descriptor_t now_hold;
      now_hold = {hold_syndromes, hold_positions, hold_rels, hold_f0, hold_framing};
      if ((hold_valid && !previous_valid) || hold_slot != previous_slot) begin
        captures++;
        if (expected_queue.size() == 0) begin
          check(1'b0, "hold register loaded without a codeword");
        end else begin
          check(hold_slot == 4'(expected_queue[0].slot), "hold slot at capture");
          check(now_hold === descriptor_of(expected_queue[0]), "hold contents at capture");
          if (measure_latency && expected_queue[0].normal_end) begin
            hold_latency_min = cycle - expected_queue[0].close_cycle < hold_latency_min ?
                               cycle - expected_queue[0].close_cycle : hold_latency_min;
            hold_latency_max = cycle - expected_queue[0].close_cycle > hold_latency_max ?
                               cycle - expected_queue[0].close_cycle : hold_latency_max;
          end
        end
      end else if (previous_valid) begin
        check(now_hold === previous_hold, "hold contents changed without a capture");
      end
      previous_slot  = hold_slot;
      previous_hold  = now_hold;
      previous_valid = hold_valid;
    end else begin
      previous_slot  = '0;
      previous_valid = 1'b0;
    end

  // Control outputs are known from the start of reset on
  always @(negedge clk)
    if ($time > 1ns)
      check(!$isunknown({in_ready, ring_write_enable, rel_write_enable, desc_wr_valid,
                         desc_done, hold_valid, framing_event}),
            "control output unknown");

  // Framing events
  int framing_events = 0;

  always @(posedge clk)
    if (rst_n && framing_event)
      framing_events++;

  // ---------------------------------------------------------------------------
  // Slot release and list port
  // ---------------------------------------------------------------------------

  bit release_hold = 1'b0;
  int release_delay_max = 8;
  int ready_percent = 100;

  initial
    forever begin
      @(negedge clk);
      slot_release  = 1'b0;
      desc_wr_ready = $urandom_range(99) < ready_percent;
      if (rst_n && !release_hold && release_queue.size() != 0
          && $urandom_range(release_delay_max) == 0) begin
        int slot;
        slot            = release_queue.pop_front();
        slot_done[slot] = 1'b0;
        forget_slot(slot);
        slot_release = 1'b1;
      end
    end

  // ---------------------------------------------------------------------------
  // Beat source
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        sop;
    logic        eop;
    logic [15:0] rel;
    logic [31:0] data;
  } beat_t;

  beat_t source_queue[$];
  int    gap_percent = 0;
  int    accepted = 0;
  bit    taken = 1'b0;

  always @(posedge clk) begin
    taken = rst_n && in_valid && in_ready;
    if (taken)
      accepted++;
  end

  // A beat once offered stays offered until it is taken.
  initial
    forever begin
      @(negedge clk);
      if (taken)
        void'(source_queue.pop_front());
      if (!in_valid || taken || !rst_n) begin
        if (source_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
          in_valid = 1'b1;
          in_sop   = source_queue[0].sop;
          in_eop   = source_queue[0].eop;
          in_rel   = source_queue[0].rel;
          in_data  = source_queue[0].data;
        end else begin
          in_valid = 1'b0;
          in_sop   = 1'($urandom);
          in_eop   = 1'($urandom);
          in_rel   = 16'($urandom);
          in_data  = $urandom;
        end
      end
    end

  function automatic logic [15:0] random_rels(input int zero_percent);
    logic [15:0] rels;
    for (int k = 0; k < 4; k++)
      rels[4*k +: 4] = $urandom_range(99) < zero_percent ? 4'd0 : 4'($urandom_range(1, 15));
    return rels;
  endfunction

  // Codeword of given length; last flags as asked
  function automatic void queue_codeword(input int beats, input bit eop_at_end,
                                         input int zero_percent);
    beat_t beat;
    for (int b = 0; b < beats; b++) begin
      beat.sop  = b == 0;
      beat.eop  = eop_at_end && b == beats - 1;
      beat.rel  = random_rels(zero_percent);
      beat.data = $urandom;
      source_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_junk(input int beats);
    beat_t beat;
    repeat (beats) begin
      beat.sop  = 1'b0;
      beat.eop  = 1'($urandom);
      beat.rel  = random_rels(10);
      beat.data = $urandom;
      source_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_random_framing();
    int choice;
    choice = $urandom_range(5);
    case (choice)
      0: queue_codeword($urandom_range(1, 59), 1'b1, 5);
      1: begin
        queue_codeword(60, 1'b0, 5);
        queue_junk($urandom_range(0, 5));
      end
      2: queue_codeword($urandom_range(1, 59), 1'b0, 5);
      3: queue_codeword(1, 1'b1, 5);
      4: queue_junk($urandom_range(1, 6));
      default: queue_codeword(60, 1'b1, $urandom_range(1) != 0 ? 40 : 2);
    endcase
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((source_queue.size() != 0 || expected_queue.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (5) @(negedge clk);
    check(source_queue.size() == 0 && expected_queue.size() == 0,
          $sformatf("traffic drained (%0d beats, %0d codewords left)",
                    source_queue.size(), expected_queue.size()));
  endtask

  // ---------------------------------------------------------------------------
  // Model vectors
  // ---------------------------------------------------------------------------

  // Output beats of the reference model give the framing, the data of every
  // codeword left unchanged and the erasure count of every failed codeword.
  class model_codeword;
    logic [15:0] status;
    logic [31:0] data [60];
    logic [15:0] rel [60];
  endclass

  model_codeword model_queue[$];
  logic [51:0]   vector_in [0:32767];
  logic [67:0]   vector_out [0:65535];
  int            model_checked = 0;

  function automatic void check_against_model(input codeword_record record,
                                              input descriptor_t expected);
    model_codeword model;
    bit            decoded;
    bit            framing;
    logic [4:0]    corrections;
    logic [4:0]    erasures;

    if (model_queue.size() == 0) begin
      check(1'b0, "codeword beyond the model's output");
      return;
    end
    model       = model_queue.pop_front();
    decoded     = model.status[0];
    framing     = model.status[1];
    corrections = model.status[10:6];
    erasures    = model.status[15:11];
    model_checked++;

    check(framing == expected.framing, "framing error as the model");
    for (int b = 0; b < 60; b++) begin
      check(record.rel[b] === model.rel[b], $sformatf("reliability beat %0d as the model", b));
      if (!decoded || corrections == 5'd0)
        check(record.data[b] === model.data[b], $sformatf("data beat %0d as the model", b));
    end
    if (!decoded)
      check(erasures == expected.f0,
            $sformatf("certain erasures %0d, model %0d", expected.f0, erasures));
    if (decoded && corrections == 5'd0)
      check(expected.syndromes == '0, "zero syndromes of a codeword the model leaves unchanged");
  endfunction

  task automatic run_vectors(input string path, input string name);
    model_codeword model;
    int            line;

    foreach (vector_in[i])
      vector_in[i] = '1;
    foreach (vector_out[i])
      vector_out[i] = '1;
    $readmemh({path, "/", name, ".in.hex"}, vector_in);
    $readmemh({path, "/", name, ".out.hex"}, vector_out);
    check(vector_in[0][51:50] == 2'b00 && vector_out[0][67:66] == 2'b00,
          $sformatf("model vectors %s/%s read", path, name));

    line = 0;
    while (line + 59 < 65536 && vector_out[line][67:66] == 2'b00) begin
      model        = new();
      model.status = vector_out[line][63:48];
      for (int b = 0; b < 60; b++) begin
        model.rel[b]  = vector_out[line + b][47:32];
        model.data[b] = vector_out[line + b][31:0];
      end
      model_queue.push_back(model);
      line += 60;
    end

    vectors_running = 1'b1;
    line            = 0;
    while (line < 32768 && vector_in[line][51:50] == 2'b00) begin
      source_queue.push_back(beat_t'(vector_in[line][49:0]));
      line++;
    end
    drain(200000);
    vectors_running = 1'b0;
    check(model_queue.size() == 0,
          $sformatf("%s: %0d codewords of the model left", name, model_queue.size()));
    model_queue.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  string cases_path;
  string vector_sets[] = '{"framing", "review", "trials", "beyond", "detect",
                           "last_trial3", "latency", "workload"};
  int    not_ready_cycles;
  int accepted_before;
  int first_accept;
  int last_accept;

  initial begin
    // Reset and configuration: no beat is taken before config_valid
    queue_codeword(60, 1'b1, 5);
    repeat (4) @(negedge clk);
    rst_n            = 1'b1;
    not_ready_cycles = 0;
    repeat (40) begin
      @(negedge clk);
      if (!in_ready)
        not_ready_cycles++;
    end
    check(not_ready_cycles == 40 && accepted == 0, "in_ready low before config_valid");
    config_valid = 1'b1;

    // Back-to-back codewords, latency and throughput
    measure_latency   = 1'b1;
    release_delay_max = 0;
    repeat (39)
      queue_codeword(60, 1'b1, 5);
    wait (accepted == 1);
    first_accept = cycle;
    wait (accepted == 40 * 60);
    last_accept = cycle;
    drain(2000);
    measure_latency = 1'b0;
    $display("throughput: %0d beats in %0d cycles", 40 * 60, last_accept - first_accept + 1);
    check(last_accept - first_accept + 1 == 40 * 60, "one beat per cycle in steady traffic");
    $display("latency from the last beat: hold %0d to %0d cycles, desc_done %0d to %0d cycles",
             hold_latency_min, hold_latency_max, done_latency_min, done_latency_max);

    // Random gaps, list port stalls and release delays
    gap_percent       = 20;
    ready_percent     = 50;
    release_delay_max = 30;
    repeat (30)
      queue_codeword(60, 1'b1, 8);
    drain(20000);

    // Framing cases of every kind
    gap_percent       = 10;
    ready_percent     = 70;
    release_delay_max = 10;
    queue_junk(3);
    queue_codeword(60, 1'b1, 5);
    queue_codeword(20, 1'b1, 5);
    queue_junk(2);
    queue_codeword(60, 1'b0, 5);
    queue_junk(4);
    queue_codeword(60, 1'b0, 5);
    queue_codeword(1, 1'b1, 5);
    queue_codeword(59, 1'b0, 5);
    queue_codeword(60, 1'b1, 5);
    queue_codeword(59, 1'b1, 5);
    queue_codeword(1, 1'b0, 5);
    queue_codeword(60, 1'b1, 5);
    repeat (150)
      queue_random_framing();
    queue_codeword(60, 1'b1, 5);
    drain(60000);
    check(framing_events == runs,
          $sformatf("framing events %0d against %0d discarded runs", framing_events, runs));

    // Ring full: with no release the input holds after 16 codewords
    wait (release_queue.size() == 0);
    @(negedge clk);
    gap_percent   = 0;
    ready_percent = 100;
    release_hold  = 1'b1;
    repeat (20)
      queue_codeword(60, 1'b1, 5);
    repeat (20 * 60 + 400) @(negedge clk);
    check(done_count > 0 && release_queue.size() == 16, "sixteen slots written while none is free");
    check(!in_ready, "in_ready low with the ring full");
    check(source_queue.size() == 4 * 60 - 2,
          $sformatf("input held with the ring full (%0d beats left)", source_queue.size()));
    release_hold      = 1'b0;
    release_delay_max = 4;
    drain(20000);

    // Stalled descriptor writer: the next codeword must not overwrite it
    // The last beat of the second codeword waits in the head register and
    // the first beat of the third in the skid entry.
    ready_percent   = 0;
    accepted_before = accepted;
    repeat (6)
      queue_codeword(60, 1'b1, 5);
    repeat (300) @(negedge clk);
    check(accepted - accepted_before == 121,
          $sformatf("input held by the stalled writer (%0d beats taken)", accepted - accepted_before));
    check(hold_slot == 4'(expected_queue[0].slot), "hold register kept for the stalled writer");
    ready_percent = 30;
    drain(20000);

    // Reset in mid-traffic, then a beat in the first cycle after release
    queue_codeword(60, 1'b1, 5);
    queue_codeword(60, 1'b1, 5);
    wait (open && open_beats == 30);
    @(negedge clk);
    rst_n        = 1'b0;
    config_valid = 1'b0;
    @(negedge clk);
    check(!in_ready, "in_ready low in reset");
    source_queue.delete();
    expected_queue.delete();
    release_queue.delete();
    foreach (slot_done[s])
      slot_done[s] = 1'b0;
    open    = 1'b0;
    in_run  = 1'b0;
    started = 0;
    repeat (2) @(negedge clk);
    queue_codeword(60, 1'b1, 5);
    queue_codeword(60, 1'b1, 5);
    @(negedge clk);
    check(!in_ready, "in_ready low in reset");
    accepted_before = accepted;
    rst_n           = 1'b1;
    config_valid    = 1'b1;
    @(negedge clk);
    check(in_ready && in_valid, "beat offered and in_ready high in the first cycle after reset");
    @(negedge clk);
    check(accepted == accepted_before + 1, "beat taken in the first cycle after reset");
    drain(5000);

    // Reference model vectors
    gap_percent       = 5;
    ready_percent     = 80;
    release_delay_max = 6;
    if (!$value$plusargs("cases=%s", cases_path)) begin
      check(1'b0, "+cases=DIR of the model vectors given");
    end else begin
      foreach (vector_sets[i])
        run_vectors(cases_path, {FINAL ? "final_" : "", vector_sets[i]});
      if (FINAL)
        run_vectors(cases_path, "final_certain");
    end
    $display("codewords checked against the model: %0d", model_checked);

    $display("codewords %0d, captures %0d, framing events %0d", done_count, captures, framing_events);
    $display("framing errors: %0d early in_eop, %0d missing in_eop, %0d in_sop inside",
             closed_early, closed_without_eop, closed_by_sop);
    $display("certain erasures: %0d codewords with 1 to 16, %0d with more than 16",
             f0_counted, f0_overflows);
    $display("rsdec_input_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "rsdec_input_tb failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "rsdec_input_tb timed out");
  end

endmodule
