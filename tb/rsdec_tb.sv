// ---------------------------------------------------------------------------
// rsdec_tb.sv  Self-checking decoder testbench
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rsdec_tb;

  // ---------------------------------------------------------------------------
  // Sizes, addresses and limits
  // ---------------------------------------------------------------------------
  localparam int BEATS             = 60;
  localparam int MAX_LINES         = 65536;
  localparam int WINDOW            = 16;
  localparam int WINDOWS_MINIMUM   = 32;
  localparam int RING_SLOTS        = 16;
  localparam int NO_LIMIT          = 15;
  localparam int CYCLE_LIMIT       = 250000;
  localparam int STALL_LIMIT       = 20000;
  localparam int APB_TIMEOUT       = 2000;

  localparam logic [7:0] ADDRESS_ID      = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS  = 8'h08;
  localparam logic [7:0] ADDRESS_DECODED = 8'h10;
  localparam logic [7:0] ADDRESS_FAILED  = 8'h14;
  localparam logic [7:0] ADDRESS_SYMBOLS = 8'h18;
  localparam logic [7:0] ADDRESS_FRAMING = 8'h1C;

  localparam logic [31:0] CONTROL_RESET  = 32'h0000_0081;
  localparam logic [31:0] CONTROL_MASK   = 32'h0000_00F1;

  localparam real PT_PERIOD_NS  = 6.024;
  localparam real APB_PERIOD_NS = 20.0;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTS,
    READY_STALLS,
    READY_HOLD
  } ready_mode_t;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real clock_period_ns = 7.142;

  logic clk    = 1'b0;
  logic pt_clk = 1'b0;
  logic pclk   = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clock_period_ns))
      clock_period_ns = 7.142;
    #0.9;
    forever #(clock_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #2.3;
    forever #(PT_PERIOD_NS / 2.0) pt_clk = ~pt_clk;
  end

  initial begin
    #5.1;
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic          rst_n      = 1'b1;
  logic          pt_rst_n   = 1'b1;
  logic          presetn    = 1'b1;

  logic          in_valid   = 1'b0;
  logic          in_ready;
  logic [31:0]   in_data    = '0;
  logic [15:0]   in_rel     = '0;
  logic          in_sop     = 1'b0;
  logic          in_eop     = 1'b0;

  logic          out_valid;
  logic          out_ready  = 1'b0;
  logic [31:0]   out_data;
  logic [15:0]   out_rel;
  logic          out_sop;
  logic          out_eop;
  logic [15:0]   out_status;

  logic [7:0]    apb_addr   = '0;
  logic          apb_sel    = 1'b0;
  logic          apb_enable = 1'b0;
  logic          apb_write  = 1'b0;
  logic [31:0]   apb_wdata  = '0;
  logic [31:0]   apb_rdata;
  logic          apb_ready;
  logic          apb_slverr;

  logic [143:0]  pt_in_data = '0;
  logic [143:0]  pt_out_data;

  logic          scan_en    = 1'b0;
  logic          test_mode  = 1'b0;
  logic [7:0]    scan_in    = '0;
  logic [7:0]    scan_out;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  // Only the first failure is reported, since the time step still completes after $finish
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  // Each process draws from its own generator, so a run repeats in any simulator
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  logic [31:0] driver_state = 32'h1234_5678;
  logic [31:0] ready_state  = 32'h9abc_def1;
  logic [31:0] pt_state     = 32'h2468_ace1;
  logic [31:0] main_state   = 32'h1357_9bdf;

  function automatic logic [31:0] driver_random();
    driver_state = xorshift(driver_state);
    return driver_state;
  endfunction

  function automatic logic [31:0] ready_random();
    ready_state = xorshift(ready_state);
    return ready_state;
  endfunction

  function automatic logic [31:0] main_random();
    main_state = xorshift(main_state);
    return main_state;
  endfunction

  // ---------------------------------------------------------------------------
  // Vector sets
  // ---------------------------------------------------------------------------
  logic [51:0]  input_lines   [MAX_LINES];
  logic [67:0]  output_lines  [MAX_LINES];
  logic [67:0]  variant_lines [MAX_LINES];
  int           input_count     = 0;
  int           output_count    = 0;
  int           codeword_count  = 0;
  string        set_name        = "";
  bit           final_revision  = 1'b0;
  int           roots_per_cycle = 0;

  localparam int SIDE_INPUT   = 0;
  localparam int SIDE_OUTPUT  = 1;
  localparam int SIDE_VARIANT = 2;

  task automatic read_lines(input string path, input int side, output int count);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("vector file %s is missing", path));
    $fclose(handle);

    // Lines past the end keep a marker that no vector line carries
    count = 0;
    if (side == SIDE_OUTPUT) begin
      for (int i = 0; i < MAX_LINES; i++)
        output_lines[i] = {2'b11, 66'd0};
      $readmemh(path, output_lines);
      while (count < MAX_LINES && output_lines[count][67:66] == 2'b00)
        count++;
    end else if (side == SIDE_VARIANT) begin
      for (int i = 0; i < MAX_LINES; i++)
        variant_lines[i] = {2'b11, 66'd0};
      $readmemh(path, variant_lines);
      while (count < MAX_LINES && variant_lines[count][67:66] == 2'b00)
        count++;
    end else begin
      for (int i = 0; i < MAX_LINES; i++)
        input_lines[i] = {2'b11, 50'd0};
      $readmemh(path, input_lines);
      while (count < MAX_LINES && input_lines[count][51:50] == 2'b00)
        count++;
    end
    if (count == 0)
      fail($sformatf("vector file %s holds no beat", path));
  endtask

  task automatic load_set(input string name, input bit framed);
    string prefix;
    prefix = final_revision ? "final_" : "";
    set_name = {prefix, name};
    read_lines({"tests/cases/", set_name, ".in.hex"}, SIDE_INPUT, input_count);
    read_lines({"tests/cases/", set_name, ".out.hex"}, SIDE_OUTPUT, output_count);
    if (output_count % BEATS != 0)
      fail($sformatf("%s: %0d expected beats is no whole number of codewords", set_name, output_count));
    codeword_count = output_count / BEATS;
    if (framed) begin
      if (input_count != output_count)
        fail($sformatf("%s: %0d input beats against %0d expected beats", set_name, input_count, output_count));
      for (int codeword = 0; codeword < codeword_count; codeword++)
        if (input_lines[codeword * BEATS][49] !== 1'b1 || input_lines[codeword * BEATS + BEATS - 1][48] !== 1'b1)
          fail($sformatf("%s: codeword %0d is not framed by sop and eop", set_name, codeword));
    end
    $display("set %s: %0d codewords", set_name, codeword_count);
  endtask

  // ---------------------------------------------------------------------------
  // Expected beats
  // ---------------------------------------------------------------------------
  typedef struct {
    int codeword;
    bit detect;
    int last_trial;
    bit either;
    bit other_detect;
    int other_last_trial;
  } expectation_t;

  expectation_t expectations[$];

  bit  next_detect           = 1'b0;
  int  next_last_trial       = NO_LIMIT;
  bit  next_either           = 1'b0;
  bit  next_other_detect     = 1'b0;
  int  next_other_last_trial = NO_LIMIT;

  function automatic expectation_t make_expectation(input int codeword);
    expectation_t entry;
    entry.codeword         = codeword;
    entry.detect           = next_detect;
    entry.last_trial       = next_last_trial;
    entry.either           = next_either;
    entry.other_detect     = next_other_detect;
    entry.other_last_trial = next_other_last_trial;
    return entry;
  endfunction

  function automatic logic [4:0] certain_erasures(input int codeword);
    int zeros;
    zeros = 0;
    for (int beat = 0; beat < BEATS; beat++)
      for (int k = 0; k < 4; k++)
        if (input_lines[codeword * BEATS + beat][32 + 4 * k +: 4] == 4'd0)
          zeros++;
    return (zeros > 16) ? 5'd17 : 5'(zeros);
  endfunction

  // A decoded codeword whose trial lies above last_trial fails, leaving data unchanged
  function automatic logic [67:0] expected_beat(input int codeword, input int beat, input bit detect,
                                                input int last_trial);
    logic [67:0] line;
    logic [15:0] status;
    logic [4:0]  erasures;
    bit          cut;
    line   = output_lines[codeword * BEATS + beat];
    status = output_lines[codeword * BEATS][63:48];
    cut    = status[0] && (int'(status[5:2]) > last_trial);
    if (!detect && !cut)
      return line;
    if (cut && beat == 0) begin
      erasures = final_revision ? certain_erasures(codeword) : 5'd0;
      line[63:48] = {erasures, 5'd0, 4'd0, 1'b0, 1'b0};
    end
    line[47:0] = input_lines[codeword * BEATS + beat][47:0];
    return line;
  endfunction

  function automatic bit beat_matches(input logic [67:0] seen, input logic [67:0] expected);
    if (seen[65:64] !== expected[65:64])
      return 1'b0;
    if (seen[47:0] !== expected[47:0])
      return 1'b0;
    if (expected[65] && seen[63:48] !== expected[63:48])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic string describe_mismatch(input logic [67:0] seen, input logic [67:0] expected);
    string text;
    text = "";
    if (seen[65] !== expected[65])
      text = {text, $sformatf(" sop %b expected %b", seen[65], expected[65])};
    if (seen[64] !== expected[64])
      text = {text, $sformatf(" eop %b expected %b", seen[64], expected[64])};
    if (expected[65] && seen[63:48] !== expected[63:48])
      text = {text, $sformatf(" status %h expected %h", seen[63:48], expected[63:48])};
    if (seen[47:32] !== expected[47:32])
      text = {text, $sformatf(" rel %h expected %h", seen[47:32], expected[47:32])};
    if (seen[31:0] !== expected[31:0])
      text = {text, $sformatf(" data %h expected %h", seen[31:0], expected[31:0])};
    return text;
  endfunction

  // The model's set for a configuration must agree with the bench's reading of CONTROL
  task automatic check_variant(input string name, input bit detect, input int last_trial);
    string variant_name;
    int    count;
    logic [67:0] expected;
    variant_name = {final_revision ? "final_" : "", name};
    read_lines({"tests/cases/", variant_name, ".out.hex"}, SIDE_VARIANT, count);
    if (count != output_count)
      fail($sformatf("%s holds %0d beats against %0d in %s", variant_name, count, output_count, set_name));
    for (int line = 0; line < count; line++) begin
      expected = expected_beat(line / BEATS, line % BEATS, detect, last_trial);
      if (!beat_matches(variant_lines[line], expected))
        fail($sformatf("%s codeword %0d beat %0d disagrees with the bench's configuration reading:%s", variant_name,
                       line / BEATS, line % BEATS, describe_mismatch(variant_lines[line], expected)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Codeword input
  // ---------------------------------------------------------------------------
  longint cycle             = 0;
  int     release_edges     = 0;
  longint accepted_beats    = 0;
  longint last_accept_cycle = 0;
  longint idle_accept       = 0;
  longint start_cycles[$];

  int  gap_percent   = 0;
  int  gap_longest   = 1;
  int  driver_beat   = -1;

  // Inputs change on the falling edge, and acceptance is read back from the monitor
  real driver_time   = -1.0;
  real release_time  = -1.0;

  task automatic input_idle();
    logic [31:0] junk;
    junk = driver_random();
    in_valid = 1'b0;
    in_data  = driver_random();
    in_rel   = junk[15:0];
    in_sop   = junk[16];
    in_eop   = junk[17];
  endtask

  task automatic driver_cycle();
    @(posedge clk);
    @(negedge clk);
    driver_time = $realtime;
  endtask

  // A core reset ends the codeword in flight, and the next beat is presented at release
  task automatic wait_core_release(output bit aborted);
    input_idle();
    aborted = 1'b1;
    driver_beat = -1;
    wait (rst_n === 1'b1);
    driver_time  = $realtime;
    release_time = $realtime;
  endtask

  task automatic drive_idle(input int cycles, output bit aborted);
    aborted = 1'b0;
    for (int cycle_index = 0; cycle_index < cycles; cycle_index++) begin
      input_idle();
      driver_cycle();
      if (rst_n !== 1'b1) begin
        wait_core_release(aborted);
        return;
      end
    end
  endtask

  task automatic drive_beat(input logic [51:0] line, output bit aborted);
    longint taken;
    aborted = 1'b0;
    if ($realtime != driver_time)
      driver_cycle();
    taken    = accepted_beats;
    in_valid = 1'b1;
    in_sop   = line[49];
    in_eop   = line[48];
    in_rel   = line[47:32];
    in_data  = line[31:0];
    forever begin
      driver_cycle();
      if (rst_n !== 1'b1) begin
        wait_core_release(aborted);
        return;
      end
      if (accepted_beats != taken)
        break;
    end
    input_idle();
  endtask

  function automatic int random_gap();
    if (gap_percent == 0 || driver_random() % 100 >= gap_percent)
      return 0;
    return 1 + int'(driver_random() % gap_longest);
  endfunction

  task automatic send_codeword(input int codeword, input int gap_beat, input int gap_length, output bit aborted);
    int idle;
    expectations.push_back(make_expectation(codeword));
    for (int beat = 0; beat < BEATS; beat++) begin
      driver_beat = beat;
      idle = (beat == gap_beat) ? gap_length : random_gap();
      if (beat == 0 && $realtime == release_time)
        idle = 0;
      if (idle > 0) begin
        drive_idle(idle, aborted);
        if (aborted)
          return;
      end
      drive_beat(input_lines[codeword * BEATS + beat], aborted);
      if (aborted)
        return;
    end
    driver_beat = -1;
  endtask

  task automatic send_lines(input int start, input int count);
    bit aborted;
    int idle;
    for (int line = start; line < start + count; line++) begin
      idle = random_gap();
      if (idle > 0) begin
        drive_idle(idle, aborted);
        if (aborted)
          fail("core reset while a framing sequence was sent");
      end
      drive_beat(input_lines[line], aborted);
      if (aborted)
        fail("core reset while a framing sequence was sent");
    end
  endtask

  int stream_order[$];

  task automatic send_order();
    bit aborted;
    foreach (stream_order[i])
      send_codeword(stream_order[i], -1, 0, aborted);
  endtask

  bit background_run  = 1'b0;
  bit background_done = 1'b1;
  int background_order[$];

  // Every codeword of the set in turn, or the listed ones when a list is given
  task automatic background_traffic();
    int next;
    bit aborted;
    next = 0;
    background_done = 1'b0;
    while (background_run) begin
      if (background_order.size() == 0)
        send_codeword(next % codeword_count, -1, 0, aborted);
      else
        send_codeword(background_order[next % background_order.size()], -1, 0, aborted);
      next++;
    end
    background_done = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Output ready
  // ---------------------------------------------------------------------------
  ready_mode_t ready_mode    = READY_ALWAYS;
  int          ready_percent = 100;
  bit          ready_level   = 1'b1;
  int          ready_stretch = 0;

  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: out_ready <= 1'b1;
      READY_HOLD:   out_ready <= 1'b0;
      READY_RANDOM: out_ready <= (ready_random() % 100 < ready_percent);
      READY_BURSTS: begin
        if (ready_stretch == 0) begin
          ready_level = !ready_level;
          ready_stretch = 1 + int'(ready_random() % (ready_level ? 30 : 40));
        end
        ready_stretch = ready_stretch - 1;
        out_ready <= ready_level;
      end
      READY_STALLS: begin
        if (ready_stretch == 0) begin
          ready_level = !ready_level;
          ready_stretch = ready_level ? 1 + int'(ready_random() % 32) : 20 + int'(ready_random() % 240);
        end
        ready_stretch = ready_stretch - 1;
        out_ready <= ready_level && (ready_random() % 4 != 0);
      end
      default: out_ready <= 1'b1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Core monitor
  // ---------------------------------------------------------------------------
  longint      first_valid_cycle = 0;
  int          codewords_out     = 0;
  int          codewords_checked = 0;
  int          head_beat         = 0;
  bit          head_seen         = 1'b0;
  bit          head_primary      = 1'b1;
  bit          head_other        = 1'b1;
  logic [15:0] head_status       = '0;
  int          stall_cycles      = 0;

  bit          hold_previous     = 1'b0;
  logic [67:0] hold_beat         = '0;

  longint      decoded_total     = 0;
  longint      failed_total      = 0;
  longint      symbols_total     = 0;
  longint      framing_total     = 0;
  bit          symbols_known     = 1'b1;

  function automatic void flush_expectations();
    expectations.delete();
    head_beat     = 0;
    head_seen     = 1'b0;
    head_primary  = 1'b1;
    head_other    = 1'b1;
    decoded_total = 0;
    failed_total  = 0;
    symbols_total = 0;
    framing_total = 0;
    symbols_known = 1'b1;
  endfunction

  task automatic take_beat(input logic [67:0] seen);
    expectation_t head;
    logic [67:0]  primary;
    logic [67:0]  other;
    head    = expectations[0];
    primary = expected_beat(head.codeword, head_beat, head.detect, head.last_trial);
    other   = head.either ? expected_beat(head.codeword, head_beat, head.other_detect, head.other_last_trial)
                          : primary;
    head_primary = head_primary && beat_matches(seen, primary);
    head_other   = head_other && beat_matches(seen, other);
    if (!head_primary && !head_other)
      fail($sformatf("%s codeword %0d output beat %0d:%s%s", set_name, head.codeword, head_beat,
                     describe_mismatch(seen, primary),
                     head.either ? {" (or under the other configuration:", describe_mismatch(seen, other), ")"} : ""));

    // Count codewords as their first beat leaves
    if (head_beat == 0) begin
      head_status = head_primary ? primary[63:48] : other[63:48];
      if (head_status[0])
        decoded_total++;
      else
        failed_total++;
      symbols_total += head_status[10:6];
      if (head_status[1])
        framing_total++;
      if (head.detect || (head.either && head.other_detect))
        symbols_known = 1'b0;
    end

    if (head_beat == BEATS - 1) begin
      void'(expectations.pop_front());
      head_beat    = 0;
      head_seen    = 1'b0;
      head_primary = 1'b1;
      head_other   = 1'b1;
      codewords_out++;
      codewords_checked++;
    end else begin
      head_beat++;
    end
  endtask

  always @(posedge clk) begin
    logic [67:0] seen;
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT)
      fail($sformatf("watchdog: %0d clk cycles", CYCLE_LIMIT));

    if (rst_n !== 1'b1) begin
      if (out_valid !== 1'b0)
        fail("out_valid is not low while the core is in reset");
      if (in_ready !== 1'b0)
        fail("in_ready is not low while the core is in reset");
      release_edges = 0;
      hold_previous = 1'b0;
    end else begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail("out_valid is unknown");
      if (in_ready !== 1'b0 && in_ready !== 1'b1)
        fail("in_ready is unknown");

      // Two synchronizer stages keep the core in reset
      if (release_edges < 3) begin
        if (in_ready !== 1'b0)
          fail($sformatf("in_ready rose %0d clk edges after rst_n release", release_edges + 1));
        release_edges++;
      end

      // Input acceptance
      idle_accept++;
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        accepted_beats++;
        last_accept_cycle = cycle;
        idle_accept = 0;
        if (in_sop === 1'b1)
          start_cycles.push_back(cycle);
      end

      // Output held under backpressure
      seen = {2'b00, out_sop, out_eop, out_status, out_rel, out_data};
      if (hold_previous) begin
        if (out_valid !== 1'b1)
          fail("out_valid fell while out_ready was low");
        if (seen[65:64] !== hold_beat[65:64] || seen[47:0] !== hold_beat[47:0]
            || (hold_beat[65] && seen[63:48] !== hold_beat[63:48]))
          fail($sformatf("output changed while out_ready was low:%s", describe_mismatch(seen, hold_beat)));
      end
      hold_previous = (out_valid === 1'b1) && (out_ready !== 1'b1);
      hold_beat     = seen;

      // Output comparison
      if (out_valid === 1'b1) begin
        if (expectations.size() == 0)
          fail($sformatf("output beat with no codeword outstanding (data %h sop %b)", out_data, out_sop));
        if (!head_seen) begin
          head_seen = 1'b1;
          first_valid_cycle = cycle;
        end
        if (out_ready === 1'b1) begin
          take_beat(seen);
          stall_cycles = 0;
        end
      end

      if (expectations.size() == 0 || ready_mode == READY_HOLD)
        stall_cycles = 0;
      else if (!(out_valid === 1'b1 && out_ready === 1'b1))
        stall_cycles++;
      if (stall_cycles > STALL_LIMIT)
        fail($sformatf("no output for %0d cycles with %0d codewords outstanding", STALL_LIMIT,
                       expectations.size()));
    end
  end

  // ---------------------------------------------------------------------------
  // Pass-through
  // ---------------------------------------------------------------------------
  logic [143:0] pt_sampled_1  = '0;
  logic [143:0] pt_sampled_2  = '0;
  int           pt_edges      = 0;
  int           pt_zero_edges = 4;
  longint       pt_checked    = 0;

  // The value sampled at edge n left the registers at edge n - 1. After release
  // the output stays zero up to the fourth or fifth edge, and up to the second
  // with test_mode, whose reset reaches the registers without synchronizer.
  always @(posedge pt_clk) begin
    logic [159:0] fresh;
    if (pt_rst_n !== 1'b1) begin
      if (pt_out_data !== '0)
        fail($sformatf("pt_out_data is %h while pt_rst_n is low", pt_out_data));
      pt_edges      = 0;
      pt_zero_edges = (test_mode === 1'b1) ? 2 : 4;
    end else begin
      pt_edges++;
      if (pt_edges <= pt_zero_edges && pt_out_data !== '0)
        fail($sformatf("pt_out_data %h at pt_clk edge %0d after pt_rst_n release, expected zero", pt_out_data,
                       pt_edges));
      if (pt_edges == pt_zero_edges + 1 && test_mode !== 1'b1 && pt_out_data !== '0
          && pt_out_data !== pt_sampled_2)
        fail($sformatf("pt_out_data %h after pt_rst_n release, expected zero or %h", pt_out_data, pt_sampled_2));
      if ((pt_edges > pt_zero_edges + 1 || (pt_edges == pt_zero_edges + 1 && test_mode === 1'b1))
          && pt_out_data !== pt_sampled_2)
        fail($sformatf("pt_out_data %h, expected %h from two pt_clk cycles before", pt_out_data, pt_sampled_2));
      if (pt_edges > pt_zero_edges + 1)
        pt_checked++;
    end
    pt_sampled_2 = pt_sampled_1;
    pt_sampled_1 = pt_in_data;
    for (int word = 0; word < 5; word++) begin
      pt_state = xorshift(pt_state);
      fresh[32 * word +: 32] = pt_state;
    end
    pt_in_data <= fresh[143:0];
  end

  // ---------------------------------------------------------------------------
  // APB master and monitor
  // ---------------------------------------------------------------------------
  longint      apb_completed = 0;
  logic [31:0] apb_captured  = '0;
  logic        apb_error     = 1'b0;
  longint      pclk_cycle    = 0;
  longint      apb_end_cycle = 0;

  always @(posedge pclk) begin
    pclk_cycle++;
    if (presetn !== 1'b1 && apb_ready !== 1'b0)
      fail("apb_ready is not low while presetn is low");
    if (presetn === 1'b1 && apb_ready !== 1'b0 && apb_ready !== 1'b1)
      fail("apb_ready is unknown");
    if (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1) begin
      apb_completed++;
      apb_end_cycle = pclk_cycle;
      apb_captured = apb_rdata;
      apb_error    = apb_slverr;
    end
  end

  // With now set, the setup phase starts at once instead of at the next falling pclk edge
  task automatic apb_transfer(input bit write, input logic [7:0] address, input logic [31:0] data, input bit now,
                              output logic [31:0] read_data, output logic error);
    int     waited;
    longint count;
    if (!now)
      @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = data;
    @(posedge pclk);
    @(negedge pclk);
    apb_enable = 1'b1;
    count  = apb_completed;
    waited = 0;
    while (apb_completed == count) begin
      @(negedge pclk);
      waited++;
      if (waited > APB_TIMEOUT)
        fail($sformatf("APB %s of %h got no apb_ready in %0d pclk cycles", write ? "write" : "read", address,
                       APB_TIMEOUT));
    end
    read_data  = apb_captured;
    error      = apb_error;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_wdata  = main_random();
    if (error !== 1'b0 && error !== 1'b1)
      fail($sformatf("apb_slverr unknown on access to %h", address));
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data, output logic error);
    apb_transfer(1'b0, address, '0, 1'b0, data, error);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %s (%h) ended with apb_slverr", name, address));
    if (data !== value)
      fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    logic        error;
    apb_transfer(1'b1, address, value, 1'b0, data, error);
    if (error)
      fail($sformatf("write of %h to %s (%h) ended with apb_slverr", value, name, address));
  endtask

  task automatic expect_error(input bit write, input logic [7:0] address, input string name);
    logic [31:0] data;
    logic        error;
    apb_transfer(write, address, main_random(), 1'b0, data, error);
    if (error !== 1'b1)
      fail($sformatf("%s of %s (%h) ended without apb_slverr", write ? "write" : "read", name, address));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    logic        error;
    for (int attempt = 0; attempt < 200; attempt++) begin
      apb_read(ADDRESS_STATUS, data, error);
      if (error)
        fail("read of STATUS ended with apb_slverr");
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("STATUS never showed %s (last %h)", name, data));
  endtask

  task automatic write_control(input logic [31:0] value);
    expect_write(ADDRESS_CONTROL, value, "CONTROL");
    expect_read(ADDRESS_CONTROL, value & CONTROL_MASK, "CONTROL");
    wait_status(32'h3, 32'h1, "core_ready with no configuration pending");
    next_detect     = !value[0];
    next_last_trial = int'(value[7:4]);
  endtask

  task automatic check_counters(input longint framing_extra);
    expect_read(ADDRESS_DECODED, 32'(decoded_total), "DECODED");
    expect_read(ADDRESS_FAILED, 32'(failed_total), "FAILED");
    if (symbols_known)
      expect_read(ADDRESS_SYMBOLS, 32'(symbols_total), "SYMBOLS");
    expect_read(ADDRESS_FRAMING, 32'(framing_total + framing_extra), "FRAMING");
  endtask

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------
  // Resets fall just after time zero, so that every flop sees the edge from any start state
  initial begin
    #0.1;
    rst_n    = 1'b0;
    pt_rst_n = 1'b0;
    presetn  = 1'b0;
  end

  task automatic start_up();
    logic [31:0] identity;
    logic        error;
    #37.7;
    presetn = 1'b1;
    #11.3;
    pt_rst_n = 1'b1;
    #23.9;
    rst_n = 1'b1;

    apb_read(ADDRESS_ID, identity, error);
    if (error)
      fail("read of ID ended with apb_slverr");
    if (identity[31:16] !== 16'h5244 || identity[15:9] !== 7'd0)
      fail($sformatf("ID reads %h", identity));
    final_revision  = identity[8];
    roots_per_cycle = int'(identity[7:0]);
    $display("revision %0s, %0d roots per cycle", final_revision ? "final" : "base", roots_per_cycle);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drain(input int limit, input string what);
    int waited;
    waited = 0;
    while (expectations.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d codewords still outstanding after %0d cycles", what, expectations.size(), limit));
    end
    wait_cycles(20);
  endtask

  task automatic wait_output(input int count);
    int target;
    target = codewords_out + count;
    while (codewords_out < target)
      @(posedge clk);
  endtask

  task automatic traffic(input int percent, input int longest, input ready_mode_t mode, input int ready_value);
    gap_percent   = percent;
    gap_longest   = longest;
    ready_mode    = mode;
    ready_percent = ready_value;
  endtask

  function automatic logic [15:0] codeword_status(input int codeword);
    return output_lines[codeword * BEATS][63:48];
  endfunction

  // In-order pass, then shuffled pass with gaps and backpressure
  task automatic run_passes();
    int swap;
    int held;
    traffic(0, 1, READY_ALWAYS, 100);
    stream_order.delete();
    for (int codeword = 0; codeword < codeword_count; codeword++)
      stream_order.push_back(codeword);
    send_order();
    wait_drain(STALL_LIMIT, {set_name, " in order"});

    traffic(15, 8, READY_RANDOM, 70);
    for (int i = codeword_count - 1; i > 0; i--) begin
      swap = int'(main_random() % (i + 1));
      held = stream_order[i];
      stream_order[i] = stream_order[swap];
      stream_order[swap] = held;
    end
    send_order();
    wait_drain(STALL_LIMIT, {set_name, " shuffled"});
    traffic(0, 1, READY_ALWAYS, 100);
  endtask

  // ---------------------------------------------------------------------------
  // Decoding sets
  // ---------------------------------------------------------------------------
  task automatic test_set(input string name);
    load_set(name, 1'b1);
    run_passes();
    if (final_revision && name == "review") begin
      load_set("certain", 1'b1);
      run_passes();
    end
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  int early_codeword[$];
  int early_start[$];
  int early_length[$];

  // Beats received while no codeword is open are discarded, and each unbroken run counts once
  function automatic int discarded_runs(output int closed);
    bit open;
    bit in_run;
    int count;
    int runs;
    int start;
    open   = 1'b0;
    in_run = 1'b0;
    count  = 0;
    runs   = 0;
    start  = 0;
    closed = 0;
    early_codeword.delete();
    early_start.delete();
    early_length.delete();
    for (int line = 0; line < input_count; line++) begin
      if (input_lines[line][49]) begin
        if (open)
          closed++;
        in_run = 1'b0;
        open   = 1'b1;
        count  = 1;
        start  = line;
      end else if (!open) begin
        if (!in_run)
          runs++;
        in_run = 1'b1;
        continue;
      end else begin
        count++;
      end

      // Codewords that in_eop ends before beat 59
      if (input_lines[line][48] && count < BEATS) begin
        early_codeword.push_back(closed);
        early_start.push_back(start);
        early_length.push_back(count);
      end
      if (input_lines[line][48] || count == BEATS) begin
        open = 1'b0;
        closed++;
      end
    end
    return runs;
  endfunction

  task automatic framing_pass();
    for (int codeword = 0; codeword < codeword_count; codeword++)
      expectations.push_back(make_expectation(codeword));
    send_lines(0, input_count);
    input_idle();
    wait_drain(STALL_LIMIT, set_name);
  endtask

  task automatic test_framing();
    int runs;
    int closed;
    bit aborted;
    load_set("framing", 1'b0);
    runs = discarded_runs(closed);
    if (closed != codeword_count)
      fail($sformatf("%s: the input closes %0d codewords, the expected file holds %0d", set_name, closed,
                     codeword_count));

    traffic(0, 1, READY_ALWAYS, 100);
    framing_pass();
    check_counters(runs);

    pulse_core_reset(1'b0);
    traffic(20, 6, READY_BURSTS, 0);
    framing_pass();
    traffic(0, 1, READY_ALWAYS, 100);
    check_counters(runs);

    // Early ends with no beat behind them while the missing beats are filled
    if (early_codeword.size() == 0)
      fail($sformatf("%s holds no codeword ending before beat 59", set_name));
    foreach (early_codeword[i]) begin
      expectations.push_back(make_expectation(early_codeword[i]));
      send_lines(early_start[i], early_length[i]);
      drive_idle(2 * BEATS, aborted);
    end
    wait_drain(STALL_LIMIT, "early ends before an idle input");
    check_counters(runs);
  endtask

  // ---------------------------------------------------------------------------
  // Gaps, bursts, backpressure and a full ring
  // ---------------------------------------------------------------------------
  int first_trial[$];
  int second_trial[$];
  int slowest = -1;

  task automatic sort_trials();
    logic [15:0] status;
    int          worst;
    worst = -1;
    first_trial.delete();
    second_trial.delete();
    for (int codeword = 0; codeword < codeword_count; codeword++) begin
      status = codeword_status(codeword);
      if (status[0] && status[5:2] == 4'd0)
        first_trial.push_back(codeword);
      if (status[0] && status[5:2] == 4'd1)
        second_trial.push_back(codeword);
      if (!status[0] && worst < 16) begin
        worst = 16;
        slowest = codeword;
      end
      if (status[0] && int'(status[5:2]) > worst) begin
        worst = int'(status[5:2]);
        slowest = codeword;
      end
    end
    if (first_trial.size() == 0 || second_trial.size() == 0 || worst < 2)
      fail($sformatf("%s lacks codewords decoding at trial 0, at trial 1 or after trial 1", set_name));
  endtask

  task automatic test_gaps();
    int gap_lengths[7] = '{1, 3, 6, 10, 14, 20, 31};
    int gap_beats[4]   = '{0, 1, 30, 59};
    int pair;
    int taken;
    bit aborted;
    longint accepted_before;
    load_set("trials", 1'b1);
    sort_trials();

    // Input gap while the array is busy
    traffic(0, 1, READY_ALWAYS, 100);
    pair = 0;
    foreach (gap_lengths[i])
      foreach (gap_beats[j]) begin
        send_codeword(slowest, -1, 0, aborted);
        send_codeword(first_trial[pair % first_trial.size()], gap_beats[j], gap_lengths[i], aborted);
        pair++;
        wait_drain(4000, "gap pair");
      end
    for (int k = 0; k < 6; k++) begin
      send_codeword(slowest, -1, 0, aborted);
      send_codeword(second_trial[k % second_trial.size()], 0, 10, aborted);
      send_codeword(first_trial[k % first_trial.size()], 30, 10, aborted);
    end
    wait_drain(STALL_LIMIT, "gaps behind a busy array");

    // Last codeword of a burst needs two trials
    for (int length = 1; length <= 4; length++) begin
      for (int k = 0; k < length - 1; k++)
        send_codeword(first_trial[(k + length) % first_trial.size()], -1, 0, aborted);
      send_codeword(second_trial[length % second_trial.size()], -1, 0, aborted);
      wait_drain(2000, $sformatf("burst of %0d ending at trial 1", length));
    end
    send_codeword(first_trial[0], -1, 0, aborted);
    send_codeword(slowest, -1, 0, aborted);
    wait_drain(4000, "burst ending with the slowest codeword");

    // Output backpressure inside codewords
    traffic(10, 4, READY_BURSTS, 0);
    for (int k = 0; k < 16; k++)
      send_codeword(k % codeword_count, -1, 0, aborted);
    wait_drain(STALL_LIMIT, "output backpressure");

    // Ring full with the output held
    traffic(0, 1, READY_HOLD, 0);
    accepted_before = accepted_beats;
    background_run = 1'b1;
    fork
      background_traffic();
    join_none
    idle_accept = 0;
    while (idle_accept < 2000) begin
      @(posedge clk);
      if (accepted_beats - accepted_before > (RING_SLOTS + 2) * BEATS)
        fail($sformatf("the input took %0d beats with out_ready held low", accepted_beats - accepted_before));
    end
    taken = int'(accepted_beats - accepted_before);
    $display("ring held %0d beats with out_ready low", taken);
    if (taken > RING_SLOTS * BEATS + 2)
      fail($sformatf("the input took %0d beats with out_ready held low, more than %0d slots", taken, RING_SLOTS));
    if (taken < BEATS)
      fail($sformatf("the input took only %0d beats before stalling", taken));
    background_run = 1'b0;
    traffic(0, 1, READY_ALWAYS, 100);
    while (!background_done)
      @(posedge clk);
    wait_drain(STALL_LIMIT, "ring full");

    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic release_core_reset();
    logic [31:0] data;
    logic        error;
    rst_n = 1'b1;
    apb_transfer(1'b0, ADDRESS_FAILED, '0, 1'b0, data, error);
    if (!error && data !== 32'd0)
      fail($sformatf("FAILED reads %h just after rst_n release", data));
    wait_status(32'h3, 32'h1, "core_ready after rst_n");
  endtask

  task automatic pulse_core_reset(input bit during_traffic);
    logic [31:0] data;
    logic        error;
    if (during_traffic)
      while (driver_beat < 10 || driver_beat > 50)
        @(posedge clk);
    else
      @(posedge clk);
    #(clock_period_ns * 0.37);
    rst_n = 1'b0;
    flush_expectations();

    // An access as the reset strikes must still end
    apb_read(ADDRESS_DECODED, data, error);
    wait_status(32'h1, 32'h0, "core_ready low during rst_n");
    expect_error(1'b0, ADDRESS_DECODED, "DECODED during rst_n");
    expect_error(1'b0, ADDRESS_SYMBOLS, "SYMBOLS during rst_n");

    @(posedge clk);
    #(clock_period_ns * 0.61);
    release_core_reset();
  endtask

  // Codewords not yet leaving may take the old or the new configuration
  function automatic void allow_either(input bit detect, input int last_trial);
    for (int i = (head_beat > 0) ? 1 : 0; i < expectations.size(); i++) begin
      expectations[i].either           = 1'b1;
      expectations[i].other_detect     = detect;
      expectations[i].other_last_trial = last_trial;
    end
    next_either           = 1'b1;
    next_other_detect     = detect;
    next_other_last_trial = last_trial;
  endfunction

  function automatic bit either_outstanding();
    foreach (expectations[i])
      if (expectations[i].either)
        return 1'b1;
    return 1'b0;
  endfunction

  // A new value applies to every codeword sent after STATUS shows it taken
  task automatic change_control(input logic [31:0] value);
    while (either_outstanding())
      @(posedge clk);
    allow_either(!value[0], int'(value[7:4]));
    expect_write(ADDRESS_CONTROL, value, "CONTROL");
    wait_status(32'h3, 32'h1, "the new configuration taken");
    next_detect     = !value[0];
    next_last_trial = int'(value[7:4]);
    next_either     = 1'b0;
  endtask

  function automatic longint bench_count(input logic [7:0] address);
    return (address == ADDRESS_FAILED) ? failed_total : decoded_total;
  endfunction

  // A counter read under traffic lies between the totals before and after it
  task automatic check_counter_in_flight(input logic [7:0] address = ADDRESS_DECODED, input bit now = 1'b0);
    string       name;
    longint      low;
    logic [31:0] data;
    logic        error;
    name = (address == ADDRESS_FAILED) ? "FAILED" : "DECODED";
    low  = bench_count(address);
    apb_transfer(1'b0, address, '0, now, data, error);
    if (error)
      fail($sformatf("read of %s under traffic ended with apb_slverr", name));
    if (longint'(data) + 1 < low || longint'(data) > bench_count(address))
      fail($sformatf("%s reads %0d under traffic, expected %0d to %0d", name, data, low, bench_count(address)));
  endtask

  // The access is set up in the cycle after the previous one completes
  task automatic expect_status_next(input logic [31:0] value, input string when);
    logic [31:0] data;
    logic        error;
    apb_transfer(1'b0, ADDRESS_STATUS, '0, 1'b1, data, error);
    if (error || data !== value)
      fail($sformatf("STATUS reads %h (slverr %b) %s, expected %h", data, error, when, value));
  endtask

  // The access set up as presetn rises waits for the domain and is then
  // served like any other, with the core still ready.
  task automatic pulse_apb_reset(input real low_cycles = 7.88, input logic [7:0] first = ADDRESS_CONTROL);
    logic [31:0] data;
    logic        error;
    @(posedge pclk);
    #(APB_PERIOD_NS * 0.41);
    presetn = 1'b0;

    allow_either(1'b0, NO_LIMIT);
    #(APB_PERIOD_NS * low_cycles);
    presetn = 1'b1;
    case (first)
      ADDRESS_CONTROL: begin
        apb_transfer(1'b0, ADDRESS_CONTROL, '0, 1'b1, data, error);
        if (error || data !== CONTROL_RESET)
          fail($sformatf("CONTROL reads %h (slverr %b) just after presetn release, expected %h", data, error,
                         CONTROL_RESET));
      end
      ADDRESS_STATUS:
        expect_status_next(32'h3, $sformatf("just after a presetn pulse of %0.2f cycles", low_cycles));
      default:
        check_counter_in_flight(first, 1'b1);
    endcase
    repeat (50) @(posedge pclk);
    wait_status(32'h3, 32'h1, "the reset configuration taken after presetn");
    next_detect     = 1'b0;
    next_last_trial = NO_LIMIT;
    next_either     = 1'b0;
  endtask

  task automatic pulse_passthrough_reset();
    @(posedge pt_clk);
    #(PT_PERIOD_NS * 0.53);
    pt_rst_n = 1'b0;
    #(PT_PERIOD_NS * 0.1);
    if (pt_out_data !== '0)
      fail($sformatf("pt_out_data is %h just after pt_rst_n fell", pt_out_data));
    repeat (6) @(posedge pt_clk);
    #(PT_PERIOD_NS * 0.21);
    pt_rst_n = 1'b1;
    repeat (20) @(posedge pt_clk);
  endtask

  task automatic test_resets();
    real        apb_pulse_cycles[8] = '{0.3, 0.3, 0.8, 1.0, 1.0, 2.5, 4.0, 4.0};
    logic [7:0] apb_pulse_first[8]  = '{ADDRESS_STATUS, ADDRESS_FAILED, ADDRESS_DECODED, ADDRESS_STATUS,
                                        ADDRESS_FAILED, ADDRESS_STATUS, ADDRESS_STATUS, ADDRESS_DECODED};
    bit         aborted;
    load_set("trials", 1'b1);
    check_variant("detect", 1'b1, NO_LIMIT);
    wait_status(32'h3, 32'h1, "core_ready");
    write_control(32'h0000_0080);

    traffic(10, 4, READY_RANDOM, 80);
    background_run = 1'b1;
    fork
      background_traffic();
    join_none
    wait_output(6);

    // Core reset alone, configuration sent again
    pulse_core_reset(1'b1);
    wait_output(6);
    expect_read(ADDRESS_CONTROL, 32'h0000_0080, "CONTROL after rst_n");

    // Pass-through reset alone, twice
    pulse_passthrough_reset();
    wait_output(3);
    pulse_passthrough_reset();
    wait_output(1);

    // APB reset alone, reset configuration taken at a codeword boundary
    pulse_apb_reset();
    wait_output(8);

    // Short APB resets, each followed at once by a STATUS or counter read
    foreach (apb_pulse_cycles[i]) begin
      pulse_apb_reset(apb_pulse_cycles[i], apb_pulse_first[i]);
      wait_output(2);
    end

    // Core reset with the ring full and the output held
    ready_mode = READY_HOLD;
    idle_accept = 0;
    while (idle_accept < 300)
      @(posedge clk);
    pulse_core_reset(1'b0);
    ready_mode = READY_RANDOM;
    wait_output(6);

    background_run = 1'b0;
    while (!background_done)
      @(posedge clk);
    wait_drain(STALL_LIMIT, "resets");
    check_counters(0);

    // Both resets, presetn released 100 clk cycles after rst_n
    @(posedge clk);
    #(clock_period_ns * 0.37);
    rst_n   = 1'b0;
    presetn = 1'b0;
    flush_expectations();
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    wait_cycles(100);
    #(clock_period_ns * 0.52);
    presetn = 1'b1;
    expect_status_next(32'h2, "just after presetn with the core waiting for its configuration");
    wait_status(32'h3, 32'h1, "core_ready after rst_n and a later presetn");
    expect_read(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after rst_n and a later presetn");
    next_detect     = 1'b0;
    next_last_trial = NO_LIMIT;
    next_either     = 1'b0;
    traffic(10, 4, READY_RANDOM, 80);
    for (int codeword = 0; codeword < codeword_count; codeword += 4)
      send_codeword(codeword, -1, 0, aborted);
    wait_drain(STALL_LIMIT, "codewords after rst_n and a later presetn");
    traffic(0, 1, READY_ALWAYS, 100);
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  // CONTROL changes while the output holds part of a codeword, so the core
  // cannot apply the value yet. Codewords sent once STATUS has cleared
  // config_pending must leave under the new value of every field.
  task automatic change_with_output_held(input logic [31:0] from, input logic [31:0] to);
    logic [67:0] outcome_from;
    logic [67:0] outcome_to;
    logic [31:0] data;
    logic        error;
    int          later;
    int          later_trial;
    int          early;
    int          polls;
    bit          aborted;

    // A codeword taken after trial 0, at trial 2 where the set has one, and
    // one taken at trial 0, each failing under the new value
    later       = -1;
    later_trial = -1;
    early       = -1;
    for (int codeword = 0; codeword < codeword_count; codeword++) begin
      outcome_from = expected_beat(codeword, 0, !from[0], int'(from[7:4]));
      outcome_to   = expected_beat(codeword, 0, !to[0], int'(to[7:4]));
      if (outcome_from[48] !== 1'b1 || outcome_to[48] !== 1'b0)
        continue;
      if (outcome_from[53:50] == 4'd0) begin
        if (early < 0)
          early = codeword;
      end else if (later < 0 || (outcome_from[53:50] == 4'd2 && later_trial != 2)) begin
        later       = codeword;
        later_trial = int'(outcome_from[53:50]);
      end
    end
    if (later < 0 && early < 0)
      fail($sformatf("%s holds no codeword that CONTROL %h decodes and %h does not", set_name, from, to));

    // Output held inside a codeword sent under the old value
    wait_drain(STALL_LIMIT, "before a CONTROL change with the output held");
    write_control(from);
    traffic(0, 1, READY_ALWAYS, 100);
    send_codeword(0, -1, 0, aborted);
    input_idle();
    while (head_beat == 0)
      @(posedge clk);
    ready_mode = READY_HOLD;
    wait_cycles(4);
    if (head_beat == 0 || expectations.size() != 1)
      fail("the output is not holding part of a codeword");

    expect_write(ADDRESS_CONTROL, to, "CONTROL");

    // STATUS polled from the next cycle on, the output released on the way
    polls = 0;
    do begin
      if (polls == 20)
        ready_mode = READY_ALWAYS;
      apb_transfer(1'b0, ADDRESS_STATUS, '0, polls == 0, data, error);
      if (error)
        fail("read of STATUS ended with apb_slverr");
      if (polls == 0 && data !== 32'h3)
        fail($sformatf("STATUS reads %h just after a CONTROL write with the output held, expected 00000003", data));
      polls++;
      if (polls > 200)
        fail($sformatf("STATUS never cleared config_pending after a CONTROL write (last %h)", data));
    end while (data[1] !== 1'b0);
    if (data !== 32'h1)
      fail($sformatf("STATUS reads %h once config_pending has cleared, expected 00000001", data));

    next_detect     = !to[0];
    next_last_trial = int'(to[7:4]);
    if (later >= 0)
      send_codeword(later, -1, 0, aborted);
    if (early >= 0)
      send_codeword(early, -1, 0, aborted);
    input_idle();
    ready_mode = READY_ALWAYS;
    wait_drain(STALL_LIMIT, "codewords sent after config_pending cleared");
    write_control(from);
  endtask

  task automatic test_apb();
    logic [31:0] control_values[6] = '{32'h80, 32'h81, 32'h31, 32'h81, 32'h01, 32'h81};
    logic [31:0] identity;
    logic [31:0] data;
    logic        error;
    logic [7:0]  address;
    load_set("trials", 1'b1);

    // Values after reset
    apb_read(ADDRESS_ID, identity, error);
    if (identity[7:0] < 8'd6 || identity[7:0] > 8'd12)
      fail($sformatf("ID gives %0d roots per cycle", identity[7:0]));
    wait_status(32'hFFFF_FFFF, 32'h1, "exactly core_ready");
    expect_read(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL");
    expect_read(ADDRESS_DECODED, 32'd0, "DECODED");
    expect_read(ADDRESS_FAILED, 32'd0, "FAILED");
    expect_read(ADDRESS_SYMBOLS, 32'd0, "SYMBOLS");
    expect_read(ADDRESS_FRAMING, 32'd0, "FRAMING");

    // CONTROL fields
    expect_write(ADDRESS_CONTROL, 32'hFFFF_FFFF, "CONTROL");
    expect_read(ADDRESS_CONTROL, CONTROL_MASK, "CONTROL");
    expect_write(ADDRESS_CONTROL, 32'h0000_0000, "CONTROL");
    expect_read(ADDRESS_CONTROL, 32'h0000_0000, "CONTROL");
    expect_write(ADDRESS_CONTROL, 32'h0000_0A5E, "CONTROL");
    expect_read(ADDRESS_CONTROL, 32'h0000_0050, "CONTROL");
    expect_write(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL");

    // STATUS in the access right after a CONTROL write, output idle
    wait_status(32'h3, 32'h1, "core_ready with no configuration pending");
    expect_write(ADDRESS_CONTROL, 32'h0000_0031, "CONTROL");
    expect_status_next(32'h3, "just after a CONTROL write");
    wait_status(32'h3, 32'h1, "the configuration taken after a CONTROL write");
    expect_write(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL");
    expect_status_next(32'h3, "just after a CONTROL write");

    // Read-only registers
    expect_error(1'b1, ADDRESS_ID, "ID");
    expect_error(1'b1, ADDRESS_STATUS, "STATUS");
    expect_error(1'b1, ADDRESS_DECODED, "DECODED");
    expect_error(1'b1, ADDRESS_FAILED, "FAILED");
    expect_error(1'b1, ADDRESS_SYMBOLS, "SYMBOLS");
    expect_error(1'b1, ADDRESS_FRAMING, "FRAMING");
    expect_read(ADDRESS_ID, identity, "ID");
    expect_read(ADDRESS_DECODED, 32'd0, "DECODED");

    // Unmapped addresses
    expect_error(1'b0, 8'h0C, "unmapped address");
    expect_error(1'b1, 8'h0C, "unmapped address");
    for (int word = 8; word < 64; word++) begin
      address = 8'(4 * word);
      expect_error(1'b0, address, "unmapped address");
      expect_error(1'b1, address, "unmapped address");
    end
    expect_read(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after unmapped writes");

    // Core registers while the core is in reset
    @(posedge clk);
    #(clock_period_ns * 0.43);
    rst_n = 1'b0;
    flush_expectations();
    wait_status(32'hFFFF_FFFD, 32'h0, "core_ready low during rst_n");
    expect_error(1'b0, ADDRESS_DECODED, "DECODED during rst_n");
    expect_error(1'b0, ADDRESS_FAILED, "FAILED during rst_n");
    expect_error(1'b0, ADDRESS_SYMBOLS, "SYMBOLS during rst_n");
    expect_error(1'b0, ADDRESS_FRAMING, "FRAMING during rst_n");
    expect_read(ADDRESS_ID, identity, "ID during rst_n");
    expect_write(ADDRESS_CONTROL, 32'h0000_0031, "CONTROL during rst_n");
    expect_read(ADDRESS_CONTROL, 32'h0000_0031, "CONTROL during rst_n");
    #(clock_period_ns * 3.3);
    rst_n = 1'b1;
    wait_status(32'h3, 32'h1, "core_ready after rst_n");
    expect_read(ADDRESS_DECODED, 32'd0, "DECODED after rst_n");

    // Configuration written in reset is in use
    check_variant("last_trial3", 1'b0, 3);
    next_detect     = 1'b0;
    next_last_trial = 3;
    run_passes();
    check_counters(0);

    write_control(32'h0000_0001);
    run_passes();
    check_counters(0);

    write_control(32'h0000_0030);
    run_passes();
    check_counters(0);

    // Configuration changes and counter reads under traffic
    write_control(CONTROL_RESET);
    traffic(10, 4, READY_RANDOM, 80);
    background_run = 1'b1;
    fork
      background_traffic();
    join_none
    foreach (control_values[i]) begin
      wait_output(4);
      check_counter_in_flight();
      change_control(control_values[i]);
      check_counter_in_flight();
    end
    wait_output(4);
    background_run = 1'b0;
    while (!background_done)
      @(posedge clk);
    wait_drain(STALL_LIMIT, "configuration changes");
    check_counters(0);

    change_with_output_held(CONTROL_RESET, 32'h0000_0001);
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------
  // Pass-through alone
  // ---------------------------------------------------------------------------
  task automatic test_passthrough();
    longint checked;
    checked = pt_checked;
    repeat (4000) @(posedge pt_clk);
    if (pt_checked - checked < 3990)
      fail($sformatf("only %0d pass-through cycles were checked", pt_checked - checked));
  endtask

  // ---------------------------------------------------------------------------
  // Slow codewords under backpressure
  // ---------------------------------------------------------------------------
  int heavy[$];

  task automatic sort_heavy(input int lowest_trial);
    logic [15:0] status;
    heavy.delete();
    for (int codeword = 0; codeword < codeword_count; codeword++) begin
      status = codeword_status(codeword);
      if (!status[0] || int'(status[5:2]) >= lowest_trial)
        heavy.push_back(codeword);
    end
    if (heavy.size() < 4)
      fail($sformatf("%s holds %0d codewords decoding at trial %0d or later", set_name, heavy.size(),
                     lowest_trial));
  endtask

  task automatic heavy_pass(input ready_mode_t mode, input int percent, input int first, input string what);
    bit aborted;
    traffic(0, 1, mode, percent);
    for (int k = 0; k < heavy.size(); k++)
      send_codeword(heavy[(first + k) % heavy.size()], -1, 0, aborted);
    wait_drain(STALL_LIMIT, what);
  endtask

  task automatic start_background(input bit use_heavy);
    background_order.delete();
    if (use_heavy)
      foreach (heavy[i])
        background_order.push_back(heavy[i]);
    background_run = 1'b1;
    fork
      background_traffic();
    join_none
  endtask

  task automatic stop_background(input string what);
    background_run = 1'b0;
    while (!background_done)
      @(posedge clk);
    background_order.delete();
    wait_drain(STALL_LIMIT, what);
  endtask

  // Exactly the ring's codewords enter while the output is held, and the
  // first slot freed by the output opens the input again
  task automatic fill_ring();
    longint accepted_before;
    longint leaving_cycle;
    int     taken;
    int     left;
    traffic(0, 1, READY_HOLD, 0);
    wait_cycles(2);
    accepted_before = accepted_beats;
    start_background(1'b1);
    idle_accept = 0;
    while (idle_accept < 3000)
      @(posedge clk);
    taken = int'(accepted_beats - accepted_before);
    $display("ring held %0d beats of slow codewords with out_ready low", taken);
    if (taken < RING_SLOTS * BEATS || taken > RING_SLOTS * BEATS + 2)
      fail($sformatf("the input took %0d beats with out_ready held low, expected %0d slots of %0d", taken,
                     RING_SLOTS, BEATS));
    if (in_ready !== 1'b0)
      fail("in_ready is high with every ring slot in use");

    left = codewords_out;
    ready_mode = READY_ALWAYS;
    while (codewords_out == left)
      @(posedge clk);
    leaving_cycle = cycle;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle > leaving_cycle + 2)
        fail("in_ready stayed low after the first codeword left a full ring");
    end
    $display("in_ready rose %0d cycles after the last beat of the first codeword", cycle - leaving_cycle);
    stop_background("ring drain");
  endtask

  task automatic test_stalls();
    longint hold_cycles;
    load_set("trials", 1'b1);
    sort_heavy(4);

    // Back to back, with random ready and with long stalls
    heavy_pass(READY_RANDOM, 50, 0, "slow codewords with random ready");
    heavy_pass(READY_STALLS, 0, 3, "slow codewords with long stalls");
    check_counters(0);

    fill_ring();
    check_counters(0);

    // Core resets at varied points with codewords in flight
    traffic(0, 1, READY_RANDOM, 60);
    start_background(1'b1);
    for (int pulse = 0; pulse < 6; pulse++) begin
      hold_cycles = 150 + main_random() % 1500;
      wait_cycles(int'(hold_cycles));
      pulse_core_reset(1'b0);
      wait_output(3);
    end
    stop_background("codewords after core resets");
    check_counters(0);

    // Every trial fails
    load_set("beyond", 1'b1);
    sort_heavy(0);
    heavy_pass(READY_STALLS, 0, 0, "failing codewords with long stalls");
    traffic(0, 1, READY_ALWAYS, 100);
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------
  // Reset bypass
  // ---------------------------------------------------------------------------
  // test_mode changes only while every reset is asserted
  task automatic all_resets(input bit bypass);
    @(negedge pclk);
    rst_n    = 1'b0;
    pt_rst_n = 1'b0;
    presetn  = 1'b0;
    flush_expectations();
    #(PT_PERIOD_NS * 0.1);
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || pt_out_data !== '0)
      fail("outputs not cleared at once by the resets");
    repeat (4) @(posedge pclk);
    test_mode = bypass;
    repeat (4) @(posedge pclk);
  endtask

  task automatic release_bypass_resets();
    logic [31:0] identity;
    logic        error;
    longint      setup;

    // An access offered at presetn release ends within 4 pclk cycles
    @(negedge pclk);
    presetn = 1'b1;
    setup = pclk_cycle;
    apb_transfer(1'b0, ADDRESS_ID, '0, 1'b1, identity, error);
    $display("ID read at presetn release ended %0d pclk cycles after its setup cycle", apb_end_cycle - setup);
    if (error || identity[31:16] !== 16'h5244)
      fail($sformatf("ID reads %h (slverr %b) at presetn release with test_mode", identity, error));
    if (apb_end_cycle - setup > 4)
      fail($sformatf("ID read at presetn release took %0d pclk cycles with test_mode", apb_end_cycle - setup));

    @(negedge pt_clk);
    pt_rst_n = 1'b1;
    #(clock_period_ns * 0.3);
    rst_n = 1'b1;
    wait_status(32'h3, 32'h1, "core_ready with test_mode");
  endtask

  task automatic test_bypass();
    bit aborted;
    load_set("trials", 1'b1);
    sort_trials();

    all_resets(1'b1);
    release_bypass_resets();
    traffic(10, 4, READY_RANDOM, 70);
    for (int codeword = 0; codeword < codeword_count; codeword += 3)
      send_codeword(codeword, -1, 0, aborted);
    wait_drain(STALL_LIMIT, "codewords with test_mode");
    check_counters(0);

    // Each reset alone, asserted mid-traffic
    start_background(1'b0);
    wait_output(2);
    while (!(out_valid === 1'b1 && driver_beat > 5))
      @(posedge clk);
    #(clock_period_ns * 0.3);
    rst_n = 1'b0;
    flush_expectations();
    #(clock_period_ns * 0.1);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail("in_ready or out_valid not cleared at once by rst_n with test_mode");
    wait_cycles(3);
    #(clock_period_ns * 0.4);
    release_core_reset();
    wait_output(3);
    pulse_passthrough_reset();
    wait_output(2);
    stop_background("codewords after resets with test_mode");
    check_counters(0);

    // Back to the synchronized release
    all_resets(1'b0);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge pt_clk);
    pt_rst_n = 1'b1;
    #(clock_period_ns * 0.3);
    rst_n = 1'b1;
    wait_status(32'h3, 32'h1, "core_ready without test_mode");
    traffic(0, 1, READY_ALWAYS, 100);
    send_codeword(slowest, -1, 0, aborted);
    send_codeword(first_trial[0], -1, 0, aborted);
    wait_drain(STALL_LIMIT, "codewords after test_mode");
    pulse_passthrough_reset();
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------
  // Workload and latency
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    int     windows;
    longint opening;
    longint closing;
    longint worst;
    longint total;
    int     base;
    load_set("workload", 1'b1);
    windows = codeword_count / WINDOW;
    if (windows < WINDOWS_MINIMUM)
      fail($sformatf("%s holds %0d codewords, fewer than %0d windows of %0d", set_name, codeword_count,
                     WINDOWS_MINIMUM, WINDOW));

    traffic(0, 1, READY_ALWAYS, 100);
    stream_order.delete();
    for (int codeword = 0; codeword < codeword_count; codeword++)
      stream_order.push_back(codeword);
    base = start_cycles.size();
    send_order();
    wait_drain(STALL_LIMIT, set_name);

    // Input acceptance, from each window's first beat to the next window's first beat
    worst = 0;
    for (int window = 0; window < windows; window++) begin
      opening = start_cycles[base + window * WINDOW];
      closing = (window == windows - 1) ? last_accept_cycle + 1 : start_cycles[base + (window + 1) * WINDOW];
      if (closing - opening > worst)
        worst = closing - opening;
    end
    total = last_accept_cycle + 1 - start_cycles[base];
    $display("input took %0d cycles for %0d codewords", total, codeword_count);
    $display("FIGURE cycles_per_codeword %0.2f", real'(worst) / WINDOW);
    $display("FIGURE roots_per_cycle %0d", roots_per_cycle);
    check_counters(0);
  endtask

  task automatic test_latency();
    longint longest;
    longint latency;
    bit     aborted;
    logic [15:0] status;
    load_set("latency", 1'b1);
    traffic(0, 1, READY_ALWAYS, 100);
    longest = -1;
    for (int codeword = 0; codeword < codeword_count; codeword++) begin
      wait_cycles(200);
      send_codeword(codeword, -1, 0, aborted);
      input_idle();
      wait_drain(STALL_LIMIT, set_name);
      latency = first_valid_cycle - last_accept_cycle;
      status = codeword_status(codeword);
      if (status[0] && status[5:2] == 4'd0) begin
        $display("codeword %0d: first output beat %0d cycles after the last input beat", codeword, latency);
        if (latency > longest)
          longest = latency;
      end
    end
    if (longest < 0)
      fail($sformatf("%s holds no codeword decoding at trial 0", set_name));
    $display("FIGURE first_trial_latency %0d", longest);
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------
  initial begin : main
    string test_name;
    int    seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "trials";
    if ($value$plusargs("seed=%d", seed)) begin
      driver_state = driver_state ^ 32'(seed);
      ready_state  = ready_state ^ 32'(seed);
      main_state   = main_state ^ 32'(seed);
    end

    start_up();
    case (test_name)
      "trials":      test_set("trials");
      "beyond":      test_set("beyond");
      "review":      test_set("review");
      "framing":     test_framing();
      "gaps":        test_gaps();
      "resets":      test_resets();
      "apb":         test_apb();
      "passthrough": test_passthrough();
      "stalls":      test_stalls();
      "bypass":      test_bypass();
      "workload":    test_workload();
      "latency":     test_latency();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(100);
    $display("%0d codewords checked", codewords_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
