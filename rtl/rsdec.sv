// ---------------------------------------------------------------------------
// rsdec.sv  GMD Reed-Solomon RS(240,224) decoder top level
// ---------------------------------------------------------------------------

module rsdec
  import rsdec_pkg::*;
(
  // Codeword in
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [31:0]  in_data,
  input  logic [15:0]  in_rel,
  input  logic         in_sop,
  input  logic         in_eop,

  // Corrected codeword out
  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_data,
  output logic [15:0]  out_rel,
  output logic         out_sop,
  output logic         out_eop,
  output logic [15:0]  out_status,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [7:0]   apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // Pass-through
  input  logic         pt_clk,
  input  logic         pt_rst_n,
  input  logic [143:0] pt_in_data,
  output logic [143:0] pt_out_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic pt_west_reset_n;
  logic pt_east_reset_n;
  logic apb_reset_n;

  rsdec_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // The two pass-through registers sit at opposite edges of the die, and
  // each has a synchronizer of its own beside it rather than one long
  // reset net.
  rsdec_reset_sync u_pt_west_reset_sync (
    .clk         (pt_clk),
    .reset_in_n  (pt_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (pt_west_reset_n)
  );

  rsdec_reset_sync u_pt_east_reset_sync (
    .clk         (pt_clk),
    .reset_in_n  (pt_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (pt_east_reset_n)
  );

  rsdec_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Ring memories
  // ---------------------------------------------------------------------------

  logic [3:0]       ring_write_enable;
  logic [3:0][7:0]  ring_write_addr;
  logic [3:0][31:0] ring_write_data;
  logic [3:0]       rel_write_enable;
  logic [3:0][15:0] rel_write_data;
  logic [3:0]       data_read_enable;
  logic [3:0][7:0]  data_read_addr;
  logic [3:0][31:0] data_read_data;
  logic [3:0]       rel_read_enable;
  logic [3:0][7:0]  rel_read_addr;
  logic [3:0][15:0] rel_read_data;

  rsdec_sram_2p_256x32 u_data_ring_0 (
    .clk          (clk),
    .write_enable (ring_write_enable[0]),
    .write_addr   (ring_write_addr[0]),
    .write_data   (ring_write_data[0]),
    .read_enable  (data_read_enable[0]),
    .read_addr    (data_read_addr[0]),
    .read_data    (data_read_data[0])
  );

  rsdec_sram_2p_256x32 u_data_ring_1 (
    .clk          (clk),
    .write_enable (ring_write_enable[1]),
    .write_addr   (ring_write_addr[1]),
    .write_data   (ring_write_data[1]),
    .read_enable  (data_read_enable[1]),
    .read_addr    (data_read_addr[1]),
    .read_data    (data_read_data[1])
  );

  rsdec_sram_2p_256x32 u_data_ring_2 (
    .clk          (clk),
    .write_enable (ring_write_enable[2]),
    .write_addr   (ring_write_addr[2]),
    .write_data   (ring_write_data[2]),
    .read_enable  (data_read_enable[2]),
    .read_addr    (data_read_addr[2]),
    .read_data    (data_read_data[2])
  );

  rsdec_sram_2p_256x32 u_data_ring_3 (
    .clk          (clk),
    .write_enable (ring_write_enable[3]),
    .write_addr   (ring_write_addr[3]),
    .write_data   (ring_write_data[3]),
    .read_enable  (data_read_enable[3]),
    .read_addr    (data_read_addr[3]),
    .read_data    (data_read_data[3])
  );

  rsdec_sram_2p_256x16 u_rel_ring_0 (
    .clk          (clk),
    .write_enable (rel_write_enable[0]),
    .write_addr   (ring_write_addr[0]),
    .write_data   (rel_write_data[0]),
    .read_enable  (rel_read_enable[0]),
    .read_addr    (rel_read_addr[0]),
    .read_data    (rel_read_data[0])
  );

  rsdec_sram_2p_256x16 u_rel_ring_1 (
    .clk          (clk),
    .write_enable (rel_write_enable[1]),
    .write_addr   (ring_write_addr[1]),
    .write_data   (rel_write_data[1]),
    .read_enable  (rel_read_enable[1]),
    .read_addr    (rel_read_addr[1]),
    .read_data    (rel_read_data[1])
  );

  rsdec_sram_2p_256x16 u_rel_ring_2 (
    .clk          (clk),
    .write_enable (rel_write_enable[2]),
    .write_addr   (ring_write_addr[2]),
    .write_data   (rel_write_data[2]),
    .read_enable  (rel_read_enable[2]),
    .read_addr    (rel_read_addr[2]),
    .read_data    (rel_read_data[2])
  );

  rsdec_sram_2p_256x16 u_rel_ring_3 (
    .clk          (clk),
    .write_enable (rel_write_enable[3]),
    .write_addr   (ring_write_addr[3]),
    .write_data   (rel_write_data[3]),
    .read_enable  (rel_read_enable[3]),
    .read_addr    (rel_read_addr[3]),
    .read_data    (rel_read_data[3])
  );

  // ---------------------------------------------------------------------------
  // List memories
  // ---------------------------------------------------------------------------

  logic [1:0]       list_enable;
  logic [1:0]       list_write;
  logic [1:0][7:0]  list_addr;
  logic [1:0][15:0] list_write_data;
  logic [1:0][15:0] list_read_data;

  rsdec_sram_1p_256x16 u_list_0 (
    .clk        (clk),
    .enable     (list_enable[0]),
    .write      (list_write[0]),
    .addr       (list_addr[0]),
    .write_data (list_write_data[0]),
    .read_data  (list_read_data[0])
  );

  rsdec_sram_1p_256x16 u_list_1 (
    .clk        (clk),
    .enable     (list_enable[1]),
    .write      (list_write[1]),
    .addr       (list_addr[1]),
    .write_data (list_write_data[1]),
    .read_data  (list_read_data[1])
  );

  // ---------------------------------------------------------------------------
  // Input
  // ---------------------------------------------------------------------------

  logic                   core_ready;
  logic                   slot_release;
  logic                   desc_wr_valid;
  logic                   desc_wr_ready;
  logic                   desc_wr_macro;
  logic [7:0]             desc_wr_addr;
  logic [15:0]            desc_wr_data;
  logic                   desc_done;
  logic                   hold_valid;
  logic [3:0]             hold_slot;
  logic [PARITY-1:0][7:0] hold_syndromes;
  logic [RANKED-1:0][7:0] hold_positions;
  logic [RANKED-1:0][3:0] hold_rels;
  logic [4:0]             hold_f0;
  logic                   hold_framing;
  logic                   framing_event;

  rsdec_input u_input (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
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
    .config_valid      (core_ready),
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
  // Trial sequencer and key-equation array
  // ---------------------------------------------------------------------------

  logic                           seq_rd_valid;
  logic                           seq_rd_ready;
  logic                           seq_rd_macro;
  logic [7:0]                     seq_rd_addr;
  logic                           seq_rd_data_valid;
  logic [15:0]                    seq_rd_data;
  logic                           synd_rd_valid;
  logic                           synd_rd_ready;
  logic [1:0]                     synd_rd_macro;
  logic [7:0]                     synd_rd_addr;
  logic                           synd_rd_data_valid;
  logic [31:0]                    synd_rd_data;
  logic [3:0]                     last_trial;
  logic                           trial_valid;
  logic                           trial_ready;
  logic                           trial_kind;
  logic                           trial_ctx;
  logic [3:0]                     trial_slot;
  logic [3:0]                     trial_index;
  logic [4:0]                     trial_erasures;
  logic                           trial_skip_distance;
  logic [PARITY:0][7:0]           trial_psi;
  logic [4:0]                     trial_psi_degree;
  logic [PARITY-1:0][7:0]         trial_omega;
  logic [4:0]                     trial_f0;
  logic                           trial_framing;
  logic [1:0][RANKED-1:0][7:0]    ctx_positions;
  logic [1:0][RANKED-1:0][3:0]    ctx_rels;
  logic                           resolve_valid;
  logic                           resolve_ctx;

  rsdec_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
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
  // Chien search and Forney evaluation
  // ---------------------------------------------------------------------------

  logic        correct_enable;
  logic        chien_wr_valid;
  logic        chien_wr_ready;
  logic        chien_wr_macro;
  logic [7:0]  chien_wr_addr;
  logic [15:0] chien_wr_data;
  logic        decision_valid;
  logic [3:0]  decision_slot;
  logic [15:0] decision_status;
  logic [31:0] decision_mask;
  logic        verdict_valid;
  logic [3:0]  verdict_slot;
  logic        trial_take;

  // A trial is taken only after its slot's ring words are written, so the
  // output may read them from then on.
  assign trial_take = trial_valid && trial_ready;

  rsdec_chien u_chien (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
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
    .correct_enable      (correct_enable),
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
  // List and ring read arbitration
  // ---------------------------------------------------------------------------

  logic        out_list_rd_valid;
  logic        out_list_rd_ready;
  logic        out_list_rd_macro;
  logic [7:0]  out_list_rd_addr;
  logic        out_list_rd_data_valid;
  logic [15:0] out_list_rd_data;
  logic        out_ring_rd_valid;
  logic [1:0]  out_ring_rd_macro;
  logic [7:0]  out_ring_rd_addr;
  logic        out_ring_rd_data_valid;
  logic [31:0] out_ring_rd_data;
  logic [15:0] out_ring_rd_rel;

  rsdec_list_port u_list_port (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .out_rd_valid      (out_list_rd_valid),
    .out_rd_ready      (out_list_rd_ready),
    .out_rd_macro      (out_list_rd_macro),
    .out_rd_addr       (out_list_rd_addr),
    .out_rd_data_valid (out_list_rd_data_valid),
    .out_rd_data       (out_list_rd_data),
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

`ifndef SYNTHESIS
  // A slot's status word and corrections are read only between its verdict
  // and the next Chien write into the slot.
  logic [SLOTS-1:0] list_final;
  logic [3:0]       chien_wr_slot;
  logic [3:0]       out_list_rd_slot;

  assign chien_wr_slot    = {chien_wr_addr[7:5], chien_wr_macro};
  assign out_list_rd_slot = {out_list_rd_addr[7:5], out_list_rd_macro};

  always_ff @(posedge clk or negedge core_reset_n)
    if (!core_reset_n)
      list_final <= '0;
    else
      for (int s = 0; s < SLOTS; s++)
        if (chien_wr_valid && chien_wr_ready && chien_wr_slot == 4'(s))
          list_final[s] <= 1'b0;
        else if (verdict_valid && verdict_slot == 4'(s))
          list_final[s] <= 1'b1;

  assert property (@(posedge clk) disable iff (!core_reset_n)
                   out_list_rd_valid && out_list_rd_ready
                   && out_list_rd_addr[4:0] >= 5'(WORD_STATUS)
                   |-> list_final[out_list_rd_slot]
                       || (verdict_valid && verdict_slot == out_list_rd_slot))
    else $error("list word %0d of slot %0d read before its verdict",
                out_list_rd_addr[4:0], out_list_rd_slot);
`endif

  rsdec_ring_port u_ring_port (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .out_rd_valid       (out_ring_rd_valid),
    .out_rd_macro       (out_ring_rd_macro),
    .out_rd_addr        (out_ring_rd_addr),
    .out_rd_data_valid  (out_ring_rd_data_valid),
    .out_rd_data        (out_ring_rd_data),
    .out_rd_rel         (out_ring_rd_rel),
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

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  logic        codeword_boundary;
  logic        codeword_event;
  logic [15:0] codeword_status;

  rsdec_output u_output (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .filled_valid       (trial_take),
    .filled_slot        (trial_slot),
    .decision_valid     (decision_valid),
    .decision_slot      (decision_slot),
    .decision_status    (decision_status),
    .decision_mask      (decision_mask),
    .verdict_valid      (verdict_valid),
    .verdict_slot       (verdict_slot),
    .list_rd_valid      (out_list_rd_valid),
    .list_rd_ready      (out_list_rd_ready),
    .list_rd_macro      (out_list_rd_macro),
    .list_rd_addr       (out_list_rd_addr),
    .list_rd_data_valid (out_list_rd_data_valid),
    .list_rd_data       (out_list_rd_data),
    .ring_rd_valid      (out_ring_rd_valid),
    .ring_rd_macro      (out_ring_rd_macro),
    .ring_rd_addr       (out_ring_rd_addr),
    .ring_rd_data_valid (out_ring_rd_data_valid),
    .ring_rd_data       (out_ring_rd_data),
    .ring_rd_rel        (out_ring_rd_rel),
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

  // ---------------------------------------------------------------------------
  // Registers and crossings
  // ---------------------------------------------------------------------------

  logic        config_req;
  logic [4:0]  config_hold;
  logic        config_ack;
  logic        want_config;
  logic        config_pending;
  logic        snapshot_req;
  logic        snapshot_ack;
  logic [31:0] snapshot_decoded;
  logic [31:0] snapshot_failed;
  logic [31:0] snapshot_symbols;
  logic [31:0] snapshot_framing;

  rsdec_core_regs u_core_regs (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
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
    .rst_n            (apb_reset_n),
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

  // ---------------------------------------------------------------------------
  // Pass-through
  // ---------------------------------------------------------------------------

  rsdec_passthrough u_passthrough (
    .pt_clk             (pt_clk),
    .pt_west_rst_n_sync (pt_west_reset_n),
    .pt_east_rst_n_sync (pt_east_reset_n),
    .pt_in_data         (pt_in_data),
    .pt_out_data        (pt_out_data)
  );

endmodule
