// ---------------------------------------------------------------------------
// rsdec_output.sv  Ring read, correction merge and codeword output
// ---------------------------------------------------------------------------

module rsdec_output
  import rsdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Slot progress from the Chien unit
  input  logic        filled_valid,
  input  logic [3:0]  filled_slot,
  input  logic        decision_valid,
  input  logic [3:0]  decision_slot,
  input  logic [15:0] decision_status,
  input  logic [31:0] decision_mask,
  input  logic        verdict_valid,
  input  logic [3:0]  verdict_slot,

  // List memory reads
  output logic        list_rd_valid,
  input  logic        list_rd_ready,
  output logic        list_rd_macro,
  output logic [7:0]  list_rd_addr,
  input  logic        list_rd_data_valid,
  input  logic [15:0] list_rd_data,

  // Ring reads, port B
  output logic        ring_rd_valid,
  output logic [1:0]  ring_rd_macro,
  output logic [7:0]  ring_rd_addr,
  input  logic        ring_rd_data_valid,
  input  logic [31:0] ring_rd_data,
  input  logic [15:0] ring_rd_rel,

  // Configuration
  input  logic        correct_enable,
  output logic        codeword_boundary,

  // Slot return and counter event
  output logic        slot_release,
  output logic        codeword_event,
  output logic [15:0] codeword_status,

  // Codeword out
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [15:0] out_rel,
  output logic        out_sop,
  output logic        out_eop,
  output logic [15:0] out_status
);

  localparam int         BEAT_DEPTH    = 3;
  localparam int         RECORD_DEPTH  = 4;
  localparam logic [5:0] LAST_BEAT     = 6'(BEATS - 1);
  localparam logic [4:0] MAX_COUNT     = 5'(RANKED);
  localparam logic [4:0] EARLY_READS   = 5'd2;

  // ---------------------------------------------------------------------------
  // Slots filled and slots with a verdict
  // ---------------------------------------------------------------------------

  // A slot is filled once a trial of its codeword has been taken, which
  // happens only after its last ring word is written. Its verdict follows
  // the writes of its corrections and status word.
  logic [15:0] slot_filled;
  logic [15:0] slot_done;
  logic [3:0]  merge_slot;
  logic [3:0]  merge_slot_next;
  logic        merge_fire;
  logic        merge_last;
  logic        merge_verdict;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_filled <= '0;
      slot_done   <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (filled_valid && filled_slot == 4'(s))
          slot_filled[s] <= 1'b1;
        else if (merge_fire && merge_last && merge_slot == 4'(s))
          slot_filled[s] <= 1'b0;

        if (verdict_valid && verdict_slot == 4'(s))
          slot_done[s] <= 1'b1;
        else if (merge_fire && merge_last && merge_slot == 4'(s))
          slot_done[s] <= 1'b0;
      end
    end

  // The last beat waits for the verdict, so that no write of the codeword
  // is left when its slot is released.
  assign merge_slot_next = merge_slot + 4'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      merge_verdict <= 1'b0;
    else if (merge_fire && merge_last)
      merge_verdict <= slot_done[merge_slot_next]
                    || (verdict_valid && verdict_slot == merge_slot_next);
    else if (verdict_valid && verdict_slot == merge_slot)
      merge_verdict <= 1'b1;

  // ---------------------------------------------------------------------------
  // Ring reads
  // ---------------------------------------------------------------------------

  // The first beats of a filled slot are read ahead of its decision.
  logic [3:0] ring_slot;
  logic [3:0] ring_slot_next;
  logic       ring_slot_filled;
  logic [5:0] ring_beat;
  logic [2:0] beat_reserved;

  assign ring_rd_valid  = ring_slot_filled && beat_reserved != 3'(BEAT_DEPTH);
  assign ring_rd_macro  = ring_beat[1:0];
  assign ring_rd_addr   = {ring_slot, ring_beat[5:2]};
  assign ring_slot_next = ring_slot + 4'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_slot <= '0;
      ring_beat <= '0;
    end else if (ring_rd_valid) begin
      if (ring_beat == LAST_BEAT) begin
        ring_slot <= ring_slot_next;
        ring_beat <= '0;
      end else begin
        ring_beat <= ring_beat + 6'd1;
      end
    end

  // Fill state of the slot being read, kept beside the pointer so that the
  // read request needs no slot decode
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ring_slot_filled <= 1'b0;
    else if (ring_rd_valid && ring_beat == LAST_BEAT)
      ring_slot_filled <= slot_filled[ring_slot_next]
                       || (filled_valid && filled_slot == ring_slot_next);
    else if (filled_valid && filled_slot == ring_slot)
      ring_slot_filled <= 1'b1;

  // Entries held or in flight
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      beat_reserved <= '0;
    else if (ring_rd_valid && !merge_fire)
      beat_reserved <= beat_reserved + 3'd1;
    else if (merge_fire && !ring_rd_valid)
      beat_reserved <= beat_reserved - 3'd1;

  // ---------------------------------------------------------------------------
  // Beat buffer
  // ---------------------------------------------------------------------------

  // A beat that finds the buffer empty goes straight to the merge. This
  // saves a cycle of latency on an idle decoder, and three entries then
  // cover the two-cycle read at one beat per cycle.
  logic [BEAT_DEPTH-1:0][31:0] beat_data;
  logic [BEAT_DEPTH-1:0][15:0] beat_rel;
  logic [1:0]                  beat_write;
  logic [1:0]                  beat_read;
  logic [2:0]                  beat_count;
  logic                        beat_bypass;
  logic                        beat_push;
  logic                        beat_pop;
  logic                        head_valid;
  logic [31:0]                 head_data;
  logic [15:0]                 head_rel;

  assign beat_bypass = beat_count == 3'd0;
  assign beat_push   = ring_rd_data_valid && !(beat_bypass && merge_fire);
  assign beat_pop    = merge_fire && !beat_bypass;
  assign head_valid  = !beat_bypass || ring_rd_data_valid;

  always_comb begin
    head_data = ring_rd_data;
    head_rel  = ring_rd_rel;
    for (int e = 0; e < BEAT_DEPTH; e++)
      if (!beat_bypass && beat_read == 2'(e)) begin
        head_data = beat_data[e];
        head_rel  = beat_rel[e];
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_data <= '0;
      beat_rel  <= '0;
    end else begin
      for (int e = 0; e < BEAT_DEPTH; e++)
        if (beat_push && beat_write == 2'(e)) begin
          beat_data[e] <= ring_rd_data;
          beat_rel[e]  <= ring_rd_rel;
        end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_write <= '0;
      beat_read  <= '0;
      beat_count <= '0;
    end else begin
      if (beat_push)
        beat_write <= beat_write == 2'(BEAT_DEPTH - 1) ? 2'd0 : beat_write + 2'd1;
      if (beat_pop)
        beat_read <= beat_read == 2'(BEAT_DEPTH - 1) ? 2'd0 : beat_read + 2'd1;
      if (beat_push && !beat_pop)
        beat_count <= beat_count + 3'd1;
      else if (beat_pop && !beat_push)
        beat_count <= beat_count - 3'd1;
    end

  // ---------------------------------------------------------------------------
  // List reads: status word, then corrections
  // ---------------------------------------------------------------------------

  // A decision that finds the reader idle on its slot gives the status word
  // and the corrections of the first beat, and only the later corrections
  // are read, after the verdict. Otherwise the status word is read after
  // the verdict, and the first two correction reads go out before it
  // returns. Reads beyond the count are dropped.
  logic [3:0]      list_slot;
  logic [3:0]      list_slot_next;
  logic            list_slot_done;
  logic            list_active;
  logic [4:0]      list_index;
  logic            count_known;
  logic [4:0]      list_count;
  logic [1:0]      tag_valid;
  logic [1:0]      tag_status;
  logic [1:0][4:0] tag_index;
  logic            mailbox_valid;
  logic [15:0]     mailbox_status;
  logic [31:0]     mailbox_mask;
  logic            mailbox_direct;
  logic            decision_here;
  logic [4:0]      decision_first;
  logic [4:0]      decision_count;
  logic            list_verdict;
  logic [2:0]      queue_count;
  logic            builder_valid;
  logic [1:0]      tag_correction;
  logic            record_credit;
  logic            verdict_here;
  logic            status_issue;
  logic            correction_issue;
  logic            list_finish;
  logic            list_grant;
  logic [4:0]      index_limit;

  // Each correction in flight may open a record.
  assign tag_correction = tag_valid & ~tag_status;
  assign record_credit  = 4'(queue_count) + 4'(builder_valid) + 4'(tag_correction[0])
                        + 4'(tag_correction[1]) < 4'(RECORD_DEPTH + 1);
  assign index_limit    = count_known ? list_count : EARLY_READS;

  // Corrections of the first beat, one non-zero byte each
  function automatic logic [4:0] byte_count(input logic [31:0] mask);
    byte_count = '0;
    for (int k = 0; k < 4; k++)
      byte_count = byte_count + 5'(mask[8*k +: 8] != 8'd0);
  endfunction

  // Reads of the codeword before must have returned, since their checks
  // use the count.
  assign decision_here  = decision_valid && decision_slot == list_slot && !list_active
                       && !mailbox_valid && tag_valid == '0;
  assign decision_first = byte_count(decision_mask);
  assign decision_count = decision_status[STATUS_COUNT_LSB +: 5];

  // The status read starts in the verdict cycle itself.
  assign verdict_here     = verdict_valid && verdict_slot == list_slot;
  assign list_verdict     = list_slot_done || verdict_here;
  assign status_issue     = !list_active && list_verdict && !mailbox_valid;
  assign correction_issue = list_active && list_verdict && list_index < index_limit
                         && record_credit;
  assign list_finish      = list_active && count_known && list_index >= list_count;

  assign list_rd_valid = status_issue || correction_issue;
  assign list_rd_macro = list_slot[0];
  assign list_rd_addr  = status_issue ? {list_slot[3:1], 5'(WORD_STATUS)}
                                      : {list_slot[3:1], 5'(WORD_CORRECTIONS) | list_index};
  assign list_grant    = list_rd_valid && list_rd_ready;

  assign list_slot_next = list_slot + 4'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      list_slot_done <= 1'b0;
    else if (list_finish)
      list_slot_done <= slot_done[list_slot_next]
                     || (verdict_valid && verdict_slot == list_slot_next);
    else if (verdict_here)
      list_slot_done <= 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      list_slot   <= '0;
      list_active <= 1'b0;
      list_index  <= '0;
    end else if (list_finish) begin
      list_slot   <= list_slot_next;
      list_active <= 1'b0;
      list_index  <= '0;
    end else if (decision_here) begin
      list_active <= 1'b1;
      list_index  <= decision_first;
    end else if (list_grant && status_issue) begin
      list_active <= 1'b1;
    end else if (list_grant) begin
      list_index  <= list_index + 5'd1;
    end

  // Read tags
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tag_valid  <= '0;
      tag_status <= '0;
      tag_index  <= '0;
    end else begin
      tag_valid  <= {tag_valid[0], list_grant};
      tag_status <= {tag_status[0], status_issue};
      tag_index  <= {tag_index[0], list_index};
    end

  // ---------------------------------------------------------------------------
  // Returned words
  // ---------------------------------------------------------------------------

  logic        status_arrival;
  logic        item_valid;
  logic [5:0]  item_beat;
  logic [31:0] item_mask;
  logic        item_last;
  logic [4:0]  arrival_count;
  logic        merge_take_status;

  assign status_arrival = list_rd_data_valid && tag_status[1];
  assign arrival_count  = list_rd_data[STATUS_COUNT_LSB +: 5];

  assign item_valid = list_rd_data_valid && !tag_status[1] && tag_index[1] < list_count;
  assign item_beat  = list_rd_data[7:2];
  assign item_mask  = 32'(list_rd_data[15:8]) << {list_rd_data[1:0], 3'b000};
  assign item_last  = tag_index[1] == list_count - 5'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_known <= 1'b0;
      list_count  <= '0;
    end else if (status_arrival) begin
      count_known <= 1'b1;
      list_count  <= arrival_count > MAX_COUNT ? MAX_COUNT : arrival_count;
    end else if (decision_here) begin
      count_known <= 1'b1;
      list_count  <= decision_count > MAX_COUNT ? MAX_COUNT : decision_count;
    end else if (list_finish) begin
      count_known <= 1'b0;
    end

  // A decision taken by the merge in its own cycle does not stay.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mailbox_valid  <= 1'b0;
      mailbox_status <= '0;
      mailbox_mask   <= '0;
      mailbox_direct <= 1'b0;
    end else if (status_arrival) begin
      mailbox_valid  <= 1'b1;
      mailbox_status <= list_rd_data;
      mailbox_mask   <= '0;
      mailbox_direct <= 1'b0;
    end else if (decision_here) begin
      mailbox_valid  <= !merge_take_status;
      mailbox_status <= decision_status;
      mailbox_mask   <= decision_mask;
      mailbox_direct <= 1'b1;
    end else if (merge_take_status) begin
      mailbox_valid  <= 1'b0;
    end

  // ---------------------------------------------------------------------------
  // Correction records, one per beat with corrections
  // ---------------------------------------------------------------------------

  logic [5:0]                   builder_beat;
  logic [31:0]                  builder_mask;
  logic                         builder_last;
  logic [RECORD_DEPTH-1:0][5:0]  queue_beat;
  logic [RECORD_DEPTH-1:0][31:0] queue_mask;
  logic [RECORD_DEPTH-1:0]      queue_last;
  logic                         item_joins;
  logic                         queue_push;
  logic                         queue_pop;
  logic [2:0]                   queue_kept;

  // A codeword's last record leaves the builder as soon as it is complete.
  assign item_joins = builder_valid && !builder_last && builder_beat == item_beat;
  assign queue_kept = queue_count - 3'(queue_pop);
  assign queue_push = builder_valid
                   && ((item_valid && !item_joins)
                       || (!item_valid && builder_last && queue_kept != 3'(RECORD_DEPTH)));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      builder_valid <= 1'b0;
      builder_beat  <= '0;
      builder_mask  <= '0;
      builder_last  <= 1'b0;
    end else if (item_valid && item_joins) begin
      builder_mask  <= builder_mask | item_mask;
      builder_last  <= item_last;
    end else if (item_valid) begin
      builder_valid <= 1'b1;
      builder_beat  <= item_beat;
      builder_mask  <= item_mask;
      builder_last  <= item_last;
    end else if (queue_push) begin
      builder_valid <= 1'b0;
    end

  // Queue, entry 0 is the head
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_count <= '0;
      queue_beat  <= '0;
      queue_mask  <= '0;
      queue_last  <= '0;
    end else begin
      queue_count <= queue_kept + 3'(queue_push);
      for (int e = 0; e < RECORD_DEPTH; e++)
        if (queue_push && queue_kept == 3'(e)) begin
          queue_beat[e] <= builder_beat;
          queue_mask[e] <= builder_mask;
          queue_last[e] <= builder_last;
        end else if (queue_pop && e < RECORD_DEPTH - 1) begin
          queue_beat[e] <= queue_beat[e + 1];
          queue_mask[e] <= queue_mask[e + 1];
          queue_last[e] <= queue_last[e + 1];
        end
    end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  logic [5:0]  merge_beat;
  logic        first_known;
  logic [15:0] first_status;
  logic [31:0] first_mask;
  logic        first_direct;
  logic        records_done;
  logic        no_records;
  logic        codeword_correct;
  logic [15:0] merge_status;
  logic        head_present;
  logic        corrections_known;
  logic        head_hit;
  logic        apply;
  logic        skid_valid;
  logic [31:0] hit_mask;
  logic [31:0] beat_mask;
  logic [31:0] merged_data;

  // Status and first-beat corrections of the next codeword, from the
  // mailbox or straight from a decision
  assign first_known  = mailbox_valid || decision_here;
  assign first_status = mailbox_valid ? mailbox_status : decision_status;
  assign first_mask   = mailbox_valid ? mailbox_mask : decision_mask;

  // With the first-beat corrections given, its records hold only later
  // beats.
  assign first_direct = mailbox_valid ? mailbox_direct : 1'b1;

  // Once a codeword's last record is used, the queue head belongs to the
  // next codeword.
  assign no_records   = records_done
                     || (merge_beat == 6'd0
                         && first_status[STATUS_COUNT_LSB +: 5] == byte_count(first_mask));
  assign merge_last   = merge_beat == LAST_BEAT;
  assign head_present = queue_count != 3'd0;
  assign head_hit     = !no_records && head_present && queue_beat[0] == merge_beat;

  // Beats ahead of the record being built, or of a first correction just
  // returned, need no correction.
  assign corrections_known = no_records || head_present || (merge_beat == 6'd0 && first_direct)
                          || (builder_valid && builder_beat > merge_beat)
                          || (!builder_valid && item_valid && item_beat > merge_beat);

  assign merge_fire = head_valid && corrections_known && !skid_valid
                   && (merge_beat != 6'd0 || first_known)
                   && (!merge_last || merge_verdict);

  assign merge_take_status = merge_fire && merge_beat == 6'd0;
  assign queue_pop         = merge_fire && head_hit;

  assign apply       = merge_beat == 6'd0 ? correct_enable : codeword_correct;
  assign hit_mask    = head_hit ? queue_mask[0] : 32'd0;
  assign beat_mask   = merge_beat == 6'd0 ? first_mask | hit_mask : hit_mask;
  assign merged_data = apply ? head_data ^ beat_mask : head_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      merge_slot       <= '0;
      merge_beat       <= '0;
      records_done     <= 1'b0;
      codeword_correct <= 1'b1;
      merge_status     <= '0;
    end else if (merge_fire) begin
      if (merge_last) begin
        merge_slot   <= merge_slot_next;
        merge_beat   <= '0;
        records_done <= 1'b0;
      end else begin
        merge_beat   <= merge_beat + 6'd1;
        records_done <= no_records || (head_hit && queue_last[0]);
      end
      if (merge_beat == 6'd0) begin
        codeword_correct <= correct_enable;
        merge_status     <= first_status;
      end
    end

  assign codeword_boundary = merge_beat == 6'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slot_release <= 1'b0;
    else
      slot_release <= merge_fire && merge_last;

  // ---------------------------------------------------------------------------
  // Output register and skid entry
  // ---------------------------------------------------------------------------

  // out_ready arrives late in the cycle, so it only selects between
  // holding and loading the output register and the skid entry.
  logic [31:0] skid_data;
  logic [15:0] skid_rel;
  logic        skid_sop;
  logic        skid_eop;
  logic        out_free;

  assign out_free = !out_valid || out_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_data   <= '0;
      out_rel    <= '0;
      out_sop    <= 1'b0;
      out_eop    <= 1'b0;
      out_status <= '0;
    end else if (out_free) begin
      out_valid <= skid_valid || merge_fire;
      if (skid_valid) begin
        out_data   <= skid_data;
        out_rel    <= skid_rel;
        out_sop    <= skid_sop;
        out_eop    <= skid_eop;
        out_status <= skid_sop ? merge_status : 16'd0;
      end else if (merge_fire) begin
        out_data   <= merged_data;
        out_rel    <= head_rel;
        out_sop    <= merge_beat == 6'd0;
        out_eop    <= merge_last;
        out_status <= merge_beat == 6'd0 ? first_status : 16'd0;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_rel   <= '0;
      skid_sop   <= 1'b0;
      skid_eop   <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (merge_fire) begin
      skid_valid <= 1'b1;
      skid_data  <= merged_data;
      skid_rel   <= head_rel;
      skid_sop   <= merge_beat == 6'd0;
      skid_eop   <= merge_last;
    end

`ifndef SYNTHESIS
  // ---------------------------------------------------------------------------
  // Decision rules
  // ---------------------------------------------------------------------------

  // A slot's status comes from its decision or from a read after its
  // verdict, never from both, and a decision taken by the merge in its own
  // cycle is that of the codeword being merged.
  assert property (@(posedge clk) disable iff (!rst_n) !(decision_here && status_issue))
    else $error("decision and status read of slot %0d together", list_slot);

  assert property (@(posedge clk) disable iff (!rst_n)
                   merge_take_status && !mailbox_valid |-> decision_slot == merge_slot)
    else $error("decision of slot %0d merged into slot %0d", decision_slot, merge_slot);
`endif

  // ---------------------------------------------------------------------------
  // Counter event, first beat accepted
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      codeword_event  <= 1'b0;
      codeword_status <= '0;
    end else begin
      codeword_event <= out_valid && out_ready && out_sop;
      if (out_valid && out_ready && out_sop)
        codeword_status <= out_status;
    end

endmodule
