// ---------------------------------------------------------------------------
// rsdec_output_tb.sv  Output merge, skid buffer and latency test
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rsdec_output_tb;

  localparam int BEATS          = 60;
  localparam int SLOTS          = 16;
  localparam int RANDOM_WORDS   = 300;
  localparam int BURST_WORDS    = 12;
  localparam int LATENCY_LIMIT  = 4;
  localparam int DECISION_LIMIT = 1;
  localparam int WATCHDOG       = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.57 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Device under test with its arbiters and memories
  // ---------------------------------------------------------------------------

  logic             filled_valid = 1'b0;
  logic [3:0]       filled_slot = '0;
  logic             decision_valid = 1'b0;
  logic [3:0]       decision_slot = '0;
  logic [15:0]      decision_status = '0;
  logic [31:0]      decision_mask = '0;
  logic             verdict_valid = 1'b0;
  logic [3:0]       verdict_slot = '0;
  logic             correct_enable = 1'b1;
  logic             codeword_boundary;
  logic             slot_release;
  logic             codeword_event;
  logic [15:0]      codeword_status;
  logic             out_valid;
  logic             out_ready = 1'b1;
  logic [31:0]      out_data;
  logic [15:0]      out_rel;
  logic             out_sop;
  logic             out_eop;
  logic [15:0]      out_status;

  logic             list_rd_valid;
  logic             list_rd_ready;
  logic             list_rd_macro;
  logic [7:0]       list_rd_addr;
  logic             list_rd_data_valid;
  logic [15:0]      list_rd_data;
  logic             ring_rd_valid;
  logic [1:0]       ring_rd_macro;
  logic [7:0]       ring_rd_addr;
  logic             ring_rd_data_valid;
  logic [31:0]      ring_rd_data;
  logic [15:0]      ring_rd_rel;

  logic             chien_wr_valid = 1'b0;
  logic             chien_wr_ready;
  logic             chien_wr_macro = 1'b0;
  logic [7:0]       chien_wr_addr = '0;
  logic [15:0]      chien_wr_data = '0;
  logic             seq_rd_valid = 1'b0;
  logic             seq_rd_ready;
  logic             seq_rd_macro = 1'b0;
  logic [7:0]       seq_rd_addr = '0;
  logic             seq_rd_data_valid;
  logic [15:0]      seq_rd_data;
  logic             desc_wr_valid = 1'b0;
  logic             desc_wr_ready;
  logic             desc_wr_macro = 1'b0;
  logic [7:0]       desc_wr_addr = '0;
  logic [15:0]      desc_wr_data = '0;
  logic             synd_rd_valid = 1'b0;
  logic             synd_rd_ready;
  logic [1:0]       synd_rd_macro = '0;
  logic [7:0]       synd_rd_addr = '0;
  logic             synd_rd_data_valid;
  logic [31:0]      synd_rd_data;

  logic [1:0]       list_enable;
  logic [1:0]       list_write;
  logic [1:0][7:0]  list_addr;
  logic [1:0][15:0] list_write_data;
  logic [1:0][15:0] list_read_data;
  logic [3:0]       ring_write_enable = '0;
  logic [3:0][7:0]  ring_write_addr = '0;
  logic [3:0][31:0] ring_write_data = '0;
  logic [3:0][15:0] rel_write_data = '0;
  logic [3:0]       data_read_enable;
  logic [3:0][7:0]  data_read_addr;
  logic [3:0][31:0] data_read_data;
  logic [3:0]       rel_read_enable;
  logic [3:0][7:0]  rel_read_addr;
  logic [3:0][15:0] rel_read_data;

  rsdec_output u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .filled_valid       (filled_valid),
    .filled_slot        (filled_slot),
    .decision_valid     (decision_valid),
    .decision_slot      (decision_slot),
    .decision_status    (decision_status),
    .decision_mask      (decision_mask),
    .verdict_valid      (verdict_valid),
    .verdict_slot       (verdict_slot),
    .list_rd_valid      (list_rd_valid),
    .list_rd_ready      (list_rd_ready),
    .list_rd_macro      (list_rd_macro),
    .list_rd_addr       (list_rd_addr),
    .list_rd_data_valid (list_rd_data_valid),
    .list_rd_data       (list_rd_data),
    .ring_rd_valid      (ring_rd_valid),
    .ring_rd_macro      (ring_rd_macro),
    .ring_rd_addr       (ring_rd_addr),
    .ring_rd_data_valid (ring_rd_data_valid),
    .ring_rd_data       (ring_rd_data),
    .ring_rd_rel        (ring_rd_rel),
    .correct_enable     (correct_enable),
    .codeword_boundary  (codeword_boundary),
    .slot_release       (slot_release),
    .codeword_event     (codeword_event),
    .codeword_status    (codeword_status),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_rel            (out_rel),
    .out_sop            (out_sop),
    .out_eop            (out_eop),
    .out_status         (out_status)
  );

  rsdec_list_port u_list_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .out_rd_valid      (list_rd_valid),
    .out_rd_ready      (list_rd_ready),
    .out_rd_macro      (list_rd_macro),
    .out_rd_addr       (list_rd_addr),
    .out_rd_data_valid (list_rd_data_valid),
    .out_rd_data       (list_rd_data),
    .chien_wr_valid    (chien_wr_valid),
    .chien_wr_ready    (chien_wr_ready),
    .chien_wr_macro    (chien_wr_macro),
    .chien_wr_addr     (chien_wr_addr),
    .chien_wr_data     (chien_wr_data),
    .seq_rd_valid      (seq_rd_valid),
    .seq_rd_ready      (seq_rd_ready),
    .seq_rd_macro      (seq_rd_macro),
    .seq_rd_addr       (seq_rd_addr),
    .seq_rd_data_valid (seq_rd_data_valid),
    .seq_rd_data       (seq_rd_data),
    .desc_wr_valid     (desc_wr_valid),
    .desc_wr_ready     (desc_wr_ready),
    .desc_wr_macro     (desc_wr_macro),
    .desc_wr_addr      (desc_wr_addr),
    .desc_wr_data      (desc_wr_data),
    .list_enable       (list_enable),
    .list_write        (list_write),
    .list_addr         (list_addr),
    .list_write_data   (list_write_data),
    .list_read_data    (list_read_data)
  );

  rsdec_ring_port u_ring_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .out_rd_valid       (ring_rd_valid),
    .out_rd_macro       (ring_rd_macro),
    .out_rd_addr        (ring_rd_addr),
    .out_rd_data_valid  (ring_rd_data_valid),
    .out_rd_data        (ring_rd_data),
    .out_rd_rel         (ring_rd_rel),
    .synd_rd_valid      (synd_rd_valid),
    .synd_rd_ready      (synd_rd_ready),
    .synd_rd_macro      (synd_rd_macro),
    .synd_rd_addr       (synd_rd_addr),
    .synd_rd_data_valid (synd_rd_data_valid),
    .synd_rd_data       (synd_rd_data),
    .data_read_enable   (data_read_enable),
    .data_read_addr     (data_read_addr),
    .data_read_data     (data_read_data),
    .rel_read_enable    (rel_read_enable),
    .rel_read_addr      (rel_read_addr),
    .rel_read_data      (rel_read_data)
  );

  for (genvar m = 0; m < 4; m++) begin : g_ring
    rsdec_sram_2p_256x32 u_data (
      .clk          (clk),
      .write_enable (ring_write_enable[m]),
      .write_addr   (ring_write_addr[m]),
      .write_data   (ring_write_data[m]),
      .read_enable  (data_read_enable[m]),
      .read_addr    (data_read_addr[m]),
      .read_data    (data_read_data[m])
    );

    rsdec_sram_2p_256x16 u_rel (
      .clk          (clk),
      .write_enable (ring_write_enable[m]),
      .write_addr   (ring_write_addr[m]),
      .write_data   (rel_write_data[m]),
      .read_enable  (rel_read_enable[m]),
      .read_addr    (rel_read_addr[m]),
      .read_data    (rel_read_data[m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_list
    rsdec_sram_1p_256x16 u_list (
      .clk        (clk),
      .enable     (list_enable[m]),
      .write      (list_write[m]),
      .addr       (list_addr[m]),
      .write_data (list_write_data[m]),
      .read_data  (list_read_data[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Codeword descriptions
  // ---------------------------------------------------------------------------

  typedef struct {
    int          number;
    int          slot;
    logic [31:0] data [BEATS];
    logic [15:0] rel [BEATS];
    logic [15:0] status;
    int          count;
    logic [7:0]  position [16];
    logic [7:0]  value [16];
  } codeword_t;

  codeword_t expected [$];
  int        cycle = 0;
  int        errors = 0;
  int        produced = 0;
  int        released = 0;
  int        verdicts = 0;
  bit        verdict_seen [SLOTS];
  int        received = 0;
  int        pattern_seen [8];
  int        stall_cycles = 0;
  bit        latency_pending = 1'b0;
  int        latency_start = 0;
  int        latency_seen [$];

  always @(posedge clk)
    cycle <= cycle + 1;

  // The last beat of a codeword leaves only after its verdict.
  always @(posedge clk)
    if (verdict_valid)
      verdict_seen[verdict_slot] <= 1'b1;

  function automatic codeword_t make_codeword(int number, int pattern);
    codeword_t word;
    logic [239:0] used;
    int           k;
    int           base;
    word.number = number;
    word.slot   = number % SLOTS;
    for (int b = 0; b < BEATS; b++) begin
      word.data[b] = $urandom;
      word.rel[b]  = 16'($urandom);
    end
    used = '0;
    case (pattern)
      0: k = 0;
      1: k = $urandom_range(16, 1);
      2: k = 16;
      3: k = 16;
      4: k = 1;
      5: k = 1;
      6: k = 8;
      default: k = 4;
    endcase
    base = $urandom_range(200);
    for (int i = 0; i < k; i++) begin
      int position;
      case (pattern)
        2: position = i;
        3: position = 224 + i;
        4: position = 239;
        5: position = 0;
        6: position = base + i * 4 + 3;
        7: position = 4 * $urandom_range(59) + i;
        default: begin
          do position = $urandom_range(239); while (used[position]);
        end
      endcase
      used[position] = 1'b1;
    end
    word.count = 0;
    for (int j = 0; j < 240; j++)
      if (used[j]) begin
        word.position[word.count] = 8'(j);
        word.value[word.count]    = 8'($urandom_range(255, 1));
        word.count++;
      end
    word.status = {5'($urandom_range(16)), 5'(word.count), 4'($urandom_range(8)),
                   1'($urandom), word.count != 0 || 1'($urandom)};
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Producer: ring writes through port A
  // ---------------------------------------------------------------------------

  // The slot counts as filled, as at the first trial taken, once its last
  // ring word is written.
  task automatic write_ring(codeword_t word);
    for (int b = 0; b < BEATS; b++) begin
      @(negedge clk);
      ring_write_enable               <= 4'b0001 << b[1:0];
      ring_write_addr[b[1:0]]         <= {4'(word.slot), 4'(b / 4)};
      ring_write_data[b[1:0]]         <= word.data[b];
      rel_write_data[b[1:0]]          <= word.rel[b];
    end
    @(negedge clk);
    ring_write_enable <= '0;
    filled_valid      <= 1'b1;
    filled_slot       <= 4'(word.slot);
    @(negedge clk);
    filled_valid      <= 1'b0;
  endtask

  // Corrections of the first beat, as the decision carries them
  function automatic logic [31:0] first_beat_mask(codeword_t word);
    logic [31:0] mask;
    mask = '0;
    for (int i = 0; i < word.count; i++)
      if (word.position[i] < 8'd4)
        mask[8 * word.position[i][1:0] +: 8] = word.value[i];
    return mask;
  endfunction

  task automatic send_decision(codeword_t word);
    @(negedge clk);
    decision_valid  <= 1'b1;
    decision_slot   <= 4'(word.slot);
    decision_status <= word.status;
    decision_mask   <= word.status[0] ? first_beat_mask(word) : 32'd0;
    @(negedge clk);
    decision_valid  <= 1'b0;
  endtask

  task automatic write_list(int slot, int word_number, logic [15:0] value);
    @(negedge clk);
    chien_wr_valid <= 1'b1;
    chien_wr_macro <= 1'(slot);
    chien_wr_addr  <= {3'(slot >> 1), 5'(word_number)};
    chien_wr_data  <= value;
    // The grant is sampled in mid cycle, after the request has settled.
    #1;
    while (!chien_wr_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    chien_wr_valid <= 1'b0;
  endtask

  // Noise from rejected trials, the corrections written before the
  // decision, the decision, the rest of the corrections, then the status
  // word. The output may read nothing of the list before the verdict.
  int decision_percent = 100;

  task automatic write_verdict(codeword_t word, int spacing);
    int early;
    early = $urandom_range(word.count);
    for (int i = 0; i < 16; i++)
      if (i >= early && $urandom_range(3) == 0)
        write_list(word.slot, 16 + i, 16'($urandom));
    for (int i = 0; i < early; i++)
      write_list(word.slot, 16 + i, {word.value[i], word.position[i]});
    if ($urandom_range(99) < decision_percent)
      send_decision(word);
    for (int i = early; i < word.count; i++)
      write_list(word.slot, 16 + i, {word.value[i], word.position[i]});
    write_list(word.slot, 13, word.status);
    repeat ($urandom_range(spacing)) @(negedge clk);
    @(negedge clk);
    verdict_valid <= 1'b1;
    verdict_slot  <= 4'(word.slot);
    @(negedge clk);
    verdict_valid <= 1'b0;
    verdicts++;
  endtask

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  int          beat = 0;
  codeword_t   current;
  bit          apply_current;
  logic [31:0] held_data;
  logic [15:0] held_rel;
  logic [15:0] held_status;
  logic        held_sop;
  logic        held_eop;
  bit          holding = 1'b0;
  bit          sop_accepted = 1'b0;
  logic [15:0] sop_status;
  logic        apply_queue [$];

  // The merge takes the enable when the first beat of a codeword leaves the
  // beat buffer.
  always @(posedge clk)
    if (rst_n && u_dut.merge_take_status)
      apply_queue.push_back(correct_enable);

  always @(posedge clk) begin
    if (rst_n) begin
      // Held while stalled
      if (holding && (out_valid !== 1'b1 || out_data !== held_data || out_rel !== held_rel
                      || out_sop !== held_sop || out_eop !== held_eop
                      || out_status !== held_status)) begin
        errors++;
        $display("cycle %0d: output changed while stalled", cycle);
      end
      holding = out_valid && !out_ready;
      held_data   = out_data;
      held_rel    = out_rel;
      held_sop    = out_sop;
      held_eop    = out_eop;
      held_status = out_status;
      if (out_valid && !out_ready)
        stall_cycles++;

      // Counter event one cycle after the first beat is taken
      if (codeword_event !== sop_accepted || (sop_accepted && codeword_status !== sop_status)) begin
        errors++;
        $display("cycle %0d: codeword event %b status %h, expected %b %h", cycle,
                 codeword_event, codeword_status, sop_accepted, sop_status);
      end
      sop_accepted = out_valid && out_ready && out_sop;
      sop_status   = out_status;

      if (out_valid === 1'bx || out_sop === 1'bx) begin
        errors++;
        $display("cycle %0d: unknown output control", cycle);
      end

      if (latency_pending && out_valid) begin
        latency_seen.push_back(cycle - latency_start);
        latency_pending = 1'b0;
      end

      if (out_valid && out_ready) begin
        logic [31:0] data_expected;
        if (beat == 0) begin
          if (expected.size() == 0) begin
            errors++;
            $display("cycle %0d: beat with no codeword expected", cycle);
          end else begin
            current = expected.pop_front();
            apply_current = apply_queue.pop_front();
          end
        end
        data_expected = current.data[beat];
        if (apply_current)
          for (int i = 0; i < current.count; i++)
            if (int'(current.position[i]) / 4 == beat)
              data_expected[8 * (current.position[i] % 4) +: 8] ^= current.value[i];
        if (out_data !== data_expected || out_rel !== current.rel[beat]
            || out_sop !== (beat == 0) || out_eop !== (beat == BEATS - 1)
            || out_status !== (beat == 0 ? current.status : 16'd0)) begin
          errors++;
          if (errors < 20)
            $display("cycle %0d: codeword %0d beat %0d: data %h rel %h sop %b eop %b status %h, expected %h %h %h",
                     cycle, current.number, beat, out_data, out_rel, out_sop, out_eop,
                     out_status, data_expected, current.rel[beat], current.status);
        end
        if (beat == BEATS - 1) begin
          if (!verdict_seen[current.slot]) begin
            errors++;
            $display("cycle %0d: codeword %0d left before its verdict", cycle, current.number);
          end
          verdict_seen[current.slot] <= 1'b0;
          beat = 0;
          received++;
        end else begin
          beat++;
        end
      end

      if (slot_release) begin
        released++;
        if (released > received + 1) begin
          errors++;
          $display("cycle %0d: slot released %0d codewords ahead of the output", cycle,
                   released - received);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Contending traffic
  // ---------------------------------------------------------------------------

  bit contend = 1'b0;
  int synd_grants = 0;

  always @(posedge clk)
    if (rst_n) begin
      if (!synd_rd_valid || synd_rd_ready) begin
        synd_rd_valid <= contend && $urandom_range(3) != 0;
        synd_rd_macro <= 2'($urandom);
        synd_rd_addr  <= 8'($urandom);
      end
      if (synd_rd_valid && synd_rd_ready)
        synd_grants++;
      if (!seq_rd_valid || seq_rd_ready) begin
        seq_rd_valid <= contend && $urandom_range(3) != 0;
        seq_rd_macro <= 1'($urandom);
        seq_rd_addr  <= 8'($urandom);
      end
      if (!desc_wr_valid || desc_wr_ready) begin
        desc_wr_valid <= contend && $urandom_range(3) == 0;
        desc_wr_macro <= 1'($urandom);
        desc_wr_addr  <= {3'($urandom), 5'($urandom_range(12))};
        desc_wr_data  <= 16'($urandom);
      end
    end

  // Syndrome reads never share a cycle and macro with the output.
  always @(posedge clk)
    if (rst_n && synd_rd_valid && synd_rd_ready && ring_rd_valid
        && ring_rd_macro == synd_rd_macro) begin
      errors++;
      $display("cycle %0d: syndrome read granted on the output's macro", cycle);
    end

  // The enable changes at a clock edge while the output is between
  // codewords, as the register block applies it, often in the very cycle
  // in which a first beat is merged.
  bit toggle_enable = 1'b0;
  int toggles = 0;

  always @(posedge clk)
    if (toggle_enable && codeword_boundary
        && $urandom_range(u_dut.merge_take_status ? 1 : 50) == 0) begin
      correct_enable <= !correct_enable;
      toggles++;
    end else if (!toggle_enable && codeword_boundary) begin
      correct_enable <= 1'b1;
    end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int ready_mode = 0;

  always @(posedge clk)
    case (ready_mode)
      0:       out_ready <= 1'b1;
      1:       out_ready <= $urandom_range(3) != 0;
      2:       out_ready <= $urandom_range(3) == 0;
      default: out_ready <= ($urandom_range(99) < 3) ? !out_ready : out_ready;
    endcase

  task automatic wait_idle();
    while (released != produced || beat != 0 || out_valid)
      @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  // Latency from the decision when one is given, else from the verdict.
  // With a decision, the corrections are written after it.
  task automatic run_latency(int pattern, bit decided, int verdict_delay = 0);
    codeword_t word;
    word = make_codeword(produced, pattern);
    write_ring(word);
    expected.push_back(word);
    produced++;
    for (int i = 0; i < 16; i++)
      write_list(word.slot, 16 + i, 16'($urandom));
    repeat (5) @(negedge clk);
    if (decided) begin
      decision_valid  <= 1'b1;
      decision_slot   <= 4'(word.slot);
      decision_status <= word.status;
      decision_mask   <= word.status[0] ? first_beat_mask(word) : 32'd0;
      latency_pending = 1'b1;
      latency_start   = cycle;
      @(negedge clk);
      decision_valid  <= 1'b0;
    end
    for (int i = 0; i < word.count; i++)
      write_list(word.slot, 16 + i, {word.value[i], word.position[i]});
    write_list(word.slot, 13, word.status);
    repeat (verdict_delay) @(negedge clk);
    @(negedge clk);
    verdict_valid   <= 1'b1;
    verdict_slot    <= 4'(word.slot);
    if (!decided) begin
      latency_pending = 1'b1;
      latency_start   = cycle;
    end
    @(negedge clk);
    verdict_valid   <= 1'b0;
    wait_idle();
  endtask

  mailbox #(codeword_t) ready_words = new();

  task automatic produce(int count, int pattern_limit);
    for (int n = 0; n < count; n++) begin
      codeword_t word;
      int pattern;
      while (produced - released >= SLOTS)
        @(negedge clk);
      pattern = $urandom_range(pattern_limit);
      pattern_seen[pattern]++;
      word = make_codeword(produced, pattern);
      write_ring(word);
      expected.push_back(word);
      produced++;
      ready_words.put(word);
    end
  endtask

  // The judge gives verdicts on produced codewords while the producer
  // goes on.
  int judge_spacing = 40;

  initial
    forever begin
      codeword_t word;
      ready_words.get(word);
      write_verdict(word, judge_spacing);
    end

  task automatic run_random(int count, int spacing);
    judge_spacing = spacing;
    produce(count, 7);
    wait_idle();
  endtask

  int burst_start;
  int burst_end;

  task automatic run_burst(bit packed_corrections, int limit);
    codeword_t burst [$];
    for (int n = 0; n < BURST_WORDS; n++) begin
      codeword_t word;
      int        pattern;
      pattern = packed_corrections ? n % 8 : (n % 3 == 0 ? 0 : (n % 3 == 1 ? 1 : 7));
      word = make_codeword(produced, pattern);
      write_ring(word);
      expected.push_back(word);
      produced++;
      for (int i = 0; i < word.count; i++)
        write_list(word.slot, 16 + i, {word.value[i], word.position[i]});
      write_list(word.slot, 13, word.status);
      burst.push_back(word);
    end
    // Each verdict comes a cycle after its decision, beside the next one.
    @(negedge clk);
    burst_start = cycle;
    for (int n = 0; n <= BURST_WORDS; n++) begin
      decision_valid <= n < BURST_WORDS;
      if (n < BURST_WORDS) begin
        decision_slot   <= 4'(burst[n].slot);
        decision_status <= burst[n].status;
        decision_mask   <= burst[n].status[0] ? first_beat_mask(burst[n]) : 32'd0;
      end
      verdict_valid <= n > 0;
      if (n > 0)
        verdict_slot <= 4'(burst[n - 1].slot);
      @(negedge clk);
    end
    decision_valid <= 1'b0;
    verdict_valid  <= 1'b0;
    wait (received == produced);
    burst_end = cycle;
    $display("burst of %0d codewords (%s) left in %0d cycles, limit %0d", BURST_WORDS,
             packed_corrections ? "packed corrections" : "random corrections",
             burst_end - burst_start, limit);
    if (burst_end - burst_start > limit) begin
      errors++;
      $display("output slower than the limit");
    end
    wait_idle();
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    // Latency on an idle decoder, from the verdict alone and from a
    // decision that comes before the corrections are written
    decision_percent = 0;
    run_latency(0, 1'b0);
    run_latency(4, 1'b0);
    run_latency(5, 1'b0);
    run_latency(1, 1'b0);
    run_latency(2, 1'b0);
    $display("verdict to first beat: %p cycles", latency_seen);
    if (latency_seen.size() != 5 || latency_seen[0] > LATENCY_LIMIT
        || latency_seen[1] > LATENCY_LIMIT || latency_seen[2] > LATENCY_LIMIT + 2) begin
      errors++;
      $display("latency above the limit");
    end
    latency_seen.delete();
    for (int pattern = 0; pattern < 8; pattern++)
      run_latency(pattern, 1'b1);

    // A verdict long after the decision holds the last beat back.
    run_latency(0, 1'b1, 2 * BEATS);
    run_latency(5, 1'b1, 2 * BEATS);
    $display("decision to first beat: %p cycles", latency_seen);
    if (latency_seen.size() != 10) begin
      errors++;
      $display("latency runs missing");
    end
    for (int n = 0; n < latency_seen.size(); n++)
      if (latency_seen[n] > DECISION_LIMIT) begin
        errors++;
        $display("latency above the limit");
      end
    decision_percent = 100;

    // Verdicts back to back, output always ready. Random positions must
    // leave at one beat per cycle. Sixteen corrections packed into four
    // beats need sixteen list reads, so a small loss is allowed there.
    run_burst(1'b0, BURST_WORDS * BEATS + 10);
    run_burst(1'b1, BURST_WORDS * (BEATS + 2));

    // Random traffic under backpressure and contention, some of it without
    // decisions
    contend = 1'b1;
    for (int mode = 0; mode < 4; mode++) begin
      ready_mode = mode;
      decision_percent = mode == 3 ? 50 : 100;
      run_random(RANDOM_WORDS / 4, 40);
    end

    // Correction enable changes between codewords
    ready_mode = 1;
    toggle_enable = 1'b1;
    run_random(40, 10);
    toggle_enable = 1'b0;

    $display("codewords %0d, verdicts %0d, released %0d, stalled cycles %0d, syndrome reads %0d",
             received, verdicts, released, stall_cycles, synd_grants);
    $display("patterns %p, enable changes %0d", pattern_seen, toggles);
    if (errors == 0 && received == produced && released == produced && expected.size() == 0)
      $display("OUTPUT PASS");
    else
      $error("OUTPUT FAIL: %0d errors, %0d of %0d codewords", errors, received, produced);
    $finish;
  end

  initial begin
    #(WATCHDOG * 7.14ns);
    $error("OUTPUT FAIL: watchdog, %0d of %0d codewords", received, produced);
    $finish;
  end

endmodule
