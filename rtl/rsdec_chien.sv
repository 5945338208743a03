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

  // Decision and verdict to the output, resolve to the sequencer
  output logic                         decision_valid,
  output logic [3:0]                   decision_slot,
  output logic [15:0]                  decision_status,
  output logic [31:0]                  decision_mask,
  output logic                         verdict_valid,
  output logic [3:0]                   verdict_slot,
  output logic                         resolve_valid,
  output logic                         resolve_ctx
);

  localparam int         CYCLES        = SYMBOLS / LANES;
  localparam int         CYCLE_BITS    = $clog2(CYCLES);
  localparam int         LANE_BITS     = $clog2(LANES);
  localparam int         PATHS         = rsdec_rev_pkg::VALUE_PATHS;
  localparam int         PICK_BITS     = $clog2(PATHS + 1);
  localparam int         QUEUE_DEPTH   = rsdec_rev_pkg::QUEUE_DEPTH;
  localparam int         QUEUE_BITS    = $clog2(QUEUE_DEPTH);
  localparam int         ROOM_BITS     = QUEUE_BITS + 2;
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
  localparam int         ROTATION_BASE = PARITY - OMEGA_AHEAD * LANES;

  if (SYMBOLS % LANES != 0 || CYCLES < RANKED) begin : g_lanes_check
    $error("LANES must divide %0d and leave at least %0d cycles", SYMBOLS, RANKED);
  end

  if (PATHS < 2 || PATHS > LANES || QUEUE_DEPTH < 2 * PATHS
      || QUEUE_DEPTH != 2 ** QUEUE_BITS) begin : g_paths_check
    $error("VALUE_PATHS must lie in 2 to LANES, QUEUE_DEPTH be a power of two and at least twice it");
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

  // Coefficient i stepped once and turned to lane l, by
  // alpha^((i + 17) (LANES + l + ROTATION_BASE))
  function automatic logic [LANES-1:0][PARITY-1:0][7:0] omega_lane_factors();
    for (int l = 0; l < LANES; l++)
      omega_lane_factors[l] = (PARITY * 8)'(powers(LANES + l + ROTATION_BASE, OMEGA_POWER));
  endfunction

  localparam logic [PARITY:0][7:0]                      PSI_LOAD     = psi_load_factors();
  localparam logic [PARITY:0][7:0]                      PSI_STEP     = psi_step_factors();
  localparam logic [PARITY-1:0][7:0]                    OMEGA_STEP   = omega_step_factors();
  localparam logic [LANES-1:0][PARITY-1:0][7:0]         OMEGA_LANE   = omega_lane_factors();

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

  // Omega_h(x) x^17 at every lane, taken in each scan step from the value
  // the omega registers are about to hold. Only found roots read it, and
  // they come after a scan step, so a load leaves it stale. The sums over
  // each quarter of the coefficients are kept apart and added when a root
  // is picked, which shortens the path into these registers.
  localparam int PARTS = 4;

  logic [PARTS-1:0][LANES-1:0][7:0] lane_omega;
  logic [PARTS-1:0][LANES-1:0][7:0] lane_omega_next;

  always_comb
    for (int h = 0; h < PARTS; h++)
      for (int l = 0; l < LANES; l++) begin
        lane_omega_next[h][l] = '0;
        for (int i = h * PARITY / PARTS; i < (h + 1) * PARITY / PARTS; i++)
          lane_omega_next[h][l] ^= gf_mul(omega_scaled[i], OMEGA_LANE[l][i]);
      end

  always_ff @(posedge lane_clk)
    lane_omega <= lane_omega_next;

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

  // Roots of one scan cycle leave here PATHS per cycle, lowest lanes
  // first. The scan stalls while more than PATHS are left, and the omega
  // registers then stay one cycle ahead. Only the mask of the roots left
  // and whether it holds PATHS at most are stored, and the roots to leave
  // are picked from the mask, so that the lane evaluation ends at a
  // register.
  logic                            found_clk;
  logic [LANES-1:0]                found_mask;
  logic [PATHS-1:0][LANES-1:0]     found_pick;
  logic [PATHS-1:0][LANE_BITS-1:0] found_lane;
  logic                            found_end;
  logic                            found_tag;
  logic                            found_ctx;
  logic [4:0]                      found_erasures;
  logic [CYCLE_BITS-1:0]           found_cycle;
  logic [7:0]                      found_position;
  logic [LANES-1:0][7:0]           found_odd;
  logic [LANES-1:0]                found_rest;
  logic                            found_last_pick;
  logic                            found_free;
  logic                            emit;
  logic                            emit_root;
  logic                            emit_end;
  logic                            queue_room;
  logic                            status_pending;
  logic                            root_end;
  logic                            value_end;

  // Lane l is picked as root r when r roots of the mask lie below it.
  function automatic logic [PATHS-1:0][LANES-1:0] picks(input logic [LANES-1:0] mask);
    logic [LANE_BITS:0] below;
    picks = '0;
    below = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < PATHS; r++)
        if (mask[l] && below == (LANE_BITS + 1)'(r))
          picks[r][l] = 1'b1;
      below = below + (LANE_BITS + 1)'(mask[l]);
    end
  endfunction

  function automatic logic [LANES-1:0] beyond_picks(input logic [LANES-1:0] mask);
    logic [LANE_BITS:0] below;
    beyond_picks = '0;
    below        = '0;
    for (int l = 0; l < LANES; l++) begin
      beyond_picks[l] = mask[l] && below >= (LANE_BITS + 1)'(PATHS);
      below           = below + (LANE_BITS + 1)'(mask[l]);
    end
  endfunction

  function automatic logic paths_at_most(input logic [LANES-1:0] mask);
    return beyond_picks(mask) == '0;
  endfunction

  function automatic logic [LANE_BITS-1:0] lane_number(input logic [LANES-1:0] one_hot);
    lane_number = '0;
    for (int l = 0; l < LANES; l++)
      if (one_hot[l])
        lane_number = lane_number | LANE_BITS'(l);
  endfunction

  assign found_pick = picks(found_mask);
  assign found_rest = beyond_picks(found_mask);

  for (genvar r = 0; r < PATHS; r++) begin : g_found_lane
    assign found_lane[r] = lane_number(found_pick[r]);
  end

  assign emit_root = found_mask != '0;
  assign emit_end  = found_end && found_last_pick;

  // Roots wait for room in the correction queue. The end of a trial waits
  // for a free status register and for the end before it to pass the value
  // stage, so that one decision at a time is pending.
  assign emit = (emit_root ? queue_room : found_end)
             && !(found_end && (status_pending || root_end || value_end));

  assign found_free = (!emit_root && !found_end) || (emit && found_last_pick);
  assign advance    = scan_active && found_free;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      found_mask      <= '0;
      found_last_pick <= 1'b1;
      found_end       <= 1'b0;
    end else if (conclude) begin
      found_mask      <= '0;
      found_last_pick <= 1'b1;
      found_end       <= 1'b0;
    end else if (advance) begin
      found_mask      <= lane_root;
      found_last_pick <= paths_at_most(lane_root);
      found_end       <= scan_last;
    end else if (emit) begin
      found_mask      <= found_rest;
      found_last_pick <= paths_at_most(found_rest);
      found_end       <= found_end && !emit_end;
    end

  rsdec_clock_gate u_found_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (found_clk)
  );

  always_ff @(posedge found_clk) begin
    found_tag      <= scan_tag;
    found_ctx      <= held[scan_tag].ctx;
    found_erasures <= held[scan_tag].erasures;
    found_cycle    <= scan_cycle;
    found_position <= scan_position;
    found_odd      <= lane_odd;
  end

  // ---------------------------------------------------------------------------
  // Picked roots
  // ---------------------------------------------------------------------------

  // Each lane's omega test for zero and each ranked position's lane in the
  // found scan cycle are taken from registers, so that the picks only
  // select them.
  logic [LANES-1:0]             lane_changed;
  logic [RANKED-1:0][LANES-1:0] ranked_lane;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      symbol_t sum;
      sum = '0;
      for (int h = 0; h < PARTS; h++)
        sum ^= lane_omega[h][l];
      lane_changed[l] = sum != '0;
    end

  always_comb
    for (int k = 0; k < RANKED; k++) begin
      logic [7:0] position;
      position = ctx_positions[found_ctx][k];
      for (int l = 0; l < LANES; l++)
        ranked_lane[k][l] = position / 8'(LANES) == 8'(found_cycle)
                         && position % 8'(LANES) == 8'(l);
    end

  // Omega value, its test for zero and the entry in the ranked list of
  // each picked root
  logic [PATHS-1:0][7:0] pick_omega;
  logic [PATHS-1:0]      pick_changed;
  logic [PATHS-1:0][7:0] pick_odd;
  logic [PATHS-1:0][7:0] pick_position;
  logic [PATHS-1:0]      pick_erased;
  logic [PATHS-1:0][3:0] pick_rel;
  logic [PATHS-1:0]      pick_valid;

  for (genvar r = 0; r < PATHS; r++) begin : g_pick
    logic [PARTS-1:0][7:0] pick_part;
    logic [RANKED-1:0]     match;

    assign pick_valid[r]    = found_pick[r] != '0;
    assign pick_position[r] = found_position + 8'(found_lane[r]);
    assign pick_changed[r]  = (lane_changed & found_pick[r]) != '0;

    always_comb begin
      pick_part   = '0;
      pick_odd[r] = '0;
      for (int l = 0; l < LANES; l++)
        if (found_pick[r][l]) begin
          for (int h = 0; h < PARTS; h++)
            pick_part[h] = pick_part[h] | lane_omega[h][l];
          pick_odd[r] = pick_odd[r] | found_odd[l];
        end
      pick_omega[r] = '0;
      for (int h = 0; h < PARTS; h++)
        pick_omega[r] ^= pick_part[h];
    end

    always_comb begin
      pick_erased[r] = 1'b0;
      pick_rel[r]    = UNRANKED;
      for (int k = 0; k < RANKED; k++)
        match[k] = (ranked_lane[k] & found_pick[r]) != '0;
      for (int k = 0; k < RANKED; k++)
        if (match[k]) begin
          pick_rel[r]    = ctx_rels[found_ctx][k];
          pick_erased[r] = 5'(k) < found_erasures;
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Root stage
  // ---------------------------------------------------------------------------

  logic [PATHS-1:0]      root_valid;
  logic                  root_tag;
  logic [PATHS-1:0][7:0] root_position;
  logic [PATHS-1:0][7:0] root_omega;
  logic [PATHS-1:0][7:0] root_odd;
  logic [PATHS-1:0]      root_erased;
  logic [PATHS-1:0][3:0] root_rel;
  logic [PATHS-1:0][7:0] root_inverse;
  logic [PATHS-1:0]      root_changed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      root_valid <= '0;
      root_end   <= 1'b0;
    end else begin
      root_valid <= emit && !conclude ? pick_valid : '0;
      root_end   <= emit && emit_end && !conclude;
    end

  always_ff @(posedge clk) begin
    root_tag      <= found_tag;
    root_position <= pick_position;
    root_omega    <= pick_omega;
    root_changed  <= pick_changed;
    root_odd      <= pick_odd;
    root_erased   <= pick_erased;
    root_rel      <= pick_rel;
  end

  // A root where the derivative is zero is a repeated one, and its trial
  // fails the root count whatever value it gets.
  for (genvar r = 0; r < PATHS; r++) begin : g_root
    rsdec_gf_inverse u_inverse (
      .value   (root_odd[r]),
      .inverse (root_inverse[r])
    );
  end

  // ---------------------------------------------------------------------------
  // Accumulation and decision
  // ---------------------------------------------------------------------------

  logic [4:0]          root_count;
  logic [4:0]          correction_count;
  logic [7:0]          distance;
  logic                zero_fault;
  logic [PATHS-1:0]    root_correction;
  logic [PATHS-1:0]    root_fault;
  logic [5:0]          root_total;
  logic [4:0]          root_count_next;
  logic [4:0]          correction_count_next;
  logic [7:0]          distance_next;
  logic                zero_fault_next;
  logic                count_match;
  logic [7:0]          root_distance;
  logic [9:0]          distance_margin;
  logic [2**PATHS-1:0] distance_fit;
  logic                distance_pass;
  logic                accept;
  logic [15:0]         status_next;
  logic [31:0]         first_mask;

  assign root_correction = root_valid & root_changed;
  assign root_fault      = root_valid & ~root_changed & ~root_erased;

  // Saturates, so that a Psi of all zeros, a root everywhere, cannot pass.
  always_comb begin
    root_total            = 6'(root_count);
    correction_count_next = correction_count;
    root_distance         = '0;
    for (int r = 0; r < PATHS; r++) begin
      root_total            = root_total + 6'(root_valid[r]);
      correction_count_next = correction_count_next + 5'(root_correction[r]);
      if (root_correction[r])
        root_distance = root_distance + 8'(root_rel[r]);
    end
  end

  assign root_count_next       = root_total > 6'h1f ? 5'h1f : root_total[4:0];
  assign distance_next         = distance + root_distance;
  assign zero_fault_next       = zero_fault || root_fault != '0;

  assign count_match = root_count_next == held[root_tag].degree;

  // The test 2 (D + a + b) <= SLACK + ranked sum is taken as
  // a + b <= (SLACK + ranked sum) / 2 - D, whose right side comes from
  // registers alone. It is made for each set of correction flags, which
  // come last, and they select the outcome. With more than sixteen roots D
  // may wrap, but such a trial fails the root count.
  assign distance_margin = ((SLACK + 10'(rank_sum[root_tag])) >> 1) - 10'(distance);

  always_comb
    for (int c = 0; c < 2 ** PATHS; c++) begin
      logic [7:0] set_distance;
      set_distance = '0;
      for (int r = 0; r < PATHS; r++)
        if (c[r])
          set_distance = set_distance + 8'(root_rel[r]);
      distance_fit[c] = !distance_margin[9] && 10'(set_distance) <= distance_margin;
    end

  assign distance_pass   = held[root_tag].skip || distance_fit[root_correction];
  assign accept          = !held[root_tag].kind && count_match && !zero_fault_next && distance_pass;

  // Accepted, last trial or kind 1: the codeword is finished and anything
  // younger in flight is dropped.
  assign conclude = root_end
                 && (accept || held[root_tag].kind || held[root_tag].erasures >= ALL_ERASED);

  always_comb begin
    status_next = '0;
    if (accept) begin
      status_next[STATUS_DECODED]        = 1'b1;
      status_next[STATUS_TRIAL_LSB +: 4] = held[root_tag].index;
      status_next[STATUS_COUNT_LSB +: 5] = correction_count_next;
      status_next[STATUS_ERASE_LSB +: 5] = held[root_tag].erasures;
    end else begin
      status_next[STATUS_FRAMING]        = held[root_tag].framing;
      status_next[STATUS_ERASE_LSB +: 5] = held[root_tag].f0;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      root_count       <= '0;
      correction_count <= '0;
      distance         <= '0;
      zero_fault       <= 1'b0;
    end else if (root_end) begin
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

  // The decision goes to the output at once, with the corrections of the
  // first beat, so that a codeword can start to leave before its
  // corrections are in the list memory. The mask register is cleared only
  // at the end of the decision cycle, so the mask is read from it directly.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      decision_valid  <= 1'b0;
      decision_slot   <= '0;
      decision_status <= '0;
      resolve_valid   <= 1'b0;
      resolve_ctx     <= 1'b0;
    end else begin
      decision_valid <= conclude;
      resolve_valid  <= conclude;
      if (conclude) begin
        decision_slot   <= held[root_tag].slot;
        decision_status <= status_next;
        resolve_ctx     <= held[root_tag].ctx;
      end
    end

  assign decision_mask = decision_status[STATUS_DECODED] ? first_mask : '0;

  // ---------------------------------------------------------------------------
  // Value stage
  // ---------------------------------------------------------------------------

  logic [PATHS-1:0]      value_push;
  logic                  value_conclude;
  logic                  value_tag;
  logic [PATHS-1:0][7:0] value_position;
  logic [PATHS-1:0][7:0] value_omega;
  logic [PATHS-1:0][7:0] value_inverse;
  logic [PATHS-1:0][3:0] value_index;
  logic [PATHS-1:0][3:0] value_index_next;
  logic [PATHS-1:0][7:0] value;
  logic [31:0]     first_mask_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      value_push     <= '0;
      value_end      <= 1'b0;
      value_conclude <= 1'b0;
    end else begin
      value_push     <= root_correction;
      value_end      <= root_end;
      value_conclude <= conclude;
    end

  always_ff @(posedge clk) begin
    value_tag      <= root_tag;
    value_position <= root_position;
    value_omega    <= root_omega;
    value_inverse  <= root_inverse;
    value_index    <= value_index_next;
  end

  // Each correction's index follows those of the lower paths.
  always_comb
    for (int r = 0; r < PATHS; r++) begin
      value_index_next[r] = correction_count[3:0];
      for (int q = 0; q < r; q++)
        value_index_next[r] = value_index_next[r] + 4'(root_correction[q]);
    end

  for (genvar r = 0; r < PATHS; r++) begin : g_value
    assign value[r] = gf_mul(value_omega[r], value_inverse[r]);
  end

  // Corrections of the first beat. Those of a trial pass this stage long
  // before its end reaches the decision, because the first beat is in the
  // first scan cycle. Each byte lane compares the position with its own
  // constant, so that no part-select has a variable base.
  always_comb begin
    first_mask_next = first_mask;
    for (int r = 0; r < PATHS; r++)
      for (int b = 0; b < 4; b++)
        if (value_push[r] && value_position[r] == 8'(b))
          first_mask_next[8 * b +: 8] = value[r];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      first_mask <= '0;
    else if (value_end)
      first_mask <= '0;
    else
      first_mask <= first_mask_next;

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  logic status_done;
  logic status_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      load_tag <= 1'b0;
    else if (conclude)
      load_tag <= !root_tag;
    else if (take)
      load_tag <= !load_tag;

  // A rejected trial frees its fields when its end leaves the value stage,
  // a concluded one when its status word is written.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      held_busy <= '0;
    else
      for (int b = 0; b < 2; b++)
        if (take && load_tag == 1'(b))
          held_busy[b] <= 1'b1;
        else if (value_end && value_tag == 1'(b) && !value_conclude)
          held_busy[b] <= 1'b0;
        else if (conclude && root_tag != 1'(b))
          held_busy[b] <= 1'b0;
        else if (status_done && status_tag == 1'(b))
          held_busy[b] <= 1'b0;

  // ---------------------------------------------------------------------------
  // Correction queue
  // ---------------------------------------------------------------------------

  // Up to PATHS corrections enter per cycle and one leaves to the list
  // port. Each enters at the write pointer plus the entries of the lower
  // paths.
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_entry;
  logic [QUEUE_BITS:0]                    queue_count;
  logic [QUEUE_BITS-1:0]                  queue_write;
  logic [QUEUE_BITS-1:0]                  queue_read;
  logic [PATHS-1:0][QUEUE_BITS-1:0]       push_place;
  logic [PICK_BITS-1:0]                   push_total;
  logic [PICK_BITS-1:0]                   arriving;
  logic                                   queue_pop;
  logic [QUEUE_BITS:0]                    queue_after;
  logic [PATHS-1:0][ENTRY_BITS-1:0]       push_entry;
  logic [3:0]                             push_slot;

  // Entries that may still arrive from the root and value stages count as
  // taken.
  always_comb begin
    push_total = '0;
    arriving   = '0;
    for (int r = 0; r < PATHS; r++) begin
      push_place[r] = queue_write + QUEUE_BITS'(push_total);
      push_total    = push_total + PICK_BITS'(value_push[r]);
      arriving      = arriving + PICK_BITS'(root_valid[r]);
    end
  end

  assign queue_room = ROOM_BITS'(queue_count) + ROOM_BITS'(arriving) + ROOM_BITS'(push_total)
                    <= ROOM_BITS'(QUEUE_DEPTH - PATHS);

  assign push_slot = held[value_tag].slot;

  for (genvar r = 0; r < PATHS; r++) begin : g_push
    assign push_entry[r] = {push_slot[0], push_slot[3:1],
                            5'(WORD_CORRECTIONS) | 5'(value_index[r]),
                            value[r], value_position[r]};
  end

  assign queue_after = queue_count + (QUEUE_BITS + 1)'(push_total)
                     - (QUEUE_BITS + 1)'(queue_pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_entry <= '0;
      queue_count <= '0;
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++)
        for (int r = 0; r < PATHS; r++)
          if (value_push[r] && QUEUE_BITS'(e) == push_place[r])
            queue_entry[e] <= push_entry[r];
      queue_count <= queue_after;
      queue_write <= queue_write + QUEUE_BITS'(push_total);
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
    end

  // ---------------------------------------------------------------------------
  // Status word and verdict
  // ---------------------------------------------------------------------------

  // The status waits for the corrections queued ahead of it, then goes
  // before any younger ones. No other decision can come while it waits,
  // so the word is taken from the decision registers.
  logic                  status_go;
  logic [QUEUE_BITS:0]   status_ahead;
  logic [ENTRY_BITS-1:0] status_entry;

  assign status_go    = status_pending && status_ahead == '0;
  assign status_done  = status_go && chien_wr_ready;
  assign queue_pop    = !status_go && queue_count != '0 && chien_wr_ready;
  assign status_entry = {decision_slot[0], decision_slot[3:1], 5'(WORD_STATUS), decision_status};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      status_pending <= 1'b0;
      status_ahead   <= '0;
      status_tag     <= 1'b0;
    end else if (value_end && value_conclude) begin
      status_pending <= 1'b1;
      status_ahead   <= queue_after;
      status_tag     <= value_tag;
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
    end else begin
      verdict_valid <= status_done;
      if (status_done)
        verdict_slot <= decision_slot;
    end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  assign chien_wr_valid = status_go || queue_count != '0;
  assign {chien_wr_macro, chien_wr_addr, chien_wr_data} = status_go ? status_entry
                                                                    : queue_entry[queue_read];

  // A new trial may load only when no root of the last cycle still needs
  // the omega registers, and never while a decision is being made.
  assign trial_ready = !scan_active && !held_busy[load_tag]
                    && (!emit_root || (emit && found_last_pick))
                    && !root_end && !resolve_valid;

endmodule
