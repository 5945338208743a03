// ---------------------------------------------------------------------------
// rsdec_apb.sv  APB register file and configuration transfer
// ---------------------------------------------------------------------------

module rsdec_apb
  import rsdec_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,

  // APB slave
  input  logic [7:0]  apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Configuration transfer to the core
  output logic        config_req,
  output logic [4:0]  config_hold,
  input  logic        config_ack,
  input  logic        want_config,

  // Core state
  input  logic        core_ready,
  input  logic        config_pending,

  // Counter snapshot from the core
  output logic        snapshot_req,
  input  logic        snapshot_ack,
  input  logic [31:0] snapshot_decoded,
  input  logic [31:0] snapshot_failed,
  input  logic [31:0] snapshot_symbols,
  input  logic [31:0] snapshot_framing
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL = 8'h04;
  localparam logic [7:0]  ADDR_STATUS  = 8'h08;
  localparam logic [7:0]  ADDR_DECODED = 8'h10;
  localparam logic [7:0]  ADDR_FAILED  = 8'h14;
  localparam logic [7:0]  ADDR_SYMBOLS = 8'h18;
  localparam logic [7:0]  ADDR_FRAMING = 8'h1c;

  localparam logic [31:0] ID_VALUE     = {16'h5244, 7'd0, rsdec_rev_pkg::FINAL,
                                          8'(ROOTS_PER_CYCLE)};
  localparam logic [1:0]  SETTLE_DONE  = 2'd3;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [7:0]  addr_q;
  logic        sel_q;
  logic        enable_q;
  logic        write_q;
  logic [3:0]  wdata_trial_q;
  logic        wdata_correct_q;

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) begin
      addr_q          <= '0;
      sel_q           <= 1'b0;
      enable_q        <= 1'b0;
      write_q         <= 1'b0;
      wdata_trial_q   <= '0;
      wdata_correct_q <= 1'b0;
    end else begin
      addr_q          <= apb_addr;
      sel_q           <= apb_sel;
      enable_q        <= apb_enable;
      write_q         <= apb_write;
      wdata_trial_q   <= apb_wdata[7:4];
      wdata_correct_q <= apb_wdata[0];
    end

  // ---------------------------------------------------------------------------
  // Core state crossings
  // ---------------------------------------------------------------------------

  logic config_ack_sync;
  logic want_config_sync;
  logic core_ready_sync;
  logic config_pending_sync;
  logic snapshot_ack_sync;

  rsdec_sync u_config_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  rsdec_sync u_want_config_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (want_config),
    .q     (want_config_sync)
  );

  rsdec_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  rsdec_sync u_config_pending_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (config_pending),
    .q     (config_pending_sync)
  );

  rsdec_sync u_snapshot_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  // The acknowledge synchronizers read low while they leave reset. No new
  // request is raised until they have had time to show the true level.
  // An access waits only until every synchronizer shows the core's state,
  // one edge less, so that the first one after presetn still ends within 4
  // cycles with test_mode.
  logic [1:0] settle_count;
  logic       settled;
  logic       synced;

  assign settled = settle_count == SETTLE_DONE;
  assign synced  = settle_count >= 2'd2;

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n)
      settle_count <= '0;
    else if (!settled)
      settle_count <= settle_count + 2'd1;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  // A registered setup phase starts a transfer. An access phase with no
  // setup seen, as in the first cycle after reset, starts one as well.
  logic       finished;
  logic       busy;
  logic       start;
  logic       counter_access;
  logic       control_write;
  logic       immediate_read;
  logic [1:0] counter_select;

  assign start = synced && sel_q && !busy && !apb_ready && !(finished && enable_q);

  assign counter_access = !write_q
                       && (addr_q == ADDR_DECODED || addr_q == ADDR_FAILED
                           || addr_q == ADDR_SYMBOLS || addr_q == ADDR_FRAMING);
  assign control_write  = write_q && addr_q == ADDR_CONTROL;
  assign immediate_read = !write_q
                       && (addr_q == ADDR_ID || addr_q == ADDR_CONTROL || addr_q == ADDR_STATUS);

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n)
      finished <= 1'b0;
    else if (apb_ready)
      finished <= 1'b1;
    else if (!sel_q || !enable_q)
      finished <= 1'b0;

  // ---------------------------------------------------------------------------
  // CONTROL
  // ---------------------------------------------------------------------------

  logic       control_correct;
  logic [3:0] control_last_trial;

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) begin
      control_correct    <= 1'b1;
      control_last_trial <= 4'(MAX_TRIAL);
    end else if (start && control_write) begin
      control_correct    <= wdata_correct_q;
      control_last_trial <= wdata_trial_q;
    end

  // ---------------------------------------------------------------------------
  // Configuration transfer
  // ---------------------------------------------------------------------------

  logic config_dirty;
  logic config_load;
  logic status_pending;

  assign config_load = settled && !config_req && !config_ack_sync
                    && (config_dirty || want_config_sync);

  // A reset of this domain sends the reset value again.
  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n)
      config_dirty <= 1'b1;
    else if (start && control_write)
      config_dirty <= 1'b1;
    else if (config_load)
      config_dirty <= 1'b0;

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n)
      config_req <= 1'b0;
    else if (config_load)
      config_req <= 1'b1;
    else if (config_ack_sync)
      config_req <= 1'b0;

  // The acknowledge and the core's config_pending rise at one clk edge but
  // may cross a cycle apart, so the acknowledge, which stays high until the
  // core has seen the request fall, covers the gap after the request.
  assign status_pending = config_dirty || want_config_sync || config_req || config_ack_sync
                       || config_pending_sync;

  // Holding register, kept through a reset of this domain so that the
  // core never samples it while it changes
  always_ff @(posedge pclk)
    if (config_load)
      config_hold <= {control_last_trial, control_correct};

  // ---------------------------------------------------------------------------
  // Counter reads
  // ---------------------------------------------------------------------------

  logic snapshot_ready;
  logic snapshot_done;
  logic snapshot_abort;

  assign snapshot_ready = settled && !snapshot_req && !snapshot_ack_sync;
  assign snapshot_done  = busy && snapshot_req && snapshot_ack_sync && core_ready_sync;
  assign snapshot_abort = busy && !core_ready_sync;

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) begin
      busy           <= 1'b0;
      counter_select <= '0;
    end else if (start && counter_access && core_ready_sync) begin
      busy           <= 1'b1;
      counter_select <= addr_q[3:2];
    end else if (snapshot_done || snapshot_abort) begin
      busy           <= 1'b0;
    end

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n)
      snapshot_req <= 1'b0;
    else if (busy && snapshot_ready && core_ready_sync)
      snapshot_req <= 1'b1;
    else if (snapshot_done || snapshot_abort)
      snapshot_req <= 1'b0;

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        respond;
  logic        error;

  always_comb begin
    read_value = '0;
    if (busy) begin
      case (counter_select)
        2'd0:    read_value = snapshot_decoded;
        2'd1:    read_value = snapshot_failed;
        2'd2:    read_value = snapshot_symbols;
        default: read_value = snapshot_framing;
      endcase
    end else if (!write_q) begin
      case (addr_q)
        ADDR_ID:      read_value = ID_VALUE;
        ADDR_CONTROL: read_value = {24'd0, control_last_trial, 3'd0, control_correct};
        ADDR_STATUS:  read_value = {30'd0, status_pending, core_ready_sync};
        default:      read_value = '0;
      endcase
    end
  end

  assign respond = snapshot_done || snapshot_abort
                || (start && !(counter_access && core_ready_sync));
  assign error   = snapshot_abort
                || (start && !control_write && !immediate_read && !counter_access)
                || (start && counter_access && !core_ready_sync);

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
    end else begin
      apb_ready  <= respond;
      apb_slverr <= respond && error;
      if (respond)
        apb_rdata <= error ? 32'd0 : read_value;
    end

endmodule
