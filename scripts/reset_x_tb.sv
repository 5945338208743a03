// ---------------------------------------------------------------------------
// reset_x_tb.sv  Unknown control outputs around each reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 7.142;
  localparam real PT_PERIOD_NS   = 6.024;
  localparam real APB_PERIOD_NS  = 20.0;
  localparam int  BEATS          = 60;
  localparam int  RESET_CYCLES   = 6;
  localparam int  APB_TIMEOUT    = 400;
  localparam int  READY_POLLS    = 64;
  localparam int  OUTPUT_TIMEOUT = 20000;
  localparam int  REPORT_LIMIT   = 20;

  localparam logic [7:0] ADDRESS_ID      = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS  = 8'h08;
  localparam logic [7:0] ADDRESS_DECODED = 8'h10;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk        = 1'b0;
  logic pt_clk     = 1'b0;
  logic pclk       = 1'b0;
  bit   clocks_run = 1'b0;

  initial begin
    wait (clocks_run);
    #0.9;
    forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_run);
    #2.3;
    forever #(PT_PERIOD_NS / 2.0) pt_clk = ~pt_clk;
  end

  initial begin
    wait (clocks_run);
    #4.1;
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  // Resets are asserted from power-on, as the chip drives them. They start
  // unknown, so that the assertion is an edge in the RTL as well.
  logic         rst_n;
  logic         pt_rst_n;
  logic         presetn;
  logic         in_valid   = 1'b0;
  logic         in_ready;
  logic [31:0]  in_data    = '0;
  logic [15:0]  in_rel     = '0;
  logic         in_sop     = 1'b0;
  logic         in_eop     = 1'b0;
  logic         out_valid;
  logic         out_ready  = 1'b1;
  logic [31:0]  out_data;
  logic [15:0]  out_rel;
  logic         out_sop;
  logic         out_eop;
  logic [15:0]  out_status;
  logic [7:0]   apb_addr   = '0;
  logic         apb_sel    = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write  = 1'b0;
  logic [31:0]  apb_wdata  = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [143:0] pt_in_data = '0;
  logic [143:0] pt_out_data;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;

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

  // Registers of a netlist, listed by reset_x.py
  reset_x_registers registers ();

  // ---------------------------------------------------------------------------
  // Control output monitor
  // ---------------------------------------------------------------------------
  bit    checking = 1'b0;
  int    unknown_count = 0;
  int    failure_count = 0;
  string phase = "start";

  task automatic report_unknown(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT)
        $display("reset_x: %s is %b at %0t ps, %s", name, value, $time, phase);
    end
  endtask

  task automatic check_core_outputs();
    report_unknown("in_ready", in_ready);
    report_unknown("out_valid", out_valid);
    report_unknown("out_sop", out_sop);
    report_unknown("out_eop", out_eop);
  endtask

  task automatic check_apb_outputs();
    report_unknown("apb_ready", apb_ready);
    report_unknown("apb_slverr", apb_slverr);
  endtask

  // Outputs are sampled between edges, where the netlist has settled.
  always @(negedge clk)
    if (checking)
      check_core_outputs();

  always @(negedge pclk)
    if (checking)
      check_apb_outputs();

  task automatic fail(string message);
    failure_count++;
    $display("reset_x: %s, %s", message, phase);
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  task automatic apb_access(input logic write, input logic [7:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < APB_TIMEOUT);
    read_data = apb_rdata;
    if (apb_ready !== 1'b1)
      fail($sformatf("APB access to 0x%02h had no answer", address));
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Codeword traffic
  // ---------------------------------------------------------------------------
  logic [49:0] beats [BEATS];
  string       codeword_path;

  task automatic send_codeword();
    int cycles = 0;
    int beat   = 0;
    @(negedge clk);
    while (beat < BEATS && cycles < OUTPUT_TIMEOUT) begin
      in_valid = 1'b1;
      {in_sop, in_eop, in_rel, in_data} = beats[beat];
      if (in_ready === 1'b1)
        beat++;
      @(negedge clk);
      cycles++;
    end
    if (beat < BEATS)
      fail($sformatf("%0d of %0d beats entered", beat, BEATS));
    in_valid = 1'b0;
    in_sop   = 1'b0;
    in_eop   = 1'b0;
  endtask

  task automatic receive_codeword();
    int beat   = 0;
    int cycles = 0;
    while (beat < BEATS && cycles < OUTPUT_TIMEOUT) begin
      @(negedge clk);
      cycles++;
      if (out_valid === 1'b1 && out_ready === 1'b1)
        beat++;
    end
    if (beat < BEATS)
      fail($sformatf("%0d of %0d beats left the output", beat, BEATS));
  endtask

  // Register accesses and one codeword once the core is configured
  task automatic traffic();
    logic [31:0] value;
    int          polls = 0;
    apb_access(1'b0, ADDRESS_ID, '0, value);
    do begin
      apb_access(1'b0, ADDRESS_STATUS, '0, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < READY_POLLS);
    if (value[0] !== 1'b1)
      fail("core_ready never rose");
    apb_access(1'b1, ADDRESS_CONTROL, 32'h0000_0081, value);
    fork
      send_codeword();
      receive_codeword();
    join
    apb_access(1'b0, ADDRESS_DECODED, '0, value);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  initial begin
    logic [31:0] value;

    if (!$value$plusargs("codeword=%s", codeword_path))
      $fatal(1, "reset_x: no +codeword file");
    $readmemh(codeword_path, beats);
    if ($isunknown(beats[BEATS - 1]))
      $fatal(1, "reset_x: %s holds fewer than %0d beats", codeword_path, BEATS);

    // Power-on with the clocks stopped. A reset is asserted asynchronously,
    // so every control output must be known before the first clock edge. A
    // register without reset would be loaded during reset once the clocks
    // run, and only this sample shows it.
    phase = "power-on, clocks stopped";
    #1.0;
    rst_n    = 1'b0;
    pt_rst_n = 1'b0;
    presetn  = 1'b0;
    #1.0;
    check_core_outputs();
    check_apb_outputs();
    registers.check_reset(phase);
    clocks_run = 1'b1;

    // All domains together, from an unknown start
    repeat (4) @(posedge pclk);
    phase = "all resets";
    rst_n    = 1'b0;
    pt_rst_n = 1'b0;
    presetn  = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    registers.check_reset(phase);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pt_clk);
    pt_rst_n = 1'b1;
    @(negedge pclk);
    presetn  = 1'b1;
    checking = 1'b1;
    traffic();

    // Core alone, with a counter read while it is held
    phase = "rst_n alone";
    @(negedge clk);
    rst_n = 1'b0;
    apb_access(1'b0, ADDRESS_DECODED, '0, value);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    traffic();

    // Pass-through alone
    phase = "pt_rst_n alone";
    @(negedge pt_clk);
    pt_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge pt_clk);
    @(negedge pt_clk);
    pt_rst_n = 1'b1;
    traffic();

    // APB alone
    phase = "presetn alone";
    @(negedge pclk);
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    traffic();

    repeat (8) @(posedge pclk);
    phase = "end of run";
    registers.check_all(phase);
    unknown_count += registers.unknown;
    $display("reset_x: %0d registers checked, %0d of them with a reset, %0d spare flops left out",
             registers.LISTED, registers.RESET, registers.SPARES);
    $display("reset_x: %0d unknown samples, %0d other failures, %0t ps simulated",
             unknown_count, failure_count, $time);
    if (unknown_count != 0 || failure_count != 0)
      $error("RESET_X FAIL");
    else
      $display("RESET_X PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $fatal(1, "RESET_X FAIL: watchdog at %0t ps", $time);
  end

endmodule
