diff -ruN a/tb/rsdec_tb.sv b/tb/rsdec_tb.sv
--- a/tb/rsdec_tb.sv
+++ b/tb/rsdec_tb.sv
@@ -29,6 +29,7 @@
 
   localparam logic [31:0] CONTROL_RESET  = 32'h0000_0081;
   localparam logic [31:0] CONTROL_MASK   = 32'h0000_0FF1;
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
 
   localparam int RESERVE_COUNT = 5;
   localparam int RESERVE_LINES = 4096;
@@ -605,17 +606,40 @@
   longint      framing_total     = 0;
   bit          symbols_known     = 1'b1;
 
+  // Framing state of the accepted beats, for the runs of discarded beats
+  bit          receive_open      = 1'b0;
+  int          receive_count     = 0;
+  bit          receive_discard   = 1'b0;
+  longint      discarded_total   = 0;
+
   function automatic void flush_expectations();
     expectations.delete();
-    head_beat     = 0;
-    head_seen     = 1'b0;
-    head_primary  = 1'b1;
-    head_other    = 1'b1;
-    decoded_total = 0;
-    failed_total  = 0;
-    symbols_total = 0;
-    framing_total = 0;
-    symbols_known = 1'b1;
+    head_beat       = 0;
+    head_seen       = 1'b0;
+    head_primary    = 1'b1;
+    head_other      = 1'b1;
+    decoded_total   = 0;
+    failed_total    = 0;
+    symbols_total   = 0;
+    framing_total   = 0;
+    symbols_known   = 1'b1;
+    discarded_total = 0;
+  endfunction
+
+  function automatic void track_framing(input logic sop, input logic eop);
+    if (sop === 1'b1) begin
+      receive_open    = 1'b1;
+      receive_count   = 0;
+      receive_discard = 1'b0;
+    end else if (!receive_open) begin
+      if (!receive_discard)
+        discarded_total++;
+      receive_discard = 1'b1;
+      return;
+    end
+    receive_count++;
+    if (eop === 1'b1 || receive_count == BEATS)
+      receive_open = 1'b0;
   endfunction
 
   task automatic take_beat(input logic [67:0] seen);
@@ -637,9 +661,10 @@
     // Count codewords as their first beat leaves
     if (head_beat == 0) begin
       head_status = head_primary ? primary[63:48] : other[63:48];
+      // A framing error counts in FRAMING alone
       if (head_status[0])
         decoded_total++;
-      else
+      else if (!head_status[1])
         failed_total++;
       symbols_total += head_status[10:6];
       if (head_status[1])
@@ -672,8 +697,10 @@
         fail("out_valid is not low while the core is in reset");
       if (in_ready !== 1'b0)
         fail("in_ready is not low while the core is in reset");
-      release_edges = 0;
-      hold_previous = 1'b0;
+      release_edges   = 0;
+      hold_previous   = 1'b0;
+      receive_open    = 1'b0;
+      receive_discard = 1'b0;
     end else begin
       if (out_valid !== 1'b0 && out_valid !== 1'b1)
         fail("out_valid is unknown");
@@ -695,6 +722,7 @@
         idle_accept = 0;
         if (in_sop === 1'b1)
           start_cycles.push_back(cycle);
+        track_framing(in_sop, in_eop);
       end
 
       // Output held under backpressure
@@ -916,7 +944,7 @@
     apb_read(ADDRESS_ID, identity, error);
     if (error)
       fail("read of ID ended with apb_slverr");
-    if (identity[31:16] !== 16'h5244 || identity[15:9] !== 7'd0)
+    if (identity[31:16] !== 16'h5244 || identity[15:12] !== METAL_REVISION || identity[11:9] !== 3'd0)
       fail($sformatf("ID reads %h", identity));
     final_revision  = identity[8];
     roots_per_cycle = int'(identity[7:0]);
@@ -2095,6 +2123,248 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Counters and ID
+  // ---------------------------------------------------------------------------
+  localparam int COUNT_ID      = 0;
+  localparam int COUNT_DECODED = 1;
+  localparam int COUNT_FAILED  = 2;
+  localparam int COUNT_SYMBOLS = 3;
+  localparam int COUNT_FRAMING = 4;
+
+  logic [31:0] model_values [5];
+
+  // A group starts at an in_sop with no codeword open and runs to the next such beat
+  int group_start[$];
+  int group_length[$];
+  int group_first[$];
+  int group_codewords[$];
+
+  task automatic find_groups();
+    bit open;
+    int count;
+    int closed;
+    open   = 1'b0;
+    count  = 0;
+    closed = 0;
+    group_start.delete();
+    group_length.delete();
+    group_first.delete();
+    group_codewords.delete();
+    for (int line = 0; line < input_count; line++) begin
+      if (input_lines[line][49] && !open) begin
+        if (group_start.size() > 0) begin
+          group_length.push_back(line - group_start[$]);
+          group_codewords.push_back(closed - group_first[$]);
+        end
+        group_start.push_back(line);
+        group_first.push_back(closed);
+      end
+      if (group_start.size() == 0)
+        fail($sformatf("%s does not begin with in_sop", set_name));
+
+      if (input_lines[line][49]) begin
+        if (open)
+          closed++;
+        open  = 1'b1;
+        count = 0;
+      end
+      if (open) begin
+        count++;
+        if (input_lines[line][48] || count == BEATS) begin
+          open = 1'b0;
+          closed++;
+        end
+      end
+    end
+    if (open)
+      fail($sformatf("%s ends with a codeword open", set_name));
+    group_length.push_back(input_count - group_start[$]);
+    group_codewords.push_back(closed - group_first[$]);
+    if (closed != codeword_count)
+      fail($sformatf("%s: the input closes %0d codewords, the expected file holds %0d", set_name, closed,
+                     codeword_count));
+  endtask
+
+  task automatic load_counter_set();
+    string path;
+    load_set_from("eco/cases2/", "counters", "counters", 0, 1'b0);
+    find_groups();
+    path = {"eco/cases2/", final_revision ? "final_" : "", "counters.counts.hex"};
+    foreach (model_values[i])
+      model_values[i] = 'x;
+    $readmemh(path, model_values);
+    foreach (model_values[i])
+      if ($isunknown(model_values[i]))
+        fail($sformatf("%s holds fewer than 5 values", path));
+    $display("set %s: %0d groups", set_name, group_start.size());
+  endtask
+
+  // The codewords of a group are expected once its first beat is due
+  task automatic send_group(input int group, output bit aborted);
+    int idle;
+    aborted = 1'b0;
+    for (int codeword = 0; codeword < group_codewords[group]; codeword++)
+      expectations.push_back(make_expectation(group_first[group] + codeword));
+    for (int line = 0; line < group_length[group]; line++) begin
+      driver_beat = line;
+      idle = random_gap();
+      if (line == 0 && $realtime == release_time)
+        idle = 0;
+      if (idle > 0) begin
+        drive_idle(idle, aborted);
+        if (aborted)
+          return;
+      end
+      drive_beat(input_lines[group_start[group] + line], aborted);
+      if (aborted)
+        return;
+    end
+    driver_beat = -1;
+  endtask
+
+  task automatic group_traffic(input int first);
+    int next;
+    bit aborted;
+    next = first;
+    background_done = 1'b0;
+    while (background_run) begin
+      send_group(next % group_start.size(), aborted);
+      next++;
+    end
+    background_done = 1'b1;
+  endtask
+
+  task automatic start_groups(input int first);
+    background_run = 1'b1;
+    fork
+      group_traffic(first);
+    join_none
+  endtask
+
+  function automatic longint counter_total(input logic [7:0] address);
+    case (address)
+      ADDRESS_DECODED: return decoded_total;
+      ADDRESS_FAILED:  return failed_total;
+      ADDRESS_SYMBOLS: return symbols_total;
+      default:         return framing_total + discarded_total;
+    endcase
+  endfunction
+
+  // Under traffic a read lies between the total at its end and the total at
+  // its start less two, since the bench counts at the transfer edge and the
+  // block a few cycles later. With now set the setup cycle starts at once.
+  task automatic read_in_flight(input logic [7:0] address, input string name, input bit now);
+    longint      low;
+    logic [31:0] data;
+    logic        error;
+    low = counter_total(address);
+    apb_transfer(1'b0, address, '0, now, data, error);
+    if (error)
+      fail($sformatf("read of %s under traffic ended with apb_slverr", name));
+    if (longint'(data) + 2 < low || longint'(data) > counter_total(address))
+      fail($sformatf("%s reads %0d under traffic, expected %0d to %0d", name, data, low - 2,
+                     counter_total(address)));
+  endtask
+
+  task automatic check_identity(input string when);
+    expect_read(ADDRESS_ID, model_values[COUNT_ID], {"ID ", when});
+  endtask
+
+  task automatic test_counters();
+    string       revision;
+    logic [31:0] data;
+    logic        error;
+    bit          aborted;
+    if (!$value$plusargs("revision=%s", revision) || (revision != "base" && revision != "final"))
+      fail("test=counters needs +revision=base or +revision=final");
+    if (final_revision != (revision == "final"))
+      fail($sformatf("ID gives the %0s revision, the run is for the %0s one", final_revision ? "final" : "base",
+                     revision));
+    load_counter_set();
+    check_identity("at start");
+
+    // Whole set in order from cleared counters, against the model's counts
+    pulse_core_reset(1'b0);
+    traffic(0, 1, READY_ALWAYS, 100);
+    for (int group = 0; group < group_start.size(); group++)
+      send_group(group, aborted);
+    input_idle();
+    wait_drain(STALL_LIMIT, {set_name, " in order"});
+    if (decoded_total != model_values[COUNT_DECODED] || failed_total != model_values[COUNT_FAILED]
+        || symbols_total != model_values[COUNT_SYMBOLS]
+        || framing_total + discarded_total != model_values[COUNT_FRAMING])
+      fail($sformatf("%s: the bench counts %0d %0d %0d %0d, the model %0d %0d %0d %0d", set_name, decoded_total,
+                     failed_total, symbols_total, framing_total + discarded_total, model_values[COUNT_DECODED],
+                     model_values[COUNT_FAILED], model_values[COUNT_SYMBOLS], model_values[COUNT_FRAMING]));
+    check_counters(discarded_total);
+    check_identity("after the set");
+
+    // Core reset alone in traffic, and a counter read as it is released
+    traffic(10, 4, READY_RANDOM, 80);
+    start_groups(3);
+    wait_output(5);
+    read_in_flight(ADDRESS_FAILED, "FAILED", 1'b0);
+    while (driver_beat < 10 || driver_beat > 50)
+      @(posedge clk);
+    @(posedge clk);
+    #(clock_period_ns * 0.37);
+    rst_n = 1'b0;
+    flush_expectations();
+    check_identity("during rst_n");
+    wait_status(32'h1, 32'h0, "core_ready low during rst_n");
+    expect_error(1'b0, ADDRESS_FAILED, "FAILED during rst_n");
+    @(posedge clk);
+    #(clock_period_ns * 0.61);
+    rst_n = 1'b1;
+    apb_transfer(1'b0, ADDRESS_FAILED, '0, 1'b1, data, error);
+    if (!error && data !== 32'd0)
+      fail($sformatf("FAILED reads %h just after rst_n release", data));
+    wait_status(32'h3, 32'h1, "core_ready after rst_n");
+    wait_output(8);
+    stop_background("counter set after rst_n");
+    check_counters(discarded_total);
+    check_identity("after rst_n");
+
+    // Pass-through reset alone in traffic
+    start_groups(6);
+    wait_output(4);
+    @(posedge pt_clk);
+    #(PT_PERIOD_NS * 0.53);
+    pt_rst_n = 1'b0;
+    repeat (6) @(posedge pt_clk);
+    #(PT_PERIOD_NS * 0.21);
+    pt_rst_n = 1'b1;
+    read_in_flight(ADDRESS_FAILED, "FAILED after pt_rst_n release", 1'b1);
+    read_in_flight(ADDRESS_FRAMING, "FRAMING after pt_rst_n release", 1'b0);
+    wait_output(6);
+    stop_background("counter set after pt_rst_n");
+    check_counters(discarded_total);
+    check_identity("after pt_rst_n");
+
+    // APB reset alone in traffic, counters kept
+    start_groups(9);
+    wait_output(4);
+    @(posedge pclk);
+    #(APB_PERIOD_NS * 0.41);
+    presetn = 1'b0;
+    repeat (8) @(posedge pclk);
+    #(APB_PERIOD_NS * 0.29);
+    presetn = 1'b1;
+    apb_transfer(1'b0, ADDRESS_ID, '0, 1'b1, data, error);
+    if (error || data !== model_values[COUNT_ID])
+      fail($sformatf("ID reads %h (slverr %b) just after presetn release, expected %h", data, error,
+                     model_values[COUNT_ID]));
+    wait_status(32'h3, 32'h1, "the reset configuration taken after presetn");
+    read_in_flight(ADDRESS_FAILED, "FAILED after presetn", 1'b0);
+    read_in_flight(ADDRESS_FRAMING, "FRAMING after presetn", 1'b0);
+    wait_output(6);
+    stop_background("counter set after presetn");
+    traffic(0, 1, READY_ALWAYS, 100);
+    check_counters(discarded_total);
+    expect_read(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after presetn");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection
   // ---------------------------------------------------------------------------
   task automatic run_test(input string name);
@@ -2112,6 +2382,7 @@
       "workload":    test_workload();
       "latency":     test_latency();
       "reserve":     test_reserve();
+      "counters":    test_counters();
       default:       fail($sformatf("unknown test %s", name));
     endcase
   endtask
