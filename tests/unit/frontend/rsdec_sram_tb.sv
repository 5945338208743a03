// ---------------------------------------------------------------------------
// rsdec_sram_tb.sv  Memory wrappers with the kit's macro models
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rsdec_sram_tb;

  localparam int ACCESSES = 4000;

  logic clk = 1'b0;

  always #3.57 clk = ~clk;

  int passed = 0;
  int failed = 0;

  // ---------------------------------------------------------------------------
  // Devices
  // ---------------------------------------------------------------------------

  logic        data_write_enable = 1'b0;
  logic [7:0]  data_write_addr = '0;
  logic [31:0] data_write_data = '0;
  logic        data_read_enable = 1'b0;
  logic [7:0]  data_read_addr = '0;
  logic [31:0] data_read_data;

  logic        rel_write_enable = 1'b0;
  logic [7:0]  rel_write_addr = '0;
  logic [15:0] rel_write_data = '0;
  logic        rel_read_enable = 1'b0;
  logic [7:0]  rel_read_addr = '0;
  logic [15:0] rel_read_data;

  logic        list_enable = 1'b0;
  logic        list_write = 1'b0;
  logic [7:0]  list_addr = '0;
  logic [15:0] list_write_data = '0;
  logic [15:0] list_read_data;

  rsdec_sram_2p_256x32 u_data (
    .clk          (clk),
    .write_enable (data_write_enable),
    .write_addr   (data_write_addr),
    .write_data   (data_write_data),
    .read_enable  (data_read_enable),
    .read_addr    (data_read_addr),
    .read_data    (data_read_data)
  );

  rsdec_sram_2p_256x16 u_rel (
    .clk          (clk),
    .write_enable (rel_write_enable),
    .write_addr   (rel_write_addr),
    .write_data   (rel_write_data),
    .read_enable  (rel_read_enable),
    .read_addr    (rel_read_addr),
    .read_data    (rel_read_data)
  );

  rsdec_sram_1p_256x16 u_list (
    .clk        (clk),
    .enable     (list_enable),
    .write      (list_write),
    .addr       (list_addr),
    .write_data (list_write_data),
    .read_data  (list_read_data)
  );

  // ---------------------------------------------------------------------------
  // Reference contents and read checks two cycles after each request
  // ---------------------------------------------------------------------------

  logic [31:0] data_model [256];
  logic [15:0] rel_model  [256];
  logic [15:0] list_model [256];
  logic [31:0] data_expected [3];
  logic [15:0] rel_expected  [3];
  logic [15:0] list_expected [3];
  logic [2:0]  data_due = '0;
  logic [2:0]  rel_due = '0;
  logic [2:0]  list_due = '0;

  task automatic compare(input string name, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (failed < 6)
        $display("MISMATCH %s got %h expected %h", name, got, want);
    end
  endtask

  // Requests are sampled on the rising edge, so the model follows there.
  always @(posedge clk) begin
    data_due <= {data_due[1:0], data_read_enable};
    rel_due  <= {rel_due[1:0], rel_read_enable};
    list_due <= {list_due[1:0], list_enable && !list_write};
    data_expected[0] <= data_model[data_read_addr];
    rel_expected[0]  <= rel_model[rel_read_addr];
    list_expected[0] <= list_model[list_addr];
    data_expected[1] <= data_expected[0];
    rel_expected[1]  <= rel_expected[0];
    list_expected[1] <= list_expected[0];
    if (data_write_enable)
      data_model[data_write_addr] <= data_write_data;
    if (rel_write_enable)
      rel_model[rel_write_addr] <= rel_write_data;
    if (list_enable && list_write)
      list_model[list_addr] <= list_write_data;
  end

  always @(negedge clk) begin
    if (data_due[1])
      compare("data", data_read_data, data_expected[1]);
    if (rel_due[1])
      compare("rel", {16'd0, rel_read_data}, {16'd0, rel_expected[1]});
    if (list_due[1])
      compare("list", {16'd0, list_read_data}, {16'd0, list_expected[1]});
  end

  // ---------------------------------------------------------------------------
  // Stimulus, driven on the falling edge
  // ---------------------------------------------------------------------------

  initial begin
    // Fill every word first, so that no read returns an unwritten word
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      data_write_enable = 1'b1;
      data_write_addr   = 8'(address);
      data_write_data   = $urandom;
      rel_write_enable  = 1'b1;
      rel_write_addr    = 8'(address);
      rel_write_data    = 16'($urandom);
      list_enable       = 1'b1;
      list_write        = 1'b1;
      list_addr         = 8'(address);
      list_write_data   = 16'($urandom);
    end

    // Mixed traffic, never reading and writing one word in the same cycle
    repeat (ACCESSES) begin
      logic [7:0] write_address;
      logic [7:0] read_address;

      @(negedge clk);
      write_address = 8'($urandom);
      read_address  = 8'($urandom);
      if (read_address == write_address)
        read_address = write_address + 8'd1;
      data_write_enable = 1'($urandom);
      data_write_addr   = write_address;
      data_write_data   = $urandom;
      data_read_enable  = 1'($urandom);
      data_read_addr    = read_address;
      rel_write_enable  = 1'($urandom);
      rel_write_addr    = write_address;
      rel_write_data    = 16'($urandom);
      rel_read_enable   = 1'($urandom);
      rel_read_addr     = read_address;
      list_enable       = 1'($urandom);
      list_write        = 1'($urandom);
      list_addr         = 8'($urandom);
      list_write_data   = 16'($urandom);
    end

    @(negedge clk);
    data_write_enable = 1'b0;
    data_read_enable  = 1'b0;
    rel_write_enable  = 1'b0;
    rel_read_enable   = 1'b0;
    list_enable       = 1'b0;
    repeat (4) @(negedge clk);

    $display("rsdec_sram_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed < ACCESSES)
      $fatal(1, "rsdec_sram_tb failed");
    $finish;
  end

endmodule
