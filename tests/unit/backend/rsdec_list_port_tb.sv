// ---------------------------------------------------------------------------
// rsdec_list_port_tb.sv  List arbiter priority and read order test
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rsdec_list_port_tb;

  localparam int CYCLES     = 20000;
  localparam int FILL_WORDS = 512;

  // Requester order is also the priority order
  localparam int OUT   = 0;
  localparam int CHIEN = 1;
  localparam int SEQ   = 2;
  localparam int DESC  = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.57 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Requesters
  // ---------------------------------------------------------------------------

  logic [3:0]       valid = '0;
  logic [3:0]       ready;
  logic [3:0]       macro = '0;
  logic [3:0][7:0]  addr = '0;
  logic [3:0][15:0] data = '0;
  logic             out_data_valid;
  logic [15:0]      out_data;
  logic             seq_data_valid;
  logic [15:0]      seq_data;

  logic [1:0]       list_enable;
  logic [1:0]       list_write;
  logic [1:0][7:0]  list_addr;
  logic [1:0][15:0] list_write_data;
  logic [1:0][15:0] list_read_data;

  rsdec_list_port u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .out_rd_valid      (valid[OUT]),
    .out_rd_ready      (ready[OUT]),
    .out_rd_macro      (macro[OUT]),
    .out_rd_addr       (addr[OUT]),
    .out_rd_data_valid (out_data_valid),
    .out_rd_data       (out_data),
    .chien_wr_valid    (valid[CHIEN]),
    .chien_wr_ready    (ready[CHIEN]),
    .chien_wr_macro    (macro[CHIEN]),
    .chien_wr_addr     (addr[CHIEN]),
    .chien_wr_data     (data[CHIEN]),
    .seq_rd_valid      (valid[SEQ]),
    .seq_rd_ready      (ready[SEQ]),
    .seq_rd_macro      (macro[SEQ]),
    .seq_rd_addr       (addr[SEQ]),
    .seq_rd_data_valid (seq_data_valid),
    .seq_rd_data       (seq_data),
    .desc_wr_valid     (valid[DESC]),
    .desc_wr_ready     (ready[DESC]),
    .desc_wr_macro     (macro[DESC]),
    .desc_wr_addr      (addr[DESC]),
    .desc_wr_data      (data[DESC]),
    .list_enable       (list_enable),
    .list_write        (list_write),
    .list_addr         (list_addr),
    .list_write_data   (list_write_data),
    .list_read_data    (list_read_data)
  );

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
  // Reference
  // ---------------------------------------------------------------------------

  logic [15:0] memory [2][256];
  logic [15:0] out_expected [$];
  logic [15:0] seq_expected [$];
  int          out_due [$];
  int          seq_due [$];
  int          cycle = 0;
  int          errors = 0;
  int          grants [4];
  int          contested = 0;
  int          both_macros = 0;
  bit          filling = 1'b1;
  int          fill_count = 0;
  int          load = 50;

  function automatic logic [3:0] expected_ready();
    logic [3:0] result;
    logic [1:0] taken;
    result = '0;
    taken  = '0;
    for (int r = 0; r < 4; r++)
      if (valid[r] && !taken[macro[r]]) begin
        result[r]        = 1'b1;
        taken[macro[r]]  = 1'b1;
      end
    return result;
  endfunction

  always @(posedge clk) begin
    logic [3:0] want;
    if (rst_n) begin
      cycle <= cycle + 1;
      want = expected_ready();
      if (ready !== want) begin
        errors++;
        if (errors < 10)
          $display("cycle %0d: ready %b, expected %b (valid %b macro %b)",
                   cycle, ready, want, valid, macro);
      end
      if ($countones(valid & ~want) != 0)
        contested++;
      if (want[OUT] + want[CHIEN] + want[SEQ] + want[DESC] == 2)
        both_macros++;

      // Read returns
      if (out_data_valid !== (out_due.size() != 0 && out_due[0] == cycle)) begin
        errors++;
        $display("cycle %0d: output data_valid %b out of step", cycle, out_data_valid);
      end else if (out_data_valid) begin
        if (out_data !== out_expected[0]) begin
          errors++;
          $display("cycle %0d: output read %h, expected %h", cycle, out_data, out_expected[0]);
        end
        void'(out_expected.pop_front());
        void'(out_due.pop_front());
      end
      if (seq_data_valid !== (seq_due.size() != 0 && seq_due[0] == cycle)) begin
        errors++;
        $display("cycle %0d: sequencer data_valid %b out of step", cycle, seq_data_valid);
      end else if (seq_data_valid) begin
        if (seq_data !== seq_expected[0]) begin
          errors++;
          $display("cycle %0d: sequencer read %h, expected %h", cycle, seq_data, seq_expected[0]);
        end
        void'(seq_expected.pop_front());
        void'(seq_due.pop_front());
      end

      // Accepted requests, reads before writes of the same edge
      for (int r = 0; r < 4; r++)
        if (valid[r] && want[r]) begin
          grants[r]++;
          if (r == OUT) begin
            out_expected.push_back(memory[macro[r]][addr[r]]);
            out_due.push_back(cycle + 2);
          end else if (r == SEQ) begin
            seq_expected.push_back(memory[macro[r]][addr[r]]);
            seq_due.push_back(cycle + 2);
          end
        end
      for (int r = 0; r < 4; r++)
        if (valid[r] && want[r] && (r == CHIEN || r == DESC))
          memory[macro[r]][addr[r]] = data[r];
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus: a request holds until it is accepted
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    logic [3:0] want;
    want = expected_ready();
    if (rst_n)
      for (int r = 0; r < 4; r++)
        if (!valid[r] || want[r]) begin
          if (filling) begin
            valid[r] <= (r == DESC) && fill_count < FILL_WORDS;
            macro[r] <= fill_count[8];
            addr[r]  <= fill_count[7:0];
            data[r]  <= 16'($urandom);
            if (r == DESC && fill_count < FILL_WORDS)
              fill_count <= fill_count + 1;
          end else begin
            valid[r] <= $urandom_range(99) < load;
            macro[r] <= 1'($urandom);
            addr[r]  <= 8'($urandom);
            data[r]  <= 16'($urandom);
          end
        end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (fill_count == FILL_WORDS && !valid[DESC]);
    @(posedge clk);
    filling = 1'b0;
    repeat (CYCLES / 2) @(posedge clk);
    load = 95;
    repeat (CYCLES / 2) @(posedge clk);
    load = 0;
    repeat (8) @(posedge clk);
    if (out_due.size() != 0 || seq_due.size() != 0) begin
      errors++;
      $display("reads still outstanding at the end");
    end
    $display("grants: output %0d chien %0d sequencer %0d descriptor %0d",
             grants[OUT], grants[CHIEN], grants[SEQ], grants[DESC]);
    $display("contested cycles %0d, cycles with both macros granted %0d", contested, both_macros);
    if (errors == 0 && contested > 1000 && both_macros > 1000)
      $display("LIST PORT PASS");
    else
      $error("LIST PORT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
