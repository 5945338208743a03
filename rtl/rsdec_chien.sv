// ---------------------------------------------------------------------------
// rsdec_chien.sv  Chien search, Forney values and trial verdict
// ---------------------------------------------------------------------------

module rsdec_chien
  import rsdec_pkg::*;
#(
  parameter int LANES = ROOTS_PER_CYCLE
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Trial queue
  input  logic                         trial_valid,
  output logic                         trial_ready,
  input  logic                         trial_kind,
  input  logic                         trial_ctx,
  input  logic [3:0]                   trial_slot,
  input  logic [3:0]                   trial_index,
  input  logic [4:0]                   trial_erasures,
  input  logic                         trial_skip_distance,
  input  logic [PARITY:0][7:0]         trial_psi,
  input  logic [4:0]                   trial_psi_degree,
  input  logic [PARITY-1:0][7:0]       trial_omega,
  input  logic [4:0]                   trial_f0,
  input  logic                         trial_framing,

  // Ranked lists of both contexts
  input  logic [1:0][RANKED-1:0][7:0]  ctx_positions,
  input  logic [1:0][RANKED-1:0][3:0]  ctx_rels,

  // Configuration
  input  logic                         correct_enable,

  // List writes
  output logic                         chien_wr_valid,
  input  logic                         chien_wr_ready,
  output logic                         chien_wr_macro,
  output logic [7:0]                   chien_wr_addr,
  output logic [15:0]                  chien_wr_data,

  // Verdict to the output, resolve to the sequencer
  output logic                         verdict_valid,
  output logic [3:0]                   verdict_slot,
  output logic                         resolve_valid,
  output logic                         resolve_ctx
);

  localparam int         CYCLES        = SYMBOLS / LANES;
  localparam int         CYCLE_BITS    = $clog2(CYCLES);
  localparam int         LANE_BITS     = $clog2(LANES);
  localparam int         QUEUE_DEPTH   = 4;
  localparam int         ENTRY_BITS    = 25;
  localparam int         OMEGA_POWER   = PARITY + 1;
  localparam logic [4:0] ALL_ERASED    = 5'(RANKED);
  localparam logic [3:0] UNRANKED      = 4'hf;

  // U + 2D < 255 with U = 240 - (sum of the ranked codes) is
  // 2D <= 14 + (sum of the ranked codes).
  localparam logic [9:0] SLACK         = 10'(255 - 1 - RANKED * UNRANKED);

  // The omega registers run one scan step ahead of the found stage, or two
  // where that still leaves the lane rotation 16 + l - (steps) LANES
  // non-negative. Two steps at eight lanes make the rotation the lane number.
  localparam int         OMEGA_AHEAD   = 2 * LANES <= PARITY ? 2 : 1;
  localparam int         ROTATION_MAX  = PARITY + LANES - 1 - OMEGA_AHEAD * LANES;
  localparam int         ROTATION_BITS = $clog2(ROTATION_MAX + 1);

  if (SYMBOLS % LANES != 0 || CYCLES < RANKED) begin : g_lanes_check
    $error("LANES must divide %0d and leave at least %0d cycles", SYMBOLS, RANKED);
  end

  // ---------------------------------------------------------------------------
  // Constant factors
  // ---------------------------------------------------------------------------

  // Powers (alpha^exponent)^(offset + i) for i = 0..PARITY. Running products
  // keep the constant evaluation short enough for every elaborator.
  function automatic logic [PARITY:0][7:0] powers(input int exponent, input int offset);
    symbol_t step;
    step      = gf_pow_alpha(exponent);
    powers[0] = 8'h01;
    for (int n = 0; n < offset; n++)
      powers[0] = gf_mul(powers[0], step);
    for (int i = 1; i <= PARITY; i++)
      powers[i] = gf_mul(powers[i - 1], step);
  endfunction

  // The first scan cycle evaluates Psi at alpha^16, the inverse locator of
  // position 0, so coefficient i is loaded times alpha^(16 i).
  function automatic logic [PARITY:0][7:0] psi_load_factors();
    return powers(PARITY, 0);
  endfunction

  function automatic logic [PARITY:0][7:0] psi_step_factors();
    return powers(LANES, 0);
  endfunction

  // Omega_h is kept times x^17, which folds X^-17 of Forney's formula into
  // the numerator.
  function automatic logic [PARITY-1:0][7:0] omega_step_factors();
    return (PARITY * 8)'(powers(LANES, OMEGA_POWER));
  endfunction

  // Coefficient i turned by alpha^((i + 17) 2^k), one factor per bit k of
  // the rotation to a lane
  function automatic logic [PARITY-1:0][ROTATION_BITS-1:0][7:0] omega_rotate_factors();
    logic [PARITY:0][7:0] factors;
    for (int k = 0; k < ROTATION_BITS; k++) begin
      factors = powers(1 << k, OMEGA_POWER);
      for (int i = 0; i < PARITY; i++)
        omega_rotate_factors[i][k] = factors[i];
    end
  endfunction

  localparam logic [PARITY:0][7:0]                      PSI_LOAD     = psi_load_factors();
  localparam logic [PARITY:0][7:0]                      PSI_STEP     = psi_step_factors();
  localparam logic [PARITY-1:0][7:0]                    OMEGA_STEP   = omega_step_factors();
  localparam logic [PARITY-1:0][ROTATION_BITS-1:0][7:0] OMEGA_ROTATE = omega_rotate_factors();

  // ---------------------------------------------------------------------------
  // Held trial fields, one set per tag
  // ---------------------------------------------------------------------------

  // A scanning trial and an older trial still in the value pipeline may be
  // in flight together. Each one owns a tag and the fields held under it.
  typedef struct packed {
    logic       kind;
    logic       ctx;
    logic [3:0] slot;
    logic [3:0] index;
    logic [4:0] erasures;
    logic       skip;
    logic [4:0] degree;
    logic [4:0] f0;
    logic       framing;
  } held_t;

  logic            take;
  logic            load_tag;
  logic [1:0]      held_busy;
  held_t           held [2];
  logic [1:0][7:0] rank_sum;

  assign take = trial_valid && trial_ready;

  for (genvar b = 0; b < 2; b++) begin : g_held
    logic  held_clk;
    held_t fields;

    rsdec_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (take && load_tag == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n)
      if (!rst_n)
        fields <= '0;
      else
        fields <= '{kind:     trial_kind,
                    ctx:      trial_ctx,
                    slot:     trial_slot,
                    index:    trial_index,
                    erasures: trial_erasures,
                    skip:     trial_skip_distance,
                    degree:   trial_psi_degree,
                    f0:       trial_f0,
                    framing:  trial_framing};

    assign held[b] = fields;
  end

  // ---------------------------------------------------------------------------
  // Scan control
  // ---------------------------------------------------------------------------

  logic                  scan_active;
  logic                  scan_tag;
  logic                  scan_roots;
  logic [CYCLE_BITS-1:0] scan_cycle;
  logic [7:0]            scan_position;
  logic                  scan_last;
  logic                  advance;
  logic                  conclude;

  assign scan_last = scan_cycle == CYCLE_BITS'(CYCLES - 1);

  // A kind 1 entry runs one cycle without roots, so that its end passes
  // the pipeline like that of a scanned trial.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scan_active   <= 1'b0;
      scan_tag      <= 1'b0;
      scan_roots    <= 1'b0;
      scan_cycle    <= '0;
      scan_position <= '0;
    end else if (take) begin
      scan_active   <= 1'b1;
      scan_tag      <= load_tag;
      scan_roots    <= !trial_kind;
      scan_cycle    <= trial_kind ? CYCLE_BITS'(CYCLES - 1) : '0;
      scan_position <= '0;
    end else if (conclude) begin
      scan_active   <= 1'b0;
    end else if (advance) begin
      scan_active   <= !scan_last;
      scan_cycle    <= scan_cycle + 1'b1;
      scan_position <= scan_position + 8'(LANES);
    end

  // Sum of the ranked reliabilities, one per scan cycle
  symbol_t rank_pick;

  assign rank_pick = 8'(ctx_rels[held[scan_tag].ctx][scan_cycle[3:0]]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rank_sum <= '0;
    else if (take)
      rank_sum[load_tag] <= '0;
    else if (advance && scan_cycle < CYCLE_BITS'(RANKED))
      rank_sum[scan_tag] <= rank_sum[scan_tag] + rank_pick;

  // ---------------------------------------------------------------------------
  // Lane registers
  // ---------------------------------------------------------------------------

  logic                    lane_clk;
  logic [PARITY:0][7:0]    psi_scaled;
  logic [PARITY-1:0][7:0]  omega_scaled;

  rsdec_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (take | advance),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Loads happen only while the scan is idle, so the flop selects the
  // input and the wide fanout of take is avoided.
  always_ff @(posedge lane_clk)
    if (!scan_active)
      for (int i = 0; i <= PARITY; i++)
        psi_scaled[i] <= gf_mul(trial_psi[i], PSI_LOAD[i]);
    else
      for (int i = 0; i <= PARITY; i++)
        psi_scaled[i] <= gf_mul(psi_scaled[i], PSI_STEP[i]);

  // A load two steps ahead passes the step factor once.
  symbol_t omega_start [PARITY];

  always_comb
    for (int i = 0; i < PARITY; i++)
      if (!scan_active && OMEGA_AHEAD == 1)
        omega_start[i] = trial_omega[i];
      else
        omega_start[i] = gf_mul(!scan_active ? trial_omega[i] : omega_scaled[i], OMEGA_STEP[i]);

  always_ff @(posedge lane_clk)
    for (int i = 0; i < PARITY; i++)
      omega_scaled[i] <= omega_start[i];

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][7:0] lane_even;
  logic [LANES-1:0][7:0] lane_odd;
  logic [LANES-1:0]      lane_root;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rsdec_chien_lane #(
      .LANE (l)
    ) u_lane (
      .psi_scaled (psi_scaled),
      .even       (lane_even[l]),
      .odd        (lane_odd[l])
    );

    assign lane_root[l] = scan_roots && lane_even[l] == lane_odd[l];
  end

  // ---------------------------------------------------------------------------
  // Found stage
  // ---------------------------------------------------------------------------

  // Roots of one scan cycle leave here one per cycle, lowest lane first. The
  // scan stalls while more than one is left, and the omega registers then
  // stay one cycle ahead. The next root to leave is kept as a one-hot and
  // as a lane number, which shortens the path into the omega evaluation.
  logic                  found_clk;
  logic [LANES-1:0]      found_mask;
  logic                  found_end;
  logic                  found_tag;
  logic [7:0]            found_position;
  logic [LANES-1:0][7:0] found_odd;
  logic [LANES-1:0]      found_first;
  logic [LANES-1:0]      found_rest;
  logic [LANE_BITS-1:0]  found_lane;
  logic [LANE_BITS-1:0]  lane_first_number;
  logic [LANE_BITS-1:0]  rest_first_number;
  logic                  found_last_root;
  logic [LANES-1:0]      lane_first;
  logic [LANES-1:0]      rest_first;
  logic                  found_free;
  logic                  emit;
  logic                  emit_root;
  logic                  emit_end;
  logic                  queue_room;

  assign found_rest      = found_mask & ~found_first;
  assign lane_first      = lane_root & (~lane_root + 1'b1);
  assign rest_first      = found_rest & (~found_rest + 1'b1);
  assign found_last_root = found_rest == '0;
  assign emit_root       = found_mask != '0;
  assign emit_end        = found_end && found_last_root;

  function automatic logic [LANE_BITS-1:0] lane_number(input logic [LANES-1:0] one_hot);
    lane_number = '0;
    for (int l = 0; l < LANES; l++)
      if (one_hot[l])
        lane_number = lane_number | LANE_BITS'(l);
  endfunction

  assign lane_first_number = lane_number(lane_first);
  assign rest_first_number = lane_number(rest_first);

  // The last cycle of a trial waits for a free status register, because
  // its end reaches the verdict two cycles later.
  logic status_pending;

  assign emit = (emit_root || found_end) && queue_room && !(found_end && status_pending);

  assign found_free = (!emit_root && !found_end) || (emit && found_last_root);
  assign advance    = scan_active && found_free;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      found_mask  <= '0;
      found_first <= '0;
      found_lane  <= '0;
      found_end   <= 1'b0;
    end else if (conclude) begin
      found_mask  <= '0;
      found_first <= '0;
      found_end   <= 1'b0;
    end else if (advance) begin
      found_mask  <= lane_root;
      found_first <= lane_first;
      found_lane  <= lane_first_number;
      found_end   <= scan_last;
    end else if (emit) begin
      found_mask  <= found_rest;
      found_first <= rest_first;
      found_lane  <= rest_first_number;
      found_end   <= found_end && !emit_end;
    end

  rsdec_clock_gate u_found_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (found_clk)
  );

  always_ff @(posedge found_clk) begin
    found_tag      <= scan_tag;
    found_position <= scan_position;
    found_odd      <= lane_odd;
  end

  // ---------------------------------------------------------------------------
  // Root stage
  // ---------------------------------------------------------------------------

  logic       root_valid;
  logic       root_end;
  logic       root_tag;
  logic [7:0] root_position;
  symbol_t    root_omega;
  symbol_t    root_odd;
  symbol_t    omega_sum;
  symbol_t    odd_pick;

  // Omega_h(x) x^17 at the first root left, rotated from the omega
  // registers to its lane
  logic [ROTATION_BITS-1:0] rotation;

  assign rotation = ROTATION_BITS'(found_lane) + ROTATION_BITS'(PARITY - OMEGA_AHEAD * LANES);

  always_comb begin
    omega_sum = '0;
    odd_pick  = '0;
    for (int i = 0; i < PARITY; i++) begin
      symbol_t term;
      term = omega_scaled[i];
      for (int k = 0; k < ROTATION_BITS; k++)
        if (rotation[k])
          term = gf_mul(term, OMEGA_ROTATE[i][k]);
      omega_sum ^= term;
    end
    for (int l = 0; l < LANES; l++)
      if (found_first[l])
        odd_pick = odd_pick | found_odd[l];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_end   <= 1'b0;
    end else begin
      root_valid <= emit && emit_root && !conclude;
      root_end   <= emit && emit_end && !conclude;
    end

  always_ff @(posedge clk) begin
    root_tag      <= found_tag;
    root_position <= found_position + 8'(found_lane);
    root_omega    <= omega_sum;
    root_odd      <= odd_pick;
  end

  // ---------------------------------------------------------------------------
  // Value stage
  // ---------------------------------------------------------------------------

  logic              value_valid;
  logic              value_end;
  logic              value_tag;
  logic [7:0]        value_position;
  symbol_t           value_omega;
  symbol_t           value_inverse;
  logic              value_changed;
  logic              value_erased;
  logic [3:0]        value_rel;
  symbol_t           root_inverse;
  logic              root_ctx;
  logic [RANKED-1:0] root_match;
  logic [RANKED-1:0] root_erased;
  logic [3:0]        root_rel;
  logic              root_changed;

  rsdec_gf_inverse u_inverse (
    .value   (root_odd),
    .inverse (root_inverse)
  );

  // Ranked entry of the root, and whether this trial erased it
  assign root_ctx = held[root_tag].ctx;

  always_comb begin
    root_rel = UNRANKED;
    for (int k = 0; k < RANKED; k++) begin
      root_match[k]  = ctx_positions[root_ctx][k] == root_position;
      root_erased[k] = root_match[k] && 5'(k) < held[root_tag].erasures;
    end
    for (int k = 0; k < RANKED; k++)
      if (root_match[k])
        root_rel = ctx_rels[root_ctx][k];
  end

  // A root where the derivative is zero is a repeated one, and its trial
  // fails the root count whatever value it gets.
  assign root_changed = root_omega != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      value_valid <= 1'b0;
      value_end   <= 1'b0;
    end else begin
      value_valid <= root_valid && !conclude;
      value_end   <= root_end && !conclude;
    end

  always_ff @(posedge clk) begin
    value_tag      <= root_tag;
    value_position <= root_position;
    value_omega    <= root_omega;
    value_inverse  <= root_inverse;
    value_changed  <= root_changed;
    value_erased   <= root_erased != '0;
    value_rel      <= root_changed ? root_rel : '0;
  end

  // ---------------------------------------------------------------------------
  // Accumulation and verdict
  // ---------------------------------------------------------------------------

  symbol_t     value;
  logic [4:0]  root_count;
  logic [4:0]  correction_count;
  logic [7:0]  distance;
  logic        zero_fault;
  logic [4:0]  root_count_next;
  logic [4:0]  correction_count_next;
  logic [7:0]  distance_next;
  logic        zero_fault_next;
  logic        correction;
  logic        count_match;
  logic        distance_pass;
  logic        accept;
  logic [15:0] status_next;

  assign value = gf_mul(value_omega, value_inverse);

  assign correction            = value_valid && value_changed;
  // Saturates, so that a Psi of all zeros, a root everywhere, cannot pass.
  assign root_count_next       = root_count + 5'(value_valid && root_count != 5'h1f);
  assign correction_count_next = correction_count + 5'(correction);
  assign distance_next         = distance + (value_valid ? 8'(value_rel) : 8'd0);
  assign zero_fault_next       = zero_fault || (value_valid && !value_changed && !value_erased);

  assign count_match   = root_count_next == held[value_tag].degree;
  assign distance_pass = held[value_tag].skip
                      || {1'b0, distance_next, 1'b0} <= SLACK + 10'(rank_sum[value_tag]);
  assign accept        = !held[value_tag].kind && count_match && !zero_fault_next && distance_pass;

  // Accepted, last trial or kind 1: the codeword is finished and anything
  // younger in flight is dropped.
  assign conclude = value_end
                 && (accept || held[value_tag].kind || held[value_tag].erasures >= ALL_ERASED);

  always_comb begin
    status_next = '0;
    if (accept) begin
      status_next[STATUS_DECODED]        = 1'b1;
      status_next[STATUS_TRIAL_LSB +: 4] = held[value_tag].index;
      status_next[STATUS_COUNT_LSB +: 5] = correction_count_next;
      status_next[STATUS_ERASE_LSB +: 5] = held[value_tag].erasures;
    end else begin
      status_next[STATUS_FRAMING]        = held[value_tag].framing;
      status_next[STATUS_ERASE_LSB +: 5] = held[value_tag].f0;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      root_count       <= '0;
      correction_count <= '0;
      distance         <= '0;
      zero_fault       <= 1'b0;
    end else if (value_end) begin
      root_count       <= '0;
      correction_count <= '0;
      distance         <= '0;
      zero_fault       <= 1'b0;
    end else begin
      root_count       <= root_count_next;
      correction_count <= correction_count_next;
      distance         <= distance_next;
      zero_fault       <= zero_fault_next;
    end

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  logic status_done;
  logic status_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      load_tag <= 1'b0;
    else if (conclude)
      load_tag <= !value_tag;
    else if (take)
      load_tag <= !load_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      held_busy <= '0;
    else
      for (int b = 0; b < 2; b++)
        if (take && load_tag == 1'(b))
          held_busy[b] <= 1'b1;
        else if (value_end && value_tag == 1'(b) && !conclude)
          held_busy[b] <= 1'b0;
        else if (conclude && value_tag != 1'(b))
          held_busy[b] <= 1'b0;
        else if (status_done && status_tag == 1'(b))
          held_busy[b] <= 1'b0;

  // ---------------------------------------------------------------------------
  // Correction queue
  // ---------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_entry;
  logic [2:0]                             queue_count;
  logic                                   queue_push;
  logic                                   queue_pop;
  logic [ENTRY_BITS-1:0]                  push_entry;
  logic [2:0]                             queue_after;
  logic [3:0]                             push_slot;

  // Entries that may still arrive from the root and value stages count as taken.
  assign queue_room = 3'(queue_count) + 3'(root_valid) + 3'(value_valid) < 3'(QUEUE_DEPTH);

  assign push_slot  = held[value_tag].slot;
  assign queue_push = correction;
  assign push_entry = {push_slot[0], push_slot[3:1],
                       5'(WORD_CORRECTIONS) | 5'(correction_count[3:0]),
                       value, value_position};

  assign queue_after = queue_count + 3'(queue_push) - 3'(queue_pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_entry <= '0;
      queue_count <= '0;
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++)
        if (queue_push && 3'(e) == queue_count - 3'(queue_pop))
          queue_entry[e] <= push_entry;
        else if (queue_pop && e < QUEUE_DEPTH - 1)
          queue_entry[e] <= queue_entry[e + 1];
      queue_count <= queue_after;
    end

  // ---------------------------------------------------------------------------
  // Status word and verdict
  // ---------------------------------------------------------------------------

  // The status waits for the corrections queued ahead of it, then goes
  // before any younger ones.
  logic                  status_go;
  logic [2:0]            status_ahead;
  logic [3:0]            status_slot;
  logic [ENTRY_BITS-1:0] status_entry;

  assign status_go   = status_pending && status_ahead == '0;
  assign status_done = status_go && chien_wr_ready;
  assign queue_pop   = !status_go && queue_count != '0 && chien_wr_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      status_pending <= 1'b0;
      status_ahead   <= '0;
      status_tag     <= 1'b0;
      status_slot    <= '0;
      status_entry   <= '0;
    end else if (conclude) begin
      status_pending <= 1'b1;
      status_ahead   <= queue_after;
      status_tag     <= value_tag;
      status_slot    <= held[value_tag].slot;
      status_entry   <= {held[value_tag].slot[0], held[value_tag].slot[3:1],
                         5'(WORD_STATUS), status_next};
    end else begin
      if (status_done)
        status_pending <= 1'b0;
      if (queue_pop && status_ahead != '0)
        status_ahead <= status_ahead - 1'b1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_slot  <= '0;
      resolve_valid <= 1'b0;
      resolve_ctx   <= 1'b0;
    end else begin
      verdict_valid <= status_done;
      if (status_done)
        verdict_slot <= status_slot;
      resolve_valid <= conclude;
      if (conclude)
        resolve_ctx <= held[value_tag].ctx;
    end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  assign chien_wr_valid = status_go || queue_count != '0;
  assign {chien_wr_macro, chien_wr_addr, chien_wr_data} = status_go ? status_entry : queue_entry[0];

  // A new trial may load only when no root of the last cycle still needs
  // the omega registers, and never while a verdict is being resolved.
  assign trial_ready = !scan_active && !held_busy[load_tag]
                    && (!emit_root || (emit && found_last_root))
                    && !value_end && !resolve_valid;

endmodule
