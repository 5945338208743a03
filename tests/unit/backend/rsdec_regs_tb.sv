// ---------------------------------------------------------------------------
// rsdec_regs_tb.sv  Register map, resets, transfer and snapshot test
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rsdec_regs_tb;

  localparam logic [31:0] ID_VALUE      = {16'h5244, 7'd0, rsdec_rev_pkg::FINAL,
                                           8'(rsdec_pkg::ROOTS_PER_CYCLE)};
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0081;
  localparam logic [31:0] CONTROL_OTHER = 32'h0000_0070;
  localparam logic [4:0]  HOLD_RESET    = 5'b10001;
  localparam logic [4:0]  HOLD_OTHER    = 5'b01110;
  localparam int          RESET_ROUNDS  = 120;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #3.57 clk = ~clk;
  always #10.0 pclk = ~pclk;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        core_rst_n;
  logic        apb_rst_n;
  logic [7:0]  apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic        config_req;
  logic [4:0]  config_hold;
  logic        config_ack;
  logic        want_config;
  logic        core_ready;
  logic        config_pending;
  logic        correct_enable;
  logic [3:0]  last_trial;
  logic        codeword_boundary = 1'b1;
  logic        codeword_event = 1'b0;
  logic [15:0] codeword_status = '0;
  logic        framing_event = 1'b0;
  logic        snapshot_req;
  logic        snapshot_ack;
  logic [31:0] snapshot_decoded;
  logic [31:0] snapshot_failed;
  logic [31:0] snapshot_symbols;
  logic [31:0] snapshot_framing;

  rsdec_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (core_rst_n)
  );

  rsdec_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (1'b0),
    .reset_out_n (apb_rst_n)
  );

  rsdec_core_regs u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .config_req        (config_req),
    .config_hold       (config_hold),
    .config_ack        (config_ack),
    .want_config       (want_config),
    .codeword_boundary (codeword_boundary),
    .core_ready        (core_ready),
    .config_pending    (config_pending),
    .correct_enable    (correct_enable),
    .last_trial        (last_trial),
    .codeword_event    (codeword_event),
    .codeword_status   (codeword_status),
    .framing_event     (framing_event),
    .snapshot_req      (snapshot_req),
    .snapshot_ack      (snapshot_ack),
    .snapshot_decoded  (snapshot_decoded),
    .snapshot_failed   (snapshot_failed),
    .snapshot_symbols  (snapshot_symbols),
    .snapshot_framing  (snapshot_framing)
  );

  rsdec_apb u_apb (
    .pclk             (pclk),
    .rst_n            (apb_rst_n),
    .apb_addr         (apb_addr),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .config_req       (config_req),
    .config_hold      (config_hold),
    .config_ack       (config_ack),
    .want_config      (want_config),
    .core_ready       (core_ready),
    .config_pending   (config_pending),
    .snapshot_req     (snapshot_req),
    .snapshot_ack     (snapshot_ack),
    .snapshot_decoded (snapshot_decoded),
    .snapshot_failed  (snapshot_failed),
    .snapshot_symbols (snapshot_symbols),
    .snapshot_framing (snapshot_framing)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t: %s", $time, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB master, driven and sampled at the falling edge
  // ---------------------------------------------------------------------------

  task automatic apb_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit timeout);
    int waits;
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits      = 0;
    timeout    = 1'b0;
    while (apb_ready !== 1'b1 && !timeout) begin
      @(negedge pclk);
      waits++;
      timeout = waits > 300;
    end
    rdata = apb_rdata;
    error = apb_slverr;
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    if (timeout)
      check(1'b0, $sformatf("APB access to %h timed out", addr));
  endtask

  task automatic apb_read(input logic [7:0] addr, output logic [31:0] rdata, output bit error);
    bit timeout;
    apb_access(1'b0, addr, 32'd0, rdata, error, timeout);
  endtask

  task automatic apb_write_word(input logic [7:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    bit          timeout;
    apb_access(1'b1, addr, wdata, rdata, error, timeout);
  endtask

  // apb_ready is never high while presetn is low
  always @(negedge pclk)
    if (!presetn)
      check(apb_ready === 1'b0, "apb_ready high during presetn");

  // ---------------------------------------------------------------------------
  // Core side: events, boundaries and the counter model
  // ---------------------------------------------------------------------------

  longint model_decoded = 0;
  longint model_failed = 0;
  longint model_symbols = 0;
  longint model_framing = 0;
  bit     traffic = 1'b0;
  int     boundary_mode = 0;

  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      model_decoded = 0;
      model_failed  = 0;
      model_symbols = 0;
      model_framing = 0;
    end else begin
      if (codeword_event) begin
        model_decoded += codeword_status[0];
        model_failed  += !codeword_status[0];
        model_symbols += longint'(codeword_status[10:6]);
        model_framing += codeword_status[1];
      end
      if (framing_event)
        model_framing++;
    end

  bit heavy = 1'b0;

  always @(negedge clk) begin
    codeword_event  = traffic && (heavy || $urandom_range(3) == 0);
    codeword_status = 16'($urandom);
    framing_event   = traffic && $urandom_range(7) == 0;
    case (boundary_mode)
      0:       codeword_boundary = 1'b1;
      1:       codeword_boundary = $urandom_range(59) == 0;
      default: codeword_boundary = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Configuration crossing: legal values only, stable before capture
  // ---------------------------------------------------------------------------

  realtime hold_changed = 0;
  int      captures = 0;
  int      hold_loads = 0;

  always @(config_hold) begin
    hold_changed = $realtime;
    hold_loads++;
  end

  always @(posedge clk)
    if (core_rst_n && u_core_regs.config_take) begin
      captures++;
      check(config_hold === HOLD_RESET || config_hold === HOLD_OTHER,
            $sformatf("core took a mixed configuration %b", config_hold));
      check($realtime - hold_changed >= 7.0,
            $sformatf("core took the holding register %0.2f ns after it changed",
                      $realtime - hold_changed));
    end

  // Pending and applied values are always a legal configuration
  always @(negedge clk)
    if (core_rst_n && core_ready)
      check({last_trial, correct_enable} === HOLD_RESET
            || {last_trial, correct_enable} === HOLD_OTHER,
            $sformatf("core applies a mixed configuration %b", {last_trial, correct_enable}));

  // Every counter value the APB side takes comes from exactly one copy made
  // for its own request, at least one pclk period before it is taken.
  realtime snapshot_changed = 0;
  int      request_copies = 0;
  int      snapshot_takes = 0;

  always @(snapshot_decoded or snapshot_failed or snapshot_symbols or snapshot_framing)
    snapshot_changed = $realtime;

  always @(posedge snapshot_req)
    request_copies = 0;

  always @(posedge clk)
    if (u_core_regs.snapshot_take)
      request_copies++;

  always @(posedge pclk)
    if (apb_rst_n && u_apb.snapshot_done) begin
      snapshot_takes++;
      check(request_copies == 1,
            $sformatf("counter value taken after %0d copies for its request", request_copies));
      check($realtime - snapshot_changed >= 20.0,
            $sformatf("counter holding register taken %0.2f ns after it changed",
                      $realtime - snapshot_changed));
    end

  task automatic wait_core_config(logic [4:0] value, string what);
    int cycles;
    cycles = 0;
    while (!(core_ready && {last_trial, correct_enable} === value) && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles < 2000, $sformatf("%s: core configuration %b, expected %b", what,
                                   {last_trial, correct_enable}, value));
    repeat (3) @(negedge pclk);
  endtask

  // ---------------------------------------------------------------------------
  // Counter reads against the model
  // ---------------------------------------------------------------------------

  int counter_reads = 0;

  task automatic read_counters(string what);
    logic [31:0] value;
    bit          error;
    longint      start_value [4];
    longint      end_value [4];
    for (int c = 0; c < 4; c++) begin
      start_value[0] = model_decoded;
      start_value[1] = model_failed;
      start_value[2] = model_symbols;
      start_value[3] = model_framing;
      apb_read(8'h10 + 8'(4 * c), value, error);
      end_value[0] = model_decoded;
      end_value[1] = model_failed;
      end_value[2] = model_symbols;
      end_value[3] = model_framing;
      counter_reads++;
      check(!error, $sformatf("%s: counter %0d read ended with slverr", what, c));
      check(longint'(value) >= start_value[c] && longint'(value) <= end_value[c],
            $sformatf("%s: counter %0d read %0d, model %0d to %0d", what, c, value,
                      start_value[c], end_value[c]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] value;
  bit          error;
  int          slverr_seen = 0;
  logic [7:0]  bad_reads [6] = '{8'h0c, 8'h20, 8'hff, 8'h02, 8'h11, 8'h40};
  logic [7:0]  bad_writes [5] = '{8'h00, 8'h08, 8'h10, 8'h1c, 8'h24};

  initial begin
    // Both resets, then release
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Register map
    apb_read(8'h00, value, error);
    check(!error && value === ID_VALUE, $sformatf("ID read %h", value));
    apb_read(8'h04, value, error);
    check(!error && value === CONTROL_RESET, $sformatf("CONTROL reset value %h", value));
    wait_core_config(HOLD_RESET, "after both resets");
    apb_read(8'h08, value, error);
    check(!error && value === 32'h1, $sformatf("STATUS after configuration %h", value));
    foreach (bad_reads[i]) begin
      apb_read(bad_reads[i], value, error);
      check(error && value === 32'd0, $sformatf("read of %h not refused", bad_reads[i]));
      slverr_seen += error;
    end
    foreach (bad_writes[i]) begin
      apb_write_word(bad_writes[i], 32'hffff_ffff, error);
      check(error, $sformatf("write to %h not refused", bad_writes[i]));
      slverr_seen += error;
    end
    apb_read(8'h00, value, error);
    check(!error && value === ID_VALUE, "ID changed by a refused write");

    // Configuration transfer
    apb_write_word(8'h04, CONTROL_OTHER, error);
    check(!error, "CONTROL write refused");
    apb_read(8'h04, value, error);
    check(value === CONTROL_OTHER, $sformatf("CONTROL read back %h", value));
    wait_core_config(HOLD_OTHER, "CONTROL write");

    // Applied only at a codeword boundary
    boundary_mode = 2;
    apb_write_word(8'h04, CONTROL_RESET, error);
    repeat (20) @(negedge pclk);
    check({last_trial, correct_enable} === HOLD_OTHER, "configuration applied without a boundary");
    apb_read(8'h08, value, error);
    check(value === 32'h3, $sformatf("STATUS with a pending configuration %h", value));
    boundary_mode = 1;
    wait_core_config(HOLD_RESET, "boundary");
    boundary_mode = 0;

    // Counters under traffic
    traffic = 1'b1;
    repeat (50) read_counters("traffic");

    // Counters past 16 bits, read back to back while a codeword ends every
    // cycle, so that some reads meet a carry between the halves
    heavy = 1'b1;
    while (model_symbols < 40 * 65536) begin
      longint start_symbols;
      start_symbols = model_symbols;
      apb_read(8'h18, value, error);
      counter_reads++;
      check(!error && longint'(value) >= start_symbols && longint'(value) <= model_symbols,
            $sformatf("carry: symbol counter read %0d, model %0d to %0d", value,
                      start_symbols, model_symbols));
    end
    read_counters("carry");
    heavy = 1'b0;

    // Core reset alone: counters refused, configuration sent again
    apb_write_word(8'h04, CONTROL_OTHER, error);
    wait_core_config(HOLD_OTHER, "before core reset");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge pclk);
    apb_read(8'h10, value, error);
    check(error, "counter read during core reset not refused");
    slverr_seen += error;
    apb_read(8'h08, value, error);
    check(!error && value[0] === 1'b0, $sformatf("STATUS during core reset %h", value));
    apb_read(8'h04, value, error);
    check(!error && value === CONTROL_OTHER, "CONTROL lost by a core reset");
    rst_n = 1'b1;
    apb_read(8'h14, value, error);
    check(error, "counter read in the first cycle after core reset not refused");
    wait_core_config(HOLD_OTHER, "after core reset");
    traffic = 1'b0;
    repeat (20) @(negedge pclk);
    read_counters("after core reset");

    // APB reset alone: reset value sent to the core, first access at release
    traffic = 1'b1;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    apb_read(8'h04, value, error);
    check(!error && value === CONTROL_RESET, $sformatf("CONTROL after APB reset %h", value));
    wait_core_config(HOLD_RESET, "after APB reset");
    read_counters("after APB reset");

    // Resets at every phase of a transfer, in steps of 3 ns after the write
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      apb_write_word(8'h04, CONTROL_OTHER, error);
      repeat (3 * (round / 2)) #1ns;
      if (round % 2 == 0) begin
        presetn = 1'b0;
        repeat ($urandom_range(60, 1)) #1ns;
        presetn = 1'b1;
        wait_core_config(HOLD_RESET, $sformatf("APB reset in transfer, round %0d", round));
      end else begin
        rst_n = 1'b0;
        repeat ($urandom_range(30, 1)) #1ns;
        rst_n = 1'b1;
        wait_core_config(HOLD_OTHER, $sformatf("core reset in transfer, round %0d", round));
        apb_write_word(8'h04, CONTROL_RESET, error);
        wait_core_config(HOLD_RESET, $sformatf("after core reset, round %0d", round));
      end
    end

    // Core reset during a counter read: it ends, with data or slverr
    for (int round = 0; round < 20; round++) begin
      bit timeout;
      fork
        apb_access(1'b0, 8'h18, 32'd0, value, error, timeout);
        begin
          repeat ($urandom_range(8)) @(negedge clk);
          rst_n = 1'b0;
          repeat ($urandom_range(4, 1)) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      check(!timeout, "counter read hung by a core reset");
      slverr_seen += error;
      wait_core_config(HOLD_RESET, "after reset in a counter read");
    end

    // Core reset right after the copy, before the APB side sees it, with
    // release times that put any new copy near the APB side's capture
    for (int round = 0; round < 48; round++) begin
      bit timeout;
      bit copied;
      copied = 1'b0;
      fork
        apb_access(1'b0, 8'h10, 32'd0, value, error, timeout);
        begin
          while (!copied) begin
            @(posedge clk);
            copied = u_core_regs.snapshot_take;
          end
          repeat (round % 3) @(negedge clk);
          rst_n = 1'b0;
          repeat (1 + round % 8) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      check(!timeout, "counter read hung by a core reset after the copy");
      wait_core_config(HOLD_RESET, "after reset following a copy");
    end

    // A core held in reset ends a counter read already under way, with
    // slverr unless the copy was made before the reset.
    for (int round = 0; round < 6; round++) begin
      bit timeout;
      bit copied;
      copied = 1'b0;
      fork
        apb_access(1'b0, 8'h1c, 32'd0, value, error, timeout);
        begin
          @(posedge snapshot_req);
          repeat (round / 2) @(negedge pclk);
          if (round % 2 == 1)
            @(negedge clk);
          copied = snapshot_ack;
          rst_n = 1'b0;
          repeat (40) @(negedge pclk);
          check(!apb_sel, "counter read still open while the core is in reset");
          rst_n = 1'b1;
        end
      join
      check(!timeout && (error || copied), "counter read during a core reset not refused");
      slverr_seen += error;
      wait_core_config(HOLD_RESET, "after a long core reset");
    end

    // CONTROL writes at random spacing, the core ends with the last one
    for (int round = 0; round < 200; round++) begin
      apb_write_word(8'h04, round % 2 == 1 ? CONTROL_OTHER : CONTROL_RESET, error);
      repeat ($urandom_range(6)) @(negedge pclk);
      if (round % 20 == 19)
        wait_core_config(round % 2 == 1 ? HOLD_OTHER : HOLD_RESET,
                         $sformatf("CONTROL write round %0d", round));
    end

    traffic = 1'b0;
    repeat (20) @(negedge pclk);
    read_counters("end");

    $display("checks %0d, captures %0d, holding loads %0d, counter reads %0d, snapshots %0d, slverr %0d",
             checks, captures, hold_loads, counter_reads, snapshot_takes, slverr_seen);
    if (errors == 0)
      $display("REGS PASS");
    else
      $error("REGS FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $error("REGS FAIL: watchdog");
    $finish;
  end

endmodule
