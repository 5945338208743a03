// ---------------------------------------------------------------------------
// rsdec_input.sv  Codeword reception, ring writes and decode descriptor
// ---------------------------------------------------------------------------

module rsdec_input
  import rsdec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Codeword in
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [31:0]             in_data,
  input  logic [15:0]             in_rel,
  input  logic                    in_sop,
  input  logic                    in_eop,

  // Ring port A
  output logic [3:0]              ring_write_enable,
  output logic [3:0][7:0]         ring_write_addr,
  output logic [3:0][31:0]        ring_write_data,
  output logic [3:0]              rel_write_enable,
  output logic [3:0][15:0]        rel_write_data,

  // Configuration and slot return
  input  logic                    config_valid,
  input  logic                    slot_release,

  // Descriptor writes to the list memories
  output logic                    desc_wr_valid,
  input  logic                    desc_wr_ready,
  output logic                    desc_wr_macro,
  output logic [7:0]              desc_wr_addr,
  output logic [15:0]             desc_wr_data,
  output logic                    desc_done,

  // Descriptor hold register
  output logic                    hold_valid,
  output logic [3:0]              hold_slot,
  output logic [PARITY-1:0][7:0]  hold_syndromes,
  output logic [RANKED-1:0][7:0]  hold_positions,
  output logic [RANKED-1:0][3:0]  hold_rels,
  output logic [4:0]              hold_f0,
  output logic                    hold_framing,

  output logic                    framing_event
);

  localparam logic [5:0] LAST_BEAT    = 6'(BEATS - 1);
  localparam logic [4:0] F0_OVERFLOW  = 5'(RANKED + 1);
  localparam logic [3:0] DESC_WORDS   = 4'(WORD_FLAGS + 1);

  // ---------------------------------------------------------------------------
  // Port register and skid entry
  // ---------------------------------------------------------------------------

  logic        head_valid;
  logic        head_sop;
  logic        head_eop;
  logic [15:0] head_rel;
  logic [31:0] head_data;
  logic        skid_valid;
  logic        skid_sop;
  logic        skid_eop;
  logic [15:0] skid_rel;
  logic [31:0] skid_data;
  logic        accept;
  logic        take;
  logic        head_free;
  logic        skid_valid_next;

  assign accept    = in_valid & in_ready;
  assign head_free = !head_valid || take;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_sop   <= 1'b0;
      head_eop   <= 1'b0;
      head_rel   <= '0;
      head_data  <= '0;
    end else if (head_free) begin
      if (skid_valid) begin
        head_valid <= 1'b1;
        head_sop   <= skid_sop;
        head_eop   <= skid_eop;
        head_rel   <= skid_rel;
        head_data  <= skid_data;
      end else begin
        head_valid <= accept;
        head_sop   <= in_sop;
        head_eop   <= in_eop;
        head_rel   <= in_rel;
        head_data  <= in_data;
      end
    end

  // The skid entry takes the beat accepted while the head stalls, so
  // in_ready can come from a register and still lose nothing.
  assign skid_valid_next = skid_valid ? !head_free : accept && !head_free;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_sop   <= 1'b0;
      skid_eop   <= 1'b0;
      skid_rel   <= '0;
      skid_data  <= '0;
    end else begin
      skid_valid <= skid_valid_next;
      if (!skid_valid && accept && !head_free) begin
        skid_sop  <= in_sop;
        skid_eop  <= in_eop;
        skid_rel  <= in_rel;
        skid_data <= in_data;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= config_valid && !skid_valid_next;

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    WAIT_SOP,
    RECEIVE,
    FILL
  } frame_state_t;

  frame_state_t state;
  logic [5:0]   beat;
  logic [3:0]   slot;
  logic [4:0]   slots_used;
  logic         frame_error;
  logic         discarding;
  logic         writer_busy;
  logic         slot_free;
  logic         last_beat;
  logic         last_allowed;
  logic         start;
  logic         discard;
  logic         data_beat;
  logic         fill_beat;

  // Beat 59 waits while the previous descriptor is still being written,
  // because its capture would overwrite the hold register.
  assign slot_free    = !slots_used[4];
  assign last_beat    = beat == LAST_BEAT;
  assign last_allowed = !last_beat || !writer_busy;

  assign start     = state == WAIT_SOP && head_valid && head_sop && slot_free;
  assign discard   = state == WAIT_SOP && head_valid && !head_sop;
  assign data_beat = state == RECEIVE && head_valid && !head_sop && last_allowed;
  assign take      = start || discard || data_beat;

  // An in_sop inside a codeword closes it with zero beats and is kept in
  // the head register until the fill is done.
  assign fill_beat = last_allowed
                   && (state == FILL || (state == RECEIVE && head_valid && head_sop));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= WAIT_SOP;
      beat        <= '0;
      slot        <= 4'd15;   // first codeword takes slot 0
      frame_error <= 1'b0;
      discarding  <= 1'b0;
    end else if (start) begin
      state       <= head_eop ? FILL : RECEIVE;
      beat        <= 6'd1;
      slot        <= slot + 4'd1;
      frame_error <= head_eop;
      discarding  <= 1'b0;
    end else if (discard) begin
      discarding  <= 1'b1;
    end else if (data_beat || fill_beat) begin
      beat <= beat + 6'd1;
      if (last_beat) begin
        state <= WAIT_SOP;
      end else if (fill_beat || head_eop) begin
        state       <= FILL;
        frame_error <= 1'b1;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      framing_event <= 1'b0;
    else
      framing_event <= discard && !discarding;

  // Ring slots in use
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slots_used <= '0;
    else if (start && !slot_release)
      slots_used <= slots_used + 5'd1;
    else if (slot_release && !start)
      slots_used <= slots_used - 5'd1;

  // ---------------------------------------------------------------------------
  // Beat to the ring, syndrome unit and ranker
  // ---------------------------------------------------------------------------

  logic        emit_valid;
  logic        emit_last;
  logic [5:0]  emit_index;
  logic [3:0]  emit_slot;
  logic        emit_framing;
  logic        zero_fill;
  logic [31:0] emit_data;
  logic [15:0] emit_rel;

  assign emit_valid   = start || data_beat || fill_beat;
  assign emit_last    = !start && last_beat;
  assign emit_index   = start ? 6'd0 : beat;
  assign emit_slot    = start ? slot + 4'd1 : slot;
  assign emit_framing = frame_error || fill_beat || !head_eop;
  assign zero_fill    = state == FILL || (state == RECEIVE && head_sop);
  assign emit_data    = zero_fill ? 32'd0 : head_data;
  assign emit_rel     = zero_fill ? 16'd0 : head_rel;

  // Write stage
  logic        write_valid;
  logic        write_first;
  logic        write_last;
  logic [3:0]  write_row;
  logic [3:0]  write_slot;
  logic        write_framing;
  logic [3:0]  write_macro;
  logic [31:0] write_data;
  logic [31:0] syndrome_data;
  logic [15:0] write_rel;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_macro <= '0;
    end else begin
      write_valid <= emit_valid;
      for (int m = 0; m < 4; m++)
        write_macro[m] <= emit_valid && emit_index[1:0] == 2'(m);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_first   <= 1'b0;
      write_last    <= 1'b0;
      write_row     <= '0;
      write_slot    <= '0;
      write_framing <= 1'b0;
      write_data    <= '0;
      syndrome_data <= '0;
      write_rel     <= '0;
    end else if (emit_valid) begin
      write_first   <= start;
      write_last    <= emit_last;
      write_row     <= emit_index[5:2];
      write_slot    <= emit_slot;
      write_framing <= emit_framing;
      write_data    <= emit_data;
      syndrome_data <= emit_data;
      write_rel     <= emit_rel;
    end

  // The syndrome unit has a copy of the write data of its own, as the
  // ring ports that take write_data sit at the corners of the die.
  rsdec_syndrome u_syndrome (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (write_valid),
    .beat_first (write_first),
    .beat_last  (write_last),
    .beat_data  (syndrome_data),
    .syndromes  (hold_syndromes)
  );

  // The ranker registers its own sort stage alongside the write stage.
  rsdec_ranker u_ranker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .beat_valid       (emit_valid),
    .beat_first       (start),
    .beat_last        (emit_last),
    .beat_index       (emit_index),
    .beat_rel         (emit_rel),
    .ranked_positions (hold_positions),
    .ranked_rels      (hold_rels)
  );

  // ---------------------------------------------------------------------------
  // Certain erasures and hold register
  // ---------------------------------------------------------------------------

  logic capture;

  assign capture = write_valid && write_last;

  // Zero codes of a filled beat mark missing symbols, not certain erasures.
  if (rsdec_rev_pkg::FINAL) begin : g_certain
    logic [4:0] f0_next;
    logic [2:0] zero_codes;
    logic [2:0] write_zero_codes;
    logic [4:0] f0_count;
    logic [5:0] f0_sum;

    always_comb begin
      zero_codes = 3'd0;
      for (int k = 0; k < 4; k++)
        zero_codes = zero_codes + 3'(emit_rel[4*k +: 4] == 4'd0);
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        write_zero_codes <= '0;
      else if (emit_valid)
        write_zero_codes <= fill_beat ? 3'd0 : zero_codes;

    assign f0_sum  = (write_first ? 6'd0 : {1'b0, f0_count}) + {3'd0, write_zero_codes};
    assign f0_next = f0_sum > 6'(F0_OVERFLOW) ? F0_OVERFLOW : f0_sum[4:0];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        f0_count <= '0;
      else if (write_valid)
        f0_count <= f0_next;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        hold_f0 <= '0;
      else if (capture)
        hold_f0 <= f0_next;
  end else begin : g_no_certain
    assign hold_f0 = 5'd0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hold_valid   <= 1'b0;
      hold_slot    <= '0;
      hold_framing <= 1'b0;
    end else if (capture) begin
      hold_valid   <= 1'b1;
      hold_slot    <= write_slot;
      hold_framing <= write_framing;
    end

  // ---------------------------------------------------------------------------
  // Syndrome words 60 to 63
  // ---------------------------------------------------------------------------

  // Word 60 + q sits in macro q, written in a cycle when no beat uses it.
  logic [3:0] syndrome_pending;
  logic [3:0] syndrome_write;
  logic [3:0] syndrome_write_next;

  always_comb
    for (int m = 0; m < 4; m++)
      syndrome_write_next[m] = syndrome_pending[m]
                             && !(emit_valid && emit_index[1:0] == 2'(m));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      syndrome_pending <= '0;
      syndrome_write   <= '0;
    end else begin
      syndrome_pending <= capture ? 4'hf : syndrome_pending & ~syndrome_write_next;
      syndrome_write   <= syndrome_write_next;
    end

  // Ring port A outputs
  always_comb
    for (int m = 0; m < 4; m++) begin
      ring_write_enable[m] = write_macro[m] || syndrome_write[m];
      rel_write_enable[m]  = write_macro[m];
      rel_write_data[m]    = write_rel;
      if (syndrome_write[m]) begin
        ring_write_addr[m] = {hold_slot, 4'hf};
        ring_write_data[m] = {hold_syndromes[4*m + 3], hold_syndromes[4*m + 2],
                              hold_syndromes[4*m + 1], hold_syndromes[4*m]};
      end else begin
        ring_write_addr[m] = {write_slot, write_row};
        ring_write_data[m] = write_data;
      end
    end

  // ---------------------------------------------------------------------------
  // Descriptor writer
  // ---------------------------------------------------------------------------

  logic [3:0]  word;
  logic        word_last;
  logic        list_written;
  logic        load_word;
  logic        finish;
  logic [15:0] word_data;

  always_comb
    if (word < 4'(WORD_RELS))
      word_data = {hold_positions[2*word[2:0] + 1], hold_positions[2*word[2:0]]};
    else if (word < 4'(WORD_FLAGS))
      word_data = {hold_rels[4*word[1:0] + 3], hold_rels[4*word[1:0] + 2],
                   hold_rels[4*word[1:0] + 1], hold_rels[4*word[1:0]]};
    else
      word_data = {10'd0, hold_framing, hold_f0};

  assign load_word = writer_busy && word != DESC_WORDS && (!desc_wr_valid || desc_wr_ready);
  assign finish    = writer_busy && list_written && syndrome_pending == 4'd0
                  && syndrome_write == 4'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      writer_busy  <= 1'b0;
      list_written <= 1'b0;
      word         <= '0;
      desc_done    <= 1'b0;
    end else begin
      desc_done <= finish;
      if (capture) begin
        writer_busy <= 1'b1;
        word        <= '0;
      end else if (finish) begin
        writer_busy  <= 1'b0;
        list_written <= 1'b0;
      end else begin
        if (load_word)
          word <= word + 4'd1;
        if (desc_wr_valid && desc_wr_ready && word_last)
          list_written <= 1'b1;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      desc_wr_valid <= 1'b0;
      desc_wr_macro <= 1'b0;
      desc_wr_addr  <= '0;
      desc_wr_data  <= '0;
      word_last     <= 1'b0;
    end else if (load_word) begin
      desc_wr_valid <= 1'b1;
      desc_wr_macro <= hold_slot[0];
      desc_wr_addr  <= {hold_slot[3:1], 1'b0, word};
      desc_wr_data  <= word_data;
      word_last     <= word == DESC_WORDS - 4'd1;
    end else if (desc_wr_ready) begin
      desc_wr_valid <= 1'b0;
    end

endmodule
