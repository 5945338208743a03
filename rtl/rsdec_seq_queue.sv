// ---------------------------------------------------------------------------
// rsdec_seq_queue.sv  Two-entry trial queue to the Chien unit
// ---------------------------------------------------------------------------

module rsdec_seq_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             insert,
  input  logic             insert_ctx,
  input  logic [WIDTH-1:0] insert_entry,
  input  logic             oldest,
  input  logic             pop,
  input  logic             drop,
  input  logic             drop_ctx,

  output logic             head_valid,
  output logic             head_ctx,
  output logic [WIDTH-1:0] head_entry,
  output logic [1:0]       count,
  output logic [1:0][1:0]  ctx_count
);

  // Entries stay in the slot they were written to, and a head pointer
  // gives their order. The insert, which comes late in the cycle, then
  // drives only the two slot clock gates and no wide data select. The
  // pointer is held once more for each slice of the entry, so that no
  // flop drives the select of the whole width.
  localparam int SLICES      = 8;
  localparam int SLICE_WIDTH = (WIDTH + SLICES - 1) / SLICES;

  logic [1:0]             valid;
  logic [1:0]             ctx;
  logic [1:0][WIDTH-1:0]  entry;
  logic                   head;
  logic [SLICES-1:0]      head_slice;

  // ---------------------------------------------------------------------------
  // Removal
  // ---------------------------------------------------------------------------

  logic keep_head;
  logic keep_tail;

  assign keep_head = valid[head] && !pop && !(drop && ctx[head] == drop_ctx);
  assign keep_tail = valid[!head] && !(drop && ctx[!head] == drop_ctx);

  // ---------------------------------------------------------------------------
  // Insertion
  // ---------------------------------------------------------------------------

  logic target;
  logic head_next;

  // The new entry takes the slot not kept, slot head when none is kept.
  // With both kept the queue is full and nothing is inserted.
  assign target = head ^ keep_head;

  // An entry of the oldest codeword goes ahead of one of the younger, so
  // that the head always belongs to the oldest codeword when it has one.
  // The pop comes late from the Chien unit, so the next head is formed for
  // both of its values and the pop only selects one.
  logic [1:0] head_after;

  for (genvar p = 0; p < 2; p++) begin : g_head_after
    logic kept;
    logic left;
    logic left_slot;
    logic ahead;

    assign kept      = valid[head] && p == 0 && !(drop && ctx[head] == drop_ctx);
    assign left      = kept | keep_tail;
    assign left_slot = kept ? head : !head;
    assign ahead     = insert && left && !(kept && keep_tail)
                    && insert_ctx == oldest && ctx[left_slot] != oldest;

    assign head_after[p] = kept && keep_tail ? head
                         : left && !ahead    ? left_slot
                         : insert            ? head ^ kept
                         :                     head;
  end

  assign head_next = head_after[pop];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    rsdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert && target == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n)
      if (!rst_n)
        stored <= '0;
      else
        stored <= insert_entry;

    assign entry[e] = stored;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid      <= '0;
      ctx        <= '0;
      head       <= 1'b0;
      head_slice <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        valid[e] <= (keep_head && head == 1'(e)) || (keep_tail && head != 1'(e))
                 || (insert && target == 1'(e));
        if (insert && target == 1'(e))
          ctx[e] <= insert_ctx;
      end
      head       <= head_next;
      head_slice <= {SLICES{head_next}};
    end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign head_valid = valid[head];
  assign head_ctx   = ctx[head];
  assign count      = {1'b0, valid[0]} + {1'b0, valid[1]};

  for (genvar b = 0; b < WIDTH; b++) begin : g_head_bit
    assign head_entry[b] = entry[head_slice[b / SLICE_WIDTH]][b];
  end

  for (genvar c = 0; c < 2; c++) begin : g_count
    assign ctx_count[c] = {1'b0, valid[0] && ctx[0] == 1'(c)}
                        + {1'b0, valid[1] && ctx[1] == 1'(c)};
  end

endmodule
