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

  logic [1:0]             valid;
  logic [1:0]             ctx;
  logic [1:0][WIDTH-1:0]  entry;

  // ---------------------------------------------------------------------------
  // Removal
  // ---------------------------------------------------------------------------

  logic keep0;
  logic keep1;
  logic first_ctx;
  logic remaining;
  logic front;

  assign keep0 = valid[0] && !pop && !(drop && ctx[0] == drop_ctx);
  assign keep1 = valid[1] && !(drop && ctx[1] == drop_ctx);

  assign remaining = keep0 | keep1;
  assign first_ctx = keep0 ? ctx[0] : ctx[1];

  // ---------------------------------------------------------------------------
  // Insertion
  // ---------------------------------------------------------------------------

  // An entry of the oldest codeword goes ahead of one of the younger, so
  // that the head always belongs to the oldest codeword when it has one.
  assign front = insert && remaining && !(keep0 && keep1)
              && insert_ctx == oldest && first_ctx != oldest;

  logic       write0;
  logic       write1;
  logic       new0;
  logic       new1;

  // Entry 0 takes the new entry or moves up entry 1; entry 1 takes the new
  // entry or moves down entry 0.
  assign new0   = insert && (!remaining || front);
  assign new1   = insert && remaining && !front && !(keep0 && keep1);
  assign write0 = new0 || (!keep0 && keep1);
  assign write1 = new1 || (front && keep0);

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    rsdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (e == 0 ? write0 : write1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n)
      if (!rst_n)
        entry[e] <= '0;
      else if (e == 0 ? new0 : new1)
        entry[e] <= insert_entry;
      else
        entry[e] <= entry[1 - e];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid <= '0;
      ctx   <= '0;
    end else begin
      valid[0] <= new0 || remaining;
      valid[1] <= (remaining && insert) || (keep0 && keep1);
      if (new0)
        ctx[0] <= insert_ctx;
      else if (!keep0 && keep1)
        ctx[0] <= ctx[1];
      if (new1)
        ctx[1] <= insert_ctx;
      else if (front && keep0)
        ctx[1] <= ctx[0];
    end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign head_valid = valid[0];
  assign head_ctx   = ctx[0];
  assign head_entry = entry[0];
  assign count      = {1'b0, valid[0]} + {1'b0, valid[1]};

  for (genvar c = 0; c < 2; c++) begin : g_count
    assign ctx_count[c] = {1'b0, valid[0] && ctx[0] == 1'(c)}
                        + {1'b0, valid[1] && ctx[1] == 1'(c)};
  end

endmodule
