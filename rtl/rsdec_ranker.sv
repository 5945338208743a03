// ---------------------------------------------------------------------------
// rsdec_ranker.sv  Sorted list of the 16 least reliable positions
// ---------------------------------------------------------------------------

module rsdec_ranker
  import rsdec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    beat_valid,
  input  logic                    beat_first,
  input  logic                    beat_last,
  input  logic [5:0]              beat_index,
  input  logic [15:0]             beat_rel,

  output logic [RANKED-1:0][7:0]  ranked_positions,
  output logic [RANKED-1:0][3:0]  ranked_rels
);

  // ---------------------------------------------------------------------------
  // Stable sort of the four new symbols
  // ---------------------------------------------------------------------------

  logic [3:0][3:0] new_rel;
  logic [3:0][1:0] new_rank;
  logic [3:0][3:0] sorted_rel_next;
  logic [3:0][1:0] sorted_lane_next;

  assign new_rel = beat_rel;

  // Rank among the four, ties to the lower lane
  always_comb
    for (int k = 0; k < 4; k++) begin
      new_rank[k] = 2'd0;
      for (int other = 0; other < 4; other++) begin
        if (other < k && new_rel[other] <= new_rel[k])
          new_rank[k] = new_rank[k] + 2'd1;
        if (other > k && new_rel[other] < new_rel[k])
          new_rank[k] = new_rank[k] + 2'd1;
      end
    end

  always_comb
    for (int m = 0; m < 4; m++) begin
      sorted_rel_next[m]  = 4'd0;
      sorted_lane_next[m] = 2'd0;
      for (int k = 0; k < 4; k++)
        if (new_rank[k] == 2'(m)) begin
          sorted_rel_next[m]  = sorted_rel_next[m]  | new_rel[k];
          sorted_lane_next[m] = sorted_lane_next[m] | 2'(k);
        end
    end

  // Sort stage registers
  logic            sort_clk;
  logic            sorted_valid;
  logic            sorted_first;
  logic            sorted_last;
  logic [5:0]      sorted_index;
  logic [3:0][3:0] sorted_rel;
  logic [3:0][1:0] sorted_lane;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sorted_valid <= 1'b0;
      sorted_first <= 1'b0;
      sorted_last  <= 1'b0;
    end else begin
      sorted_valid <= beat_valid;
      sorted_first <= beat_first;
      sorted_last  <= beat_last;
    end

  rsdec_clock_gate u_sort_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (sort_clk)
  );

  always_ff @(posedge sort_clk or negedge rst_n)
    if (!rst_n) begin
      sorted_index <= '0;
      sorted_rel   <= '0;
      sorted_lane  <= '0;
    end else begin
      sorted_index <= beat_index;
      sorted_rel   <= sorted_rel_next;
      sorted_lane  <= sorted_lane_next;
    end

  // ---------------------------------------------------------------------------
  // Merge into the running list
  // ---------------------------------------------------------------------------

  logic [RANKED-1:0][7:0] list_positions;
  logic [RANKED-1:0][3:0] list_rels;
  logic [2:0]             list_beats;
  logic [RANKED-1:0]      list_valid;
  logic [3:0][RANKED-1:0] new_first;
  logic [RANKED-1:0][7:0] merged_positions;
  logic [RANKED-1:0][3:0] merged_rels;
  logic [2:0]             merged_beats;

  // Occupied entries, four per merged beat
  always_comb
    for (int j = 0; j < RANKED; j++)
      list_valid[j] = !sorted_first && 3'(j / 4) < list_beats;

  // New symbol m goes ahead of entry j only on a strictly lower code,
  // because every entry already listed arrived earlier.
  always_comb
    for (int m = 0; m < 4; m++)
      for (int j = 0; j < RANKED; j++)
        new_first[m][j] = !list_valid[j] || sorted_rel[m] < list_rels[j];

  // Both sequences are sorted, so each flag row is a thermometer code and
  // every output place is picked by two neighbouring flags.
  always_comb
    for (int i = 0; i < RANKED; i++) begin
      merged_positions[i] = 8'd0;
      merged_rels[i]      = 4'd0;

      for (int shift = 0; shift <= 4; shift++)
        if (i - shift >= 0) begin
          if ((shift == 0 || new_first[shift - 1][i - shift])
              && (shift == 4 || !new_first[shift][i - shift])) begin
            merged_positions[i] = merged_positions[i] | list_positions[i - shift];
            merged_rels[i]      = merged_rels[i]      | list_rels[i - shift];
          end
        end

      for (int m = 0; m < 4; m++)
        if (i - m >= 0) begin
          if ((i - m == 0 || !new_first[m][i - m - 1]) && new_first[m][i - m]) begin
            merged_positions[i] = merged_positions[i] | {sorted_index, sorted_lane[m]};
            merged_rels[i]      = merged_rels[i]      | sorted_rel[m];
          end
        end
    end

  assign merged_beats = sorted_first ? 3'd1 : list_beats + 3'(list_beats != 3'd4);

  // List registers
  logic list_clk;

  rsdec_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (sorted_valid),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n)
    if (!rst_n) begin
      list_positions <= '0;
      list_rels      <= '0;
      list_beats     <= '0;
    end else begin
      list_positions <= merged_positions;
      list_rels      <= merged_rels;
      list_beats     <= merged_beats;
    end

  // Result of the last beat
  logic result_clk;

  rsdec_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sorted_valid & sorted_last),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n)
    if (!rst_n) begin
      ranked_positions <= '0;
      ranked_rels      <= '0;
    end else begin
      ranked_positions <= merged_positions;
      ranked_rels      <= merged_rels;
    end

endmodule
