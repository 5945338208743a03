// ---------------------------------------------------------------------------
// rsdec_sequencer.sv  GMD trial sequencer around the key-equation array
// ---------------------------------------------------------------------------

module rsdec_sequencer
  import rsdec_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Descriptors from the input unit
  input  logic                          desc_done,
  input  logic                          hold_valid,
  input  logic [3:0]                    hold_slot,
  input  logic [PARITY-1:0][7:0]        hold_syndromes,
  input  logic [RANKED-1:0][7:0]        hold_positions,
  input  logic [RANKED-1:0][3:0]        hold_rels,
  input  logic [4:0]                    hold_f0,
  input  logic                          hold_framing,

  // List memory reads
  output logic                          seq_rd_valid,
  input  logic                          seq_rd_ready,
  output logic                          seq_rd_macro,
  output logic [7:0]                    seq_rd_addr,
  input  logic                          seq_rd_data_valid,
  input  logic [15:0]                   seq_rd_data,

  // Ring port B reads of syndrome words
  output logic                          synd_rd_valid,
  input  logic                          synd_rd_ready,
  output logic [1:0]                    synd_rd_macro,
  output logic [7:0]                    synd_rd_addr,
  input  logic                          synd_rd_data_valid,
  input  logic [31:0]                   synd_rd_data,

  // Configuration
  input  logic [3:0]                    last_trial,

  // Trial queue to the Chien unit
  output logic                          trial_valid,
  input  logic                          trial_ready,
  output logic                          trial_kind,
  output logic                          trial_ctx,
  output logic [3:0]                    trial_slot,
  output logic [3:0]                    trial_index,
  output logic [4:0]                    trial_erasures,
  output logic                          trial_skip_distance,
  output logic [PARITY:0][7:0]          trial_psi,
  output logic [4:0]                    trial_psi_degree,
  output logic [PARITY-1:0][7:0]        trial_omega,
  output logic [4:0]                    trial_f0,
  output logic                          trial_framing,

  // Ranked lists of both contexts
  output logic [1:0][RANKED-1:0][7:0]   ctx_positions,
  output logic [1:0][RANKED-1:0][3:0]   ctx_rels,

  // Codeword resolved by the Chien unit
  input  logic                          resolve_valid,
  input  logic                          resolve_ctx
);

  localparam int          ENTRY_WIDTH   = 1 + 4 + 5 + 5 + 8 * (PARITY + 1) + 8 * PARITY;
  localparam int          LIST_WORDS    = WORD_FLAGS + 1;
  localparam int          RING_WORDS    = PARITY / 4;
  localparam logic [4:0]  ALL_ERASED    = 5'(RANKED);
  localparam logic [4:0]  CERTAIN_LIMIT = 5'(RANKED);

  // ---------------------------------------------------------------------------
  // Erasure locators X_j = alpha^(239 - j)
  // ---------------------------------------------------------------------------

  function automatic logic [255:0][7:0] locator_table();
    logic [255:0][7:0] table_value;
    logic [7:0]        power;
    table_value = '0;
    power       = 8'h01;
    for (int j = SYMBOLS - 1; j >= 0; j--) begin
      table_value[j] = power;
      power          = gf_mul(power, 8'h02);
    end
    return table_value;
  endfunction

  localparam logic [255:0][7:0] LOCATORS = locator_table();

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    ERASE,
    ERROR,
    FINISH,
    PSI,
    INSERT
  } state_t;

  // Context bookkeeping
  logic [1:0]                      ctx_open;
  logic [1:0]                      ctx_head_ready;
  logic [1:0]                      ctx_listed;
  logic [1:0]                      ctx_can_trial;
  logic [1:0][3:0]                 ctx_slot;
  logic [1:0][3:0]                 ctx_next_trial;
  logic [1:0][4:0]                 ctx_erased;
  logic [1:0][RANKED-1:0]          ctx_erased_cell;
  logic [1:0]                      ctx_fail_queued;
  logic [1:0][3:0]                 ctx_last_trial;
  logic [1:0][4:0]                 ctx_f0;
  logic [1:0]                      ctx_framing;
  logic [1:0][PARITY-1:0][7:0]     ctx_saved;
  logic [1:0][4:0]                 ctx_first_erasures;
  logic [1:0]                      ctx_exhausted;
  logic                            oldest;
  logic                            young;

  // Descriptor loading
  logic                            load_busy;
  logic                            load_ctx;
  logic [3:0]                      load_slot;
  logic [3:0]                      next_slot;
  logic signed [5:0]               done_pending;
  logic [3:0]                      list_issued;
  logic [3:0]                      list_returned;
  logic [2:0]                      ring_issued;
  logic [2:0]                      ring_returned;
  logic                            ctx_spare;
  logic                            hold_match;
  logic                            bypass_load;
  logic                            read_start;
  logic                            head_complete;
  logic                            read_complete;
  logic                            open_now;
  logic                            open_ctx;
  logic                            none_open;
  logic                            hold_exhausted;
  logic                            direct;
  logic [3:0]                      list_word;

  // Trial engine
  state_t                          state;
  logic                            active_ctx;
  logic [3:0]                      locator_ctx;
  logic                            active_fail;
  logic [3:0]                      active_index;
  logic [4:0]                      active_erasures;
  logic [4:0]                      erase_left;
  logic [RANKED-1:0]               erase_cell;
  logic [4:0]                      error_left;
  logic                            save_pending;
  logic [3:0]                      length;
  logic [3:0]                      psi_left;
  logic [7:0]                      operand;
  logic                            abort;
  logic                            save_now;

  // Array and locator unit
  logic                            array_load;
  logic                            array_erasure;
  logic                            array_error;
  logic                            top_one;
  logic [PARITY-1:0][7:0]          load_delta;
  logic [ARRAY_CELLS-1:0][7:0]     delta;
  logic signed [5:0]               k;
  logic                            psi_clear;
  logic                            psi_load;
  logic                            psi_step;
  logic [PARITY:0][7:0]            psi_next;

  // Queue
  logic                            queue_insert;
  logic [ENTRY_WIDTH-1:0]          insert_entry;
  logic                            head_valid;
  logic                            head_ctx;
  logic [ENTRY_WIDTH-1:0]          head_entry;
  logic [1:0]                      queue_count;
  logic [1:0][1:0]                 queue_ctx_count;
  logic                            pop;

  assign young = ~oldest;

  // ---------------------------------------------------------------------------
  // Context storage
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < 2; c++) begin : g_context
    rsdec_seq_context u_context (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .bypass         (bypass_load && open_ctx == 1'(c)),
      .hold_syndromes (hold_syndromes),
      .hold_positions (hold_positions),
      .hold_rels      (hold_rels),
      .hold_f0        (hold_f0),
      .hold_framing   (hold_framing),
      .list_shift     (seq_rd_data_valid && load_ctx == 1'(c)),
      .list_flags     (list_returned == 4'd0),
      .list_data      (seq_rd_data),
      .ring_shift     (synd_rd_data_valid && load_ctx == 1'(c)),
      .ring_data      (synd_rd_data),
      .save           (save_now && active_ctx == 1'(c)),
      .save_delta     (delta[PARITY-1:0]),
      .positions      (ctx_positions[c]),
      .rels           (ctx_rels[c]),
      .f0             (ctx_f0[c]),
      .framing        (ctx_framing[c]),
      .saved_delta    (ctx_saved[c])
    );

    // Base treats every codeword as f0 = 0.
    assign ctx_first_erasures[c] = rsdec_rev_pkg::FINAL ? ctx_f0[c] : 5'd0;

    assign ctx_exhausted[c] = ctx_framing[c]
                           || (rsdec_rev_pkg::FINAL && ctx_f0[c] > CERTAIN_LIMIT)
                           || ctx_next_trial[c] > ctx_last_trial[c]
                           || (ctx_next_trial[c] != 4'd0 && ctx_erased[c] == ALL_ERASED);

    // Trial 0 without certain erasures needs only the syndromes.
    assign ctx_can_trial[c] = ctx_head_ready[c]
                           && (ctx_listed[c]
                               || (ctx_next_trial[c] == 4'd0 && ctx_first_erasures[c] == 5'd0));
  end

  // ---------------------------------------------------------------------------
  // Descriptor loading
  // ---------------------------------------------------------------------------

  assign ctx_spare = !(&ctx_open);
  assign none_open = ctx_open == 2'b00;

  // With both contexts free the oldest one opens, which the choice of the
  // next trial names by default.
  assign open_ctx  = none_open ? oldest : ctx_open[0];

  // The hold register gives a waiting codeword at once. Otherwise the
  // descriptor is read back only after desc_done, when all its words are in
  // memory. A context is opened when its load starts.
  assign hold_match    = hold_valid && hold_slot == next_slot;
  assign bypass_load   = !load_busy && ctx_spare && hold_match;
  assign read_start    = !load_busy && ctx_spare && !hold_match && done_pending > 6'sd0;
  assign open_now      = bypass_load || read_start;

  // A codeword that meets an idle sequencer with no context open starts
  // trial 0 from the hold register in the cycle its context opens, a cycle
  // early. No other trial can start then, so its operands are selected by
  // none_open, a register, and the late hold match drives only the start.
  // A closed context keeps zero trial and erasure counts for it.
  assign hold_exhausted = hold_framing || (rsdec_rev_pkg::FINAL && hold_f0 > CERTAIN_LIMIT);
  assign direct         = bypass_load && none_open && state == IDLE && !resolve_valid
                       && !hold_exhausted;

  // The flags word is read first, so that with the syndromes from the ring
  // trial 0 can start long before the ranked list is in.
  assign head_complete = load_busy && list_returned != 4'd0 && ring_returned == 3'(RING_WORDS);
  assign read_complete = load_busy && list_returned == 4'(LIST_WORDS)
                      && ring_returned == 3'(RING_WORDS);

  assign list_word     = list_issued == 4'd0 ? 4'(WORD_FLAGS) : list_issued - 4'd1;
  assign seq_rd_valid  = load_busy && list_issued != 4'(LIST_WORDS);
  assign seq_rd_macro  = load_slot[0];
  assign seq_rd_addr   = {load_slot[3:1], 1'b0, list_word};

  assign synd_rd_valid = load_busy && ring_issued != 3'(RING_WORDS);
  assign synd_rd_macro = ring_issued[1:0];
  assign synd_rd_addr  = {load_slot, 4'hf};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      load_busy     <= 1'b0;
      load_ctx      <= 1'b0;
      load_slot     <= '0;
      list_issued   <= '0;
      list_returned <= '0;
      ring_issued   <= '0;
      ring_returned <= '0;
    end else if (read_start) begin
      load_busy     <= 1'b1;
      load_ctx      <= open_ctx;
      load_slot     <= next_slot;
      list_issued   <= '0;
      list_returned <= '0;
      ring_issued   <= '0;
      ring_returned <= '0;
    end else if (read_complete) begin
      load_busy <= 1'b0;
    end else begin
      if (seq_rd_valid && seq_rd_ready)
        list_issued <= list_issued + 4'd1;
      if (seq_rd_data_valid)
        list_returned <= list_returned + 4'd1;
      if (synd_rd_valid && synd_rd_ready)
        ring_issued <= ring_issued + 3'd1;
      if (synd_rd_data_valid)
        ring_returned <= ring_returned + 3'd1;
    end

  // A bypass load may come before its desc_done, so the count can go to -1.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      next_slot    <= '0;
      done_pending <= '0;
    end else begin
      if (open_now)
        next_slot <= next_slot + 4'd1;
      done_pending <= done_pending + (desc_done ? 6'sd1 : 6'sd0) - (open_now ? 6'sd1 : 6'sd0);
    end

  // ---------------------------------------------------------------------------
  // Choice of the next trial
  // ---------------------------------------------------------------------------

  logic       young_loading;
  logic       load_startable;
  logic       fail_old;
  logic       start_young;
  logic       trial_old;
  logic       go;
  logic       go_trial;
  logic       choose_ctx;
  logic       choose_fail;
  logic [3:0] start_index;
  logic [4:0] erased_before;
  logic [4:0] first_erasures;
  logic [4:0] erasures_after;
  logic [4:0] new_erasures;

  // Order: the failure entry of the oldest codeword, trial 0 of the younger
  // one, then the next trial of the oldest. The younger codeword never
  // holds more than one queue entry.
  assign fail_old    = ctx_head_ready[oldest] && ctx_exhausted[oldest]
                    && !ctx_fail_queued[oldest] && queue_count < 2'd2;
  assign start_young = ctx_head_ready[young] && ctx_next_trial[young] == 4'd0
                    && !ctx_fail_queued[young] && queue_ctx_count[young] == 2'd0
                    && queue_count < 2'd2 && (ctx_exhausted[young] || ctx_can_trial[young]);
  assign trial_old   = ctx_can_trial[oldest] && !ctx_exhausted[oldest]
                    && queue_ctx_count[oldest] < 2'd2
                    && (!young_loading || ctx_next_trial[oldest] == 4'd0);

  // A speculative trial waits while a complete descriptor is being loaded,
  // until that codeword can start its trial 0 or its fail entry. In the final
  // revision trial 0 of a codeword with certain erasures needs the whole
  // ranked list, which comes about 12 cycles after the head. Trial 0 then
  // reaches the queue before the Chien unit finishes the oldest codeword,
  // which matters at every codeword, whereas the speculative trial is needed
  // only when the oldest fails its trial. In the base revision trial 0 needs
  // only the head. Trial 0 of the oldest codeword is never speculative and
  // does not wait.
  assign load_startable = ctx_head_ready[load_ctx]
                       && (ctx_exhausted[load_ctx] || ctx_can_trial[load_ctx]);
  assign young_loading  = open_now
                       || (load_busy && !(rsdec_rev_pkg::FINAL ? load_startable : ctx_head_ready[load_ctx]));

  assign go          = direct
                    || (state == IDLE && !resolve_valid && (fail_old || start_young || trial_old));
  assign choose_ctx  = fail_old ? oldest : start_young ? young : oldest;
  assign choose_fail = !direct && (fail_old || (start_young && ctx_exhausted[young]));
  assign go_trial    = go && !choose_fail;

  assign start_index    = ctx_next_trial[choose_ctx];
  assign erased_before  = ctx_erased[choose_ctx];
  assign first_erasures = !none_open             ? ctx_first_erasures[choose_ctx]
                        : rsdec_rev_pkg::FINAL   ? hold_f0
                        :                          5'd0;
  assign erasures_after = start_index == 4'd0 ? first_erasures
                        : erased_before >= ALL_ERASED - 5'd2 ? ALL_ERASED
                        : erased_before + 5'd2;
  assign new_erasures   = erasures_after - erased_before;

  // ---------------------------------------------------------------------------
  // Trial engine
  // ---------------------------------------------------------------------------

  logic [7:0]             next_locator;
  logic [7:0]             older_position;
  logic [7:0]             younger_position;
  logic                   younger_locator;
  logic [ARRAY_CELLS-1:0] nonzero;
  logic                   check_negative;
  logic [3:0]             length_value;
  logic [ARRAY_CELLS-1:0] top_above;
  logic                   psi_forming;
  logic [ARRAY_CELLS-1:0] sigma_cell;
  logic                   check_pass;

  // Locator of the next erasure, ahead of its step. In IDLE both codewords
  // have their locator looked up from registers, and the choice of the
  // trial selects one only at the end. The ranked entries are selected by
  // one-hot copies of the erasure counts and of the erasure index.
  function automatic logic [7:0] position_at(input logic [RANKED-1:0][7:0] positions,
                                             input logic [RANKED-1:0]      entry);
    position_at = '0;
    for (int n = 0; n < RANKED; n++)
      if (entry[n])
        position_at = position_at | positions[n];
  endfunction

  logic [1:0][7:0] erase_position;
  logic [1:0][7:0] first_position;

  for (genvar c = 0; c < 2; c++) begin : g_position
    assign erase_position[c] = position_at(ctx_positions[c], erase_cell);
    assign first_position[c] = position_at(ctx_positions[c], ctx_erased_cell[c]);
  end

  assign older_position   = state != IDLE ? erase_position[active_ctx]
                          : none_open     ? hold_positions[0]
                          :                 first_position[oldest];
  assign younger_position = first_position[young];
  assign younger_locator  = state == IDLE && !none_open && !fail_old && start_young;
  assign next_locator     = younger_locator ? LOCATORS[younger_position] : LOCATORS[older_position];

  // Check of deg sigma = L and 2L + E <= 16. With k >= 0, 2L + E = 16 - k
  // holds, and sigma_L sits in cell 8 + E + L. L, that cell as a one-hot
  // and the cells above it are registered from k after each step, so that
  // the check in FINISH, a queue insert on it and the pick of sigma_L
  // start from flops.
  typedef struct packed {
    logic                   negative;
    logic [3:0]             length;
    logic [ARRAY_CELLS-1:0] top;
    logic [ARRAY_CELLS-1:0] above;
  } degree_t;

  function automatic degree_t degree_of(input logic signed [5:0] k_value,
                                        input logic [4:0]        erasures);
    logic [4:0] top_index;
    degree_of.negative = k_value[5];
    degree_of.length   = k_value[5] ? 4'd0 : 4'((6'(PARITY) - {1'b0, erasures} - k_value) >> 1);
    top_index          = 5'd8 + erasures + {1'b0, degree_of.length};
    for (int i = 0; i < ARRAY_CELLS; i++) begin
      degree_of.top[i]   = 5'(i) == top_index;
      degree_of.above[i] = 5'(i) > top_index;
    end
  endfunction

  // Step of k by the array's own rule. The outcomes are decoded from the
  // k register ahead of the step, and the discrepancy only selects one.
  // A swap, taken only with k >= 0, always leaves k negative.
  degree_t degree_hold;
  degree_t degree_swap;
  degree_t degree_up;
  degree_t degree_after;

  assign degree_hold  = degree_of(k, active_erasures);
  assign degree_swap  = degree_of(-6'sd1, active_erasures);
  assign degree_up    = degree_of(k + 6'sd1, active_erasures);
  assign degree_after = !array_error                ? degree_hold
                      : delta[0] != 8'd0 && !k[5] ? degree_swap
                      :                             degree_up;

  // The sigma cell is the top cell up to FINISH, and then steps down one
  // cell per Psi step.
  assign psi_forming = state == PSI || (state == FINISH && active_erasures != 5'd0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      check_negative <= 1'b0;
      length_value   <= '0;
      top_above      <= '0;
      sigma_cell     <= '0;
    end else begin
      check_negative <= degree_after.negative;
      length_value   <= degree_after.length;
      top_above      <= degree_after.above;
      sigma_cell     <= psi_forming ? sigma_cell >> 1 : degree_after.top;
    end

  assign check_pass = !check_negative && (nonzero & sigma_cell) != '0
                   && (nonzero & top_above) == '0;

  // Coefficient of sigma for the next Psi step. The cells are gathered in
  // groups into registers, and the groups are combined where the locator
  // unit takes its operand, because no single cycle holds the gather across
  // the whole array. The array does not step from FINISH until Psi is
  // formed.
  localparam int GROUPS     = 5;
  localparam int GROUP_SIZE = (ARRAY_CELLS + GROUPS - 1) / GROUPS;

  logic [GROUPS-1:0][7:0] coefficient_part;
  logic [GROUPS-1:0][7:0] coefficient_part_next;
  logic [7:0]             coefficient;
  logic [7:0]             locator_operand;

  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      coefficient_part_next[g] = '0;
      for (int i = g * GROUP_SIZE; i < (g + 1) * GROUP_SIZE && i < ARRAY_CELLS; i++)
        if (sigma_cell[i])
          coefficient_part_next[g] = coefficient_part_next[g] | delta[i];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      coefficient_part <= '0;
    else if (state == FINISH || (state == PSI && psi_left != 4'd0))
      coefficient_part <= coefficient_part_next;

  always_comb begin
    coefficient = '0;
    for (int g = 0; g < GROUPS; g++)
      coefficient = coefficient | coefficient_part[g];
  end

  assign locator_operand = state == PSI ? coefficient : operand;

  assign abort    = resolve_valid && resolve_ctx == active_ctx && state != IDLE;
  assign save_now = save_pending && !abort;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= IDLE;
      active_ctx      <= 1'b0;
      locator_ctx     <= '0;
      active_fail     <= 1'b0;
      active_index    <= '0;
      active_erasures <= '0;
      erase_left      <= '0;
      erase_cell      <= RANKED'(1);
      error_left      <= '0;
      save_pending    <= 1'b0;
      length          <= '0;
      psi_left        <= '0;
      operand         <= '0;
    end else begin
      if (save_pending)
        save_pending <= 1'b0;

      unique case (state)
        // The operand is used only once a trial has started, so it is
        // loaded in every idle cycle and the choice of the trial stays off
        // its enable.
        IDLE: begin
          operand <= next_locator;
          if (go) begin
            active_ctx   <= choose_ctx;
            locator_ctx  <= {4{choose_ctx}};
            active_fail  <= choose_fail;
            active_index <= start_index;
            if (choose_fail) begin
              active_erasures <= erased_before;
              state           <= INSERT;
            end else begin
              active_erasures <= erasures_after;
              erase_left      <= new_erasures;
              erase_cell      <= {ctx_erased_cell[choose_ctx][RANKED-2:0],
                                  ctx_erased_cell[choose_ctx][RANKED-1]};
              error_left      <= 5'(PARITY) - erasures_after;
              state           <= new_erasures != 5'd0 ? ERASE : ERROR;
            end
          end
        end

        ERASE: begin
          erase_left  <= erase_left - 5'd1;
          erase_cell  <= {erase_cell[RANKED-2:0], erase_cell[RANKED-1]};
          operand     <= next_locator;
          if (erase_left == 5'd1) begin
            save_pending <= 1'b1;
            state        <= error_left != 5'd0 ? ERROR : FINISH;
          end
        end

        ERROR: begin
          error_left <= error_left - 5'd1;
          if (error_left == 5'd1)
            state <= FINISH;
        end

        FINISH:
          if (!check_pass) begin
            state <= IDLE;
          end else if (active_erasures != 5'd0) begin
            length   <= length_value;
            psi_left <= length_value;
            state    <= PSI;
          end else if (queue_insert) begin
            state    <= IDLE;
          end

        PSI:
          if (psi_left != 4'd0)
            psi_left <= psi_left - 4'd1;
          else if (queue_insert)
            state <= IDLE;

        INSERT:
          if (queue_insert)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase

      if (abort) begin
        state        <= IDLE;
        save_pending <= 1'b0;
      end
    end

  // ---------------------------------------------------------------------------
  // Context bookkeeping
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ctx_open        <= '0;
      ctx_head_ready  <= '0;
      ctx_listed      <= '0;
      ctx_slot        <= '0;
      ctx_next_trial  <= '0;
      ctx_erased      <= '0;
      ctx_erased_cell <= {2{RANKED'(1)}};
      ctx_fail_queued <= '0;
      ctx_last_trial  <= '0;
      oldest          <= 1'b0;
    end else begin
      if (go_trial)
        ctx_next_trial[choose_ctx] <= start_index + 4'd1;

      if (save_now) begin
        ctx_erased[active_ctx]      <= active_erasures;
        ctx_erased_cell[active_ctx] <= RANKED'(1) << active_erasures[3:0];
      end

      if (queue_insert && active_fail)
        ctx_fail_queued[active_ctx] <= 1'b1;

      if (head_complete)
        ctx_head_ready[load_ctx] <= 1'b1;

      if (read_complete)
        ctx_listed[load_ctx] <= 1'b1;

      if (resolve_valid) begin
        ctx_open[resolve_ctx]        <= 1'b0;
        ctx_head_ready[resolve_ctx]  <= 1'b0;
        ctx_listed[resolve_ctx]      <= 1'b0;
        ctx_next_trial[resolve_ctx]  <= '0;
        ctx_erased[resolve_ctx]      <= '0;
        ctx_erased_cell[resolve_ctx] <= RANKED'(1);
      end

      // CONTROL's last_trial takes effect from the next codeword opened.
      if (open_now) begin
        ctx_open[open_ctx]        <= 1'b1;
        ctx_head_ready[open_ctx]  <= bypass_load;
        ctx_listed[open_ctx]      <= bypass_load;
        ctx_slot[open_ctx]        <= next_slot;
        ctx_next_trial[open_ctx]  <= {3'd0, direct};
        ctx_erased[open_ctx]      <= '0;
        ctx_erased_cell[open_ctx] <= RANKED'(1);
        ctx_fail_queued[open_ctx] <= 1'b0;
        ctx_last_trial[open_ctx]  <= last_trial;
      end

      // A codeword opened beside a free or freed context is the oldest.
      if (open_now && !(ctx_open[~open_ctx] && !(resolve_valid && resolve_ctx == ~open_ctx)))
        oldest <= open_ctx;
      else if (resolve_valid && resolve_ctx == oldest)
        oldest <= young;
    end

  // ---------------------------------------------------------------------------
  // Key-equation array
  // ---------------------------------------------------------------------------

  assign array_load    = go_trial;
  assign array_erasure = state == ERASE;
  assign array_error   = state == ERROR;
  assign load_delta    = none_open ? hold_syndromes : ctx_saved[choose_ctx];
  assign top_one       = state == IDLE ? new_erasures == 5'd0 : state == ERASE && erase_left == 5'd1;

  rsdec_kes_array u_array (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (array_load),
    .load_phase (state == IDLE),
    .erasure    (array_erasure),
    .error      (array_error),
    .load_delta (load_delta),
    .top_one    (top_one),
    .locator    (operand),
    .delta      (delta),
    .nonzero    (nonzero),
    .k          (k)
  );

  // ---------------------------------------------------------------------------
  // Locator unit
  // ---------------------------------------------------------------------------

  // Psi is cleared or loaded in FINISH whatever the check gives, so that
  // the check drives only the insert and the state.
  assign psi_clear = state == FINISH && active_erasures != 5'd0;
  assign psi_load  = state == FINISH && active_erasures == 5'd0;
  assign psi_step  = state == PSI && psi_left != 4'd0;

  rsdec_locator u_locator (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     ({open_now && open_ctx, open_now && !open_ctx}),
    .extend    (array_erasure),
    .active    (active_ctx),
    .select    (locator_ctx),
    .operand   (locator_operand),
    .psi_clear (psi_clear),
    .psi_load  (psi_load),
    .psi_value (delta[ARRAY_CELLS-1:8]),
    .psi_step  (psi_step),
    .psi_next  (psi_next)
  );

  // ---------------------------------------------------------------------------
  // Trial queue
  // ---------------------------------------------------------------------------

  logic [PARITY-1:0][7:0] omega;
  logic [4:0]             psi_degree;
  logic                   insert_check;
  logic                   insert_step;
  logic [3:0]             insert_length;

  // Omega_h ends below cell 8 + E, where sigma begins.
  always_comb
    for (int i = 0; i < PARITY; i++)
      omega[i] = 5'(i) <= active_erasures + 5'd7 ? delta[i] : 8'd0;

  // A trial without erasures goes to the queue from its check and one with
  // erasures from its last Psi step, both with the value Psi is about to
  // take. A full queue holds the trial in that state. INSERT serves fail
  // entries, whose Psi is not used.
  assign insert_check  = state == FINISH && check_pass && active_erasures == 5'd0;
  assign insert_step   = state == PSI && psi_left == 4'd0;
  assign insert_length = state == FINISH ? length_value : length;

  assign psi_degree   = {1'b0, insert_length} + active_erasures;
  assign insert_entry = {active_fail, active_index, active_erasures, psi_degree, psi_next, omega};
  assign queue_insert = (state == INSERT || insert_check || insert_step)
                     && queue_count < 2'd2 && !resolve_valid;
  assign pop          = trial_valid && trial_ready;

  rsdec_seq_queue #(
    .WIDTH (ENTRY_WIDTH)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .insert       (queue_insert),
    .insert_ctx   (active_ctx),
    .insert_entry (insert_entry),
    .oldest       (oldest),
    .pop          (pop),
    .drop         (resolve_valid),
    .drop_ctx     (resolve_ctx),
    .head_valid   (head_valid),
    .head_ctx     (head_ctx),
    .head_entry   (head_entry),
    .count        (queue_count),
    .ctx_count    (queue_ctx_count)
  );

  // Only the oldest open codeword's entry is presented, once its ranked list
  // is complete.
  assign trial_valid = head_valid && head_ctx == oldest && ctx_listed[head_ctx];
  assign trial_ctx   = head_ctx;
  assign {trial_kind, trial_index, trial_erasures, trial_psi_degree, trial_psi, trial_omega}
                     = head_entry;

  assign trial_skip_distance = trial_index == 4'd0;
  assign trial_slot          = ctx_slot[head_ctx];
  assign trial_f0            = rsdec_rev_pkg::FINAL ? ctx_f0[head_ctx] : 5'd0;
  assign trial_framing       = ctx_framing[head_ctx];

endmodule
