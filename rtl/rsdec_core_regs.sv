// ---------------------------------------------------------------------------
// rsdec_core_regs.sv  Core configuration receiver and event counters
// ---------------------------------------------------------------------------

module rsdec_core_regs
  import rsdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration transfer from the APB domain
  input  logic        config_req,
  input  logic [4:0]  config_hold,
  output logic        config_ack,
  output logic        want_config,

  // Configuration in use
  input  logic        codeword_boundary,
  output logic        core_ready,
  output logic        config_pending,
  output logic        correct_enable,
  output logic [3:0]  last_trial,

  // Events
  input  logic        codeword_event,
  input  logic [15:0] codeword_status,
  input  logic        framing_event,

  // Counter snapshot to the APB domain
  input  logic        snapshot_req,
  output logic        snapshot_ack,
  output logic [31:0] snapshot_decoded,
  output logic [31:0] snapshot_failed,
  output logic [31:0] snapshot_symbols,
  output logic [31:0] snapshot_framing
);

  // ---------------------------------------------------------------------------
  // Configuration receiver
  // ---------------------------------------------------------------------------

  logic       config_req_sync;
  logic       config_take;
  logic [4:0] pending_value;

  rsdec_sync u_config_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_req),
    .q     (config_req_sync)
  );

  // The holding register is stable while the request is high.
  assign config_take = config_req_sync && !config_ack;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      config_ack <= 1'b0;
    else if (config_take)
      config_ack <= 1'b1;
    else if (!config_req_sync)
      config_ack <= 1'b0;

  // The request for a configuration rises in the first cycle after reset,
  // from a register that resets low like every source of a crossing.
  logic config_received;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      config_received <= 1'b0;
      want_config     <= 1'b0;
    end else begin
      if (config_take)
        config_received <= 1'b1;
      want_config <= !config_received && !config_take;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending_value  <= '0;
      config_pending <= 1'b0;
    end else if (config_take) begin
      pending_value  <= config_hold;
      config_pending <= 1'b1;
    end else if (codeword_boundary) begin
      config_pending <= 1'b0;
    end

  // Applied between codewords
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      correct_enable <= 1'b1;
      last_trial     <= 4'(MAX_TRIAL);
      core_ready     <= 1'b0;
    end else if (config_pending && codeword_boundary) begin
      correct_enable <= pending_value[0];
      last_trial     <= pending_value[4:1];
      core_ready     <= 1'b1;
    end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Each counter is kept as two 16-bit halves with a registered carry
  // between them, so that no 32-bit carry chain has to fit in one cycle.
  // The value is {high + carry, low}, which the snapshot takes in two
  // steps.
  localparam int COUNT_DECODED = 0;
  localparam int COUNT_FAILED  = 1;
  localparam int COUNT_SYMBOLS = 2;
  localparam int COUNT_FRAMING = 3;

  logic [3:0][15:0] count_low;
  logic [3:0][15:0] count_high;
  logic [3:0]       count_carry;
  logic [3:0][4:0]  increment;
  logic             codeword_decoded;
  logic             codeword_framing;

  assign codeword_decoded = codeword_status[STATUS_DECODED];
  assign codeword_framing = codeword_status[STATUS_FRAMING];

  always_comb begin
    increment[COUNT_DECODED] = 5'(codeword_event && codeword_decoded);
    increment[COUNT_FAILED]  = 5'(codeword_event && !codeword_decoded);
    increment[COUNT_SYMBOLS] = codeword_event ? codeword_status[STATUS_COUNT_LSB +: 5] : 5'd0;
    increment[COUNT_FRAMING] = 5'(framing_event) + 5'(codeword_event && codeword_framing);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_low   <= '0;
      count_high  <= '0;
      count_carry <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        {count_carry[c], count_low[c]} <= {1'b0, count_low[c]} + 17'(increment[c]);
        count_high[c] <= count_high[c] + 16'(count_carry[c]);
      end
    end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  // A request is answered only once it has been seen low after a core
  // reset, since the synchronizer reads low while it leaves reset. So a
  // request raised before the reset ends with slverr on the APB side, and
  // the holding register never changes while that side may sample it.
  logic       snapshot_req_sync;
  logic [1:0] snapshot_settle;
  logic       snapshot_armed;
  logic       snapshot_take;
  logic       snapshot_second;
  logic       snapshot_low_clk;
  logic       snapshot_high_clk;

  rsdec_sync u_snapshot_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_req),
    .q     (snapshot_req_sync)
  );

  assign snapshot_take = snapshot_req_sync && snapshot_armed && !snapshot_ack
                      && !snapshot_second;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      snapshot_settle <= '0;
      snapshot_armed  <= 1'b0;
      snapshot_second <= 1'b0;
      snapshot_ack    <= 1'b0;
    end else begin
      if (snapshot_settle != 2'd3)
        snapshot_settle <= snapshot_settle + 2'd1;
      if (snapshot_settle == 2'd3 && !snapshot_req_sync)
        snapshot_armed <= 1'b1;
      snapshot_second <= snapshot_take;
      if (snapshot_second)
        snapshot_ack <= 1'b1;
      else if (!snapshot_req_sync)
        snapshot_ack <= 1'b0;
    end

  // Low halves in the request cycle, high halves with their carry one
  // cycle later
  rsdec_clock_gate u_snapshot_low_gate (
    .clk         (clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_low_clk)
  );

  rsdec_clock_gate u_snapshot_high_gate (
    .clk         (clk),
    .enable      (snapshot_second),
    .test_enable (scan_en),
    .gated_clk   (snapshot_high_clk)
  );

  // Holding register, kept through a core reset
  logic [15:0] snapshot_decoded_low;
  logic [15:0] snapshot_failed_low;
  logic [15:0] snapshot_symbols_low;
  logic [15:0] snapshot_framing_low;
  logic [15:0] snapshot_decoded_high;
  logic [15:0] snapshot_failed_high;
  logic [15:0] snapshot_symbols_high;
  logic [15:0] snapshot_framing_high;

  always_ff @(posedge snapshot_low_clk) begin
    snapshot_decoded_low <= count_low[COUNT_DECODED];
    snapshot_failed_low  <= count_low[COUNT_FAILED];
    snapshot_symbols_low <= count_low[COUNT_SYMBOLS];
    snapshot_framing_low <= count_low[COUNT_FRAMING];
  end

  always_ff @(posedge snapshot_high_clk) begin
    snapshot_decoded_high <= count_high[COUNT_DECODED];
    snapshot_failed_high  <= count_high[COUNT_FAILED];
    snapshot_symbols_high <= count_high[COUNT_SYMBOLS];
    snapshot_framing_high <= count_high[COUNT_FRAMING];
  end

  assign snapshot_decoded = {snapshot_decoded_high, snapshot_decoded_low};
  assign snapshot_failed  = {snapshot_failed_high, snapshot_failed_low};
  assign snapshot_symbols = {snapshot_symbols_high, snapshot_symbols_low};
  assign snapshot_framing = {snapshot_framing_high, snapshot_framing_low};

endmodule
