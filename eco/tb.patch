diff -ruN a/tb/rsdec_tb.sv b/tb/rsdec_tb.sv
--- a/tb/rsdec_tb.sv
+++ b/tb/rsdec_tb.sv
@@ -28,7 +28,11 @@
   localparam logic [7:0] ADDRESS_FRAMING = 8'h1C;
 
   localparam logic [31:0] CONTROL_RESET  = 32'h0000_0081;
-  localparam logic [31:0] CONTROL_MASK   = 32'h0000_00F1;
+  localparam logic [31:0] CONTROL_MASK   = 32'h0000_0FF1;
+
+  localparam int RESERVE_COUNT = 5;
+  localparam int RESERVE_LINES = 4096;
+  localparam int RESERVE_VALUES [RESERVE_COUNT] = '{0, 1, 2, 8, 15};
 
   localparam real PT_PERIOD_NS  = 6.024;
   localparam real APB_PERIOD_NS = 20.0;
@@ -197,6 +201,11 @@
   bit           final_revision  = 1'b0;
   int           roots_per_cycle = 0;
 
+  // Expected outputs of the reserve set, one file per check reserve
+  int           set_reserve     = 0;
+  logic [67:0]  reserve_lines [RESERVE_COUNT][RESERVE_LINES];
+  bit           reserve_loaded [RESERVE_COUNT];
+
   localparam int SIDE_INPUT   = 0;
   localparam int SIDE_OUTPUT  = 1;
   localparam int SIDE_VARIANT = 2;
@@ -234,11 +243,20 @@
   endtask
 
   task automatic load_set(input string name, input bit framed);
+    load_set_from("tests/cases/", name, name, 0, framed);
+  endtask
+
+  // The expected file was made by the model for check reserve R = reserve
+  task automatic load_set_from(input string folder, input string name, input string output_name,
+                               input int reserve, input bit framed);
     string prefix;
     prefix = final_revision ? "final_" : "";
-    set_name = {prefix, name};
-    read_lines({"tests/cases/", set_name, ".in.hex"}, SIDE_INPUT, input_count);
-    read_lines({"tests/cases/", set_name, ".out.hex"}, SIDE_OUTPUT, output_count);
+    set_name    = {prefix, name};
+    set_reserve = reserve;
+    foreach (reserve_loaded[i])
+      reserve_loaded[i] = 1'b0;
+    read_lines({folder, set_name, ".in.hex"}, SIDE_INPUT, input_count);
+    read_lines({folder, prefix, output_name, ".out.hex"}, SIDE_OUTPUT, output_count);
     if (output_count % BEATS != 0)
       fail($sformatf("%s: %0d expected beats is no whole number of codewords", set_name, output_count));
     codeword_count = output_count / BEATS;
@@ -262,6 +280,8 @@
     bit either;
     bit other_detect;
     int other_last_trial;
+    int reserve;
+    int other_reserve;
   } expectation_t;
 
   expectation_t expectations[$];
@@ -271,6 +291,8 @@
   bit  next_either           = 1'b0;
   bit  next_other_detect     = 1'b0;
   int  next_other_last_trial = NO_LIMIT;
+  int  next_reserve          = 0;
+  int  next_other_reserve    = 0;
 
   function automatic expectation_t make_expectation(input int codeword);
     expectation_t entry;
@@ -280,6 +302,8 @@
     entry.either           = next_either;
     entry.other_detect     = next_other_detect;
     entry.other_last_trial = next_other_last_trial;
+    entry.reserve          = next_reserve;
+    entry.other_reserve    = next_other_reserve;
     return entry;
   endfunction
 
@@ -293,15 +317,33 @@
     return (zeros > 16) ? 5'd17 : 5'(zeros);
   endfunction
 
+  function automatic bit reserve_known(input int reserve);
+    if (reserve == set_reserve)
+      return 1'b1;
+    foreach (reserve_loaded[i])
+      if (reserve_loaded[i] && RESERVE_VALUES[i] == reserve)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic logic [67:0] reference_line(input int codeword, input int beat, input int reserve);
+    if (reserve == set_reserve)
+      return output_lines[codeword * BEATS + beat];
+    foreach (reserve_loaded[i])
+      if (reserve_loaded[i] && RESERVE_VALUES[i] == reserve)
+        return reserve_lines[i][codeword * BEATS + beat];
+    return {2'b11, 66'd0};
+  endfunction
+
   // A decoded codeword whose trial lies above last_trial fails, leaving data unchanged
   function automatic logic [67:0] expected_beat(input int codeword, input int beat, input bit detect,
-                                                input int last_trial);
+                                                input int last_trial, input int reserve);
     logic [67:0] line;
     logic [15:0] status;
     logic [4:0]  erasures;
     bit          cut;
-    line   = output_lines[codeword * BEATS + beat];
-    status = output_lines[codeword * BEATS][63:48];
+    line   = reference_line(codeword, beat, reserve);
+    status = reference_line(codeword, 0, reserve)[63:48];
     cut    = status[0] && (int'(status[5:2]) > last_trial);
     if (!detect && !cut)
       return line;
@@ -349,7 +391,7 @@
     if (count != output_count)
       fail($sformatf("%s holds %0d beats against %0d in %s", variant_name, count, output_count, set_name));
     for (int line = 0; line < count; line++) begin
-      expected = expected_beat(line / BEATS, line % BEATS, detect, last_trial);
+      expected = expected_beat(line / BEATS, line % BEATS, detect, last_trial, 0);
       if (!beat_matches(variant_lines[line], expected))
         fail($sformatf("%s codeword %0d beat %0d disagrees with the bench's configuration reading:%s", variant_name,
                        line / BEATS, line % BEATS, describe_mismatch(variant_lines[line], expected)));
@@ -443,6 +485,9 @@
 
   task automatic send_codeword(input int codeword, input int gap_beat, input int gap_length, output bit aborted);
     int idle;
+    if (!reserve_known(next_reserve) || (next_either && !reserve_known(next_other_reserve)))
+      fail($sformatf("%s has no expected output for check reserve %0d or %0d", set_name, next_reserve,
+                     next_other_reserve));
     expectations.push_back(make_expectation(codeword));
     for (int beat = 0; beat < BEATS; beat++) begin
       driver_beat = beat;
@@ -578,8 +623,9 @@
     logic [67:0]  primary;
     logic [67:0]  other;
     head    = expectations[0];
-    primary = expected_beat(head.codeword, head_beat, head.detect, head.last_trial);
-    other   = head.either ? expected_beat(head.codeword, head_beat, head.other_detect, head.other_last_trial)
+    primary = expected_beat(head.codeword, head_beat, head.detect, head.last_trial, head.reserve);
+    other   = head.either ? expected_beat(head.codeword, head_beat, head.other_detect, head.other_last_trial,
+                                          head.other_reserve)
                           : primary;
     head_primary = head_primary && beat_matches(seen, primary);
     head_other   = head_other && beat_matches(seen, other);
@@ -835,6 +881,7 @@
     wait_status(32'h3, 32'h1, "core_ready with no configuration pending");
     next_detect     = !value[0];
     next_last_trial = int'(value[7:4]);
+    next_reserve    = int'(value[11:8]);
   endtask
 
   task automatic check_counters(input longint framing_extra);
@@ -1181,15 +1228,17 @@
   endtask
 
   // Codewords not yet leaving may take the old or the new configuration
-  function automatic void allow_either(input bit detect, input int last_trial);
+  function automatic void allow_either(input bit detect, input int last_trial, input int reserve);
     for (int i = (head_beat > 0) ? 1 : 0; i < expectations.size(); i++) begin
       expectations[i].either           = 1'b1;
       expectations[i].other_detect     = detect;
       expectations[i].other_last_trial = last_trial;
+      expectations[i].other_reserve    = reserve;
     end
     next_either           = 1'b1;
     next_other_detect     = detect;
     next_other_last_trial = last_trial;
+    next_other_reserve    = reserve;
   endfunction
 
   function automatic bit either_outstanding();
@@ -1203,11 +1252,12 @@
   task automatic change_control(input logic [31:0] value);
     while (either_outstanding())
       @(posedge clk);
-    allow_either(!value[0], int'(value[7:4]));
+    allow_either(!value[0], int'(value[7:4]), int'(value[11:8]));
     expect_write(ADDRESS_CONTROL, value, "CONTROL");
     wait_status(32'h3, 32'h1, "the new configuration taken");
     next_detect     = !value[0];
     next_last_trial = int'(value[7:4]);
+    next_reserve    = int'(value[11:8]);
     next_either     = 1'b0;
   endtask
 
@@ -1248,7 +1298,7 @@
     #(APB_PERIOD_NS * 0.41);
     presetn = 1'b0;
 
-    allow_either(1'b0, NO_LIMIT);
+    allow_either(1'b0, NO_LIMIT, 0);
     #(APB_PERIOD_NS * low_cycles);
     presetn = 1'b1;
     case (first)
@@ -1267,6 +1317,7 @@
     wait_status(32'h3, 32'h1, "the reset configuration taken after presetn");
     next_detect     = 1'b0;
     next_last_trial = NO_LIMIT;
+    next_reserve    = 0;
     next_either     = 1'b0;
   endtask
 
@@ -1384,8 +1435,8 @@
     later_trial = -1;
     early       = -1;
     for (int codeword = 0; codeword < codeword_count; codeword++) begin
-      outcome_from = expected_beat(codeword, 0, !from[0], int'(from[7:4]));
-      outcome_to   = expected_beat(codeword, 0, !to[0], int'(to[7:4]));
+      outcome_from = expected_beat(codeword, 0, !from[0], int'(from[7:4]), int'(from[11:8]));
+      outcome_to   = expected_beat(codeword, 0, !to[0], int'(to[7:4]), int'(to[11:8]));
       if (outcome_from[48] !== 1'b1 || outcome_to[48] !== 1'b0)
         continue;
       if (outcome_from[53:50] == 4'd0) begin
@@ -1433,6 +1484,7 @@
 
     next_detect     = !to[0];
     next_last_trial = int'(to[7:4]);
+    next_reserve    = int'(to[11:8]);
     if (later >= 0)
       send_codeword(later, -1, 0, aborted);
     if (early >= 0)
@@ -1468,7 +1520,7 @@
     expect_write(ADDRESS_CONTROL, 32'h0000_0000, "CONTROL");
     expect_read(ADDRESS_CONTROL, 32'h0000_0000, "CONTROL");
     expect_write(ADDRESS_CONTROL, 32'h0000_0A5E, "CONTROL");
-    expect_read(ADDRESS_CONTROL, 32'h0000_0050, "CONTROL");
+    expect_read(ADDRESS_CONTROL, 32'h0000_0A50, "CONTROL");
     expect_write(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL");
 
     // STATUS in the access right after a CONTROL write, output idle
@@ -1776,13 +1828,17 @@
   // Workload and latency
   // ---------------------------------------------------------------------------
   task automatic test_workload();
+    load_set("workload", 1'b1);
+    measure_workload();
+  endtask
+
+  task automatic measure_workload();
     int     windows;
     longint opening;
     longint closing;
     longint worst;
     longint total;
     int     base;
-    load_set("workload", 1'b1);
     windows = codeword_count / WINDOW;
     if (windows < WINDOWS_MINIMUM)
       fail($sformatf("%s holds %0d codewords, fewer than %0d windows of %0d", set_name, codeword_count,
@@ -1839,21 +1895,210 @@
   endtask
 
   // ---------------------------------------------------------------------------
-  // Run selection
+  // Check reserve
   // ---------------------------------------------------------------------------
-  initial begin : main
-    string test_name;
-    int    seed;
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "trials";
-    if ($value$plusargs("seed=%d", seed)) begin
-      driver_state = driver_state ^ 32'(seed);
-      ready_state  = ready_state ^ 32'(seed);
-      main_state   = main_state ^ 32'(seed);
+  localparam int IDLE_LATENCY = 55;
+
+  int idle_longest = -1;
+
+  function automatic logic [31:0] reserve_control(input int reserve);
+    return CONTROL_RESET | (32'(reserve) << 8);
+  endfunction
+
+  task automatic load_reserve_set();
+    string prefix;
+    int    count;
+    prefix = final_revision ? "final_" : "";
+    load_set_from("eco/cases/", "reserve", "reserve_r0", 0, 1'b1);
+    foreach (RESERVE_VALUES[i]) begin
+      read_lines($sformatf("eco/cases/%sreserve_r%0d.out.hex", prefix, RESERVE_VALUES[i]), SIDE_VARIANT, count);
+      if (count != output_count || count > RESERVE_LINES)
+        fail($sformatf("%sreserve_r%0d holds %0d beats against %0d in %s", prefix, RESERVE_VALUES[i], count,
+                       output_count, set_name));
+      for (int line = 0; line < count; line++)
+        reserve_lines[i][line] = variant_lines[line];
+      reserve_loaded[i] = 1'b1;
     end
+  endtask
 
-    start_up();
-    case (test_name)
+  function automatic logic [15:0] reserve_status(input int codeword, input int reserve);
+    return reference_line(codeword, 0, reserve)[63:48];
+  endfunction
+
+  // The found stage passes two roots a cycle in the base revision and four
+  // in the final one, so a scan cycle with n changed symbols among its
+  // lanes stalls the scan for ceil(n / paths) - 1.
+  function automatic int root_stalls(input int codeword, input int reserve);
+    logic [67:0] line;
+    int          roots;
+    int          stalls;
+    int          paths;
+    paths  = final_revision ? 4 : 2;
+    roots  = 0;
+    stalls = 0;
+    for (int j = 0; j < 4 * BEATS; j++) begin
+      line = reference_line(codeword, j / 4, reserve);
+      if (line[8 * (j % 4) +: 8] !== input_lines[codeword * BEATS + j / 4][8 * (j % 4) +: 8])
+        roots++;
+      if (j % roots_per_cycle == roots_per_cycle - 1) begin
+        if (roots > paths)
+          stalls += (roots + paths - 1) / paths - 1;
+        roots = 0;
+      end
+    end
+    return stalls;
+  endfunction
+
+  // Each codeword taken at trial 0 without certain erasures, sent alone
+  task automatic check_idle_latency();
+    logic [15:0] status;
+    longint      latency;
+    int          expected;
+    int          checked;
+    bit          aborted;
+    if (roots_per_cycle != 8)
+      fail($sformatf("the idle first-trial latency is given for 8 roots per cycle, not %0d", roots_per_cycle));
+    traffic(0, 1, READY_ALWAYS, 100);
+    checked = 0;
+    for (int codeword = 0; codeword < codeword_count; codeword++) begin
+      status = reserve_status(codeword, next_reserve);
+      if (!status[0] || status[5:2] != 4'd0 || (final_revision && certain_erasures(codeword) != 5'd0))
+        continue;
+      wait_cycles(50);
+      send_codeword(codeword, -1, 0, aborted);
+      input_idle();
+      wait_drain(STALL_LIMIT, "idle first-trial codeword");
+      latency  = first_valid_cycle - last_accept_cycle;
+      expected = IDLE_LATENCY + root_stalls(codeword, next_reserve);
+      if (latency != longint'(expected))
+        fail($sformatf("%s codeword %0d at check reserve %0d: first output beat %0d cycles after the last input beat, expected %0d",
+                       set_name, codeword, next_reserve, latency, expected));
+      if (latency > idle_longest)
+        idle_longest = latency;
+      checked++;
+    end
+    if (checked == 0)
+      fail($sformatf("%s holds no codeword taken at trial 0 at check reserve %0d", set_name, next_reserve));
+  endtask
+
+  // A codeword running all nine trials keeps the reserve of its open, and
+  // one sent after the change takes the new value. The write follows the
+  // last beat by 20 cycles, so the decode has opened.
+  task automatic reserve_during_decode(input int from, input int to);
+    logic [15:0] status_from;
+    logic [15:0] status_to;
+    int          nine;
+    int          quick;
+    int          left;
+    bit          aborted;
+    nine  = -1;
+    quick = -1;
+    for (int codeword = 0; codeword < codeword_count; codeword++) begin
+      status_from = reserve_status(codeword, from);
+      status_to   = reserve_status(codeword, to);
+      if (status_from[0] == status_to[0])
+        continue;
+      if (nine < 0 && status_from[5:2] + status_to[5:2] == 4'd8)
+        nine = codeword;
+      if (quick < 0 && status_from[5:2] + status_to[5:2] == 4'd0)
+        quick = codeword;
+    end
+    if (nine < 0 || quick < 0)
+      fail($sformatf("%s lacks codewords that check reserves %0d and %0d decide at trials 8 and 0", set_name,
+                     from, to));
+
+    wait_drain(STALL_LIMIT, "before a reserve change during decoding");
+    write_control(reserve_control(from));
+    traffic(0, 1, READY_ALWAYS, 100);
+    left = codewords_out;
+    send_codeword(nine, -1, 0, aborted);
+    input_idle();
+    wait_cycles(20);
+    expect_write(ADDRESS_CONTROL, reserve_control(to), "CONTROL");
+    wait_status(32'h3, 32'h1, "the new check reserve taken during a nine-trial decode");
+    if (head_seen || codewords_out != left)
+      fail($sformatf("%s codeword %0d began to leave before the new check reserve was taken", set_name, nine));
+    next_reserve = to;
+    send_codeword(quick, -1, 0, aborted);
+    input_idle();
+    wait_drain(STALL_LIMIT, "reserve change during a nine-trial decode");
+  endtask
+
+  task automatic test_reserve();
+    int changes[6] = '{1, 8, 2, 15, 0, 2};
+    load_reserve_set();
+
+    // Every codeword at each reserve, then alone for the latency
+    foreach (RESERVE_VALUES[i]) begin
+      write_control(reserve_control(RESERVE_VALUES[i]));
+      run_passes();
+      check_idle_latency();
+      check_counters(0);
+    end
+    write_control(reserve_control(0));
+    load_set("latency", 1'b1);
+    check_idle_latency();
+    check_counters(0);
+    load_reserve_set();
+    $display("idle first-trial latency at most %0d cycles", idle_longest);
+
+    // Changes while a codeword runs nine trials
+    reserve_during_decode(0, 1);
+    reserve_during_decode(1, 0);
+    check_counters(0);
+
+    // Check reserve and last_trial in one transfer with the output held
+    change_with_output_held(reserve_control(0), 32'h0000_0101);
+    check_counters(0);
+
+    // Two writes in a row, of which the core takes the last
+    wait_drain(STALL_LIMIT, "before two CONTROL writes");
+    expect_write(ADDRESS_CONTROL, reserve_control(8), "CONTROL");
+    expect_write(ADDRESS_CONTROL, reserve_control(15), "CONTROL");
+    expect_read(ADDRESS_CONTROL, reserve_control(15), "CONTROL");
+    wait_status(32'h3, 32'h1, "the second value taken");
+    next_reserve = 15;
+    stream_order.delete();
+    for (int codeword = 0; codeword < codeword_count; codeword++)
+      stream_order.push_back(codeword);
+    send_order();
+    wait_drain(STALL_LIMIT, "after two CONTROL writes");
+    check_counters(0);
+
+    // Changes between codewords in traffic
+    write_control(reserve_control(0));
+    traffic(10, 4, READY_RANDOM, 80);
+    start_background(1'b0);
+    foreach (changes[i]) begin
+      wait_output(4);
+      change_control(reserve_control(changes[i]));
+    end
+    wait_output(4);
+
+    // Each reset alone with a reserve programmed
+    change_control(reserve_control(8));
+    wait_output(6);
+    pulse_core_reset(1'b1);
+    wait_output(6);
+    expect_read(ADDRESS_CONTROL, reserve_control(8), "CONTROL after rst_n");
+    pulse_apb_reset();
+    wait_output(6);
+    change_control(reserve_control(15));
+    wait_output(6);
+    stop_background("check reserve in traffic");
+    check_counters(0);
+
+    // Sustained throughput under a reserve
+    write_control(reserve_control(2));
+    load_set_from("eco/cases/", "reserve_workload", "reserve_workload_r2", 2, 1'b1);
+    measure_workload();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run selection
+  // ---------------------------------------------------------------------------
+  task automatic run_test(input string name);
+    case (name)
       "trials":      test_set("trials");
       "beyond":      test_set("beyond");
       "review":      test_set("review");
@@ -1866,8 +2111,36 @@
       "bypass":      test_bypass();
       "workload":    test_workload();
       "latency":     test_latency();
-      default:       fail($sformatf("unknown test %s", test_name));
+      "reserve":     test_reserve();
+      default:       fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  initial begin : main
+    string test_name;
+    int    seed;
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "trials";
+    if ($value$plusargs("seed=%d", seed)) begin
+      driver_state = driver_state ^ 32'(seed);
+      ready_state  = ready_state ^ 32'(seed);
+      main_state   = main_state ^ 32'(seed);
+    end
+
+    start_up();
+
+    // A comma list runs its tests one after another in one simulation
+    while (test_name.len() > 0) begin
+      int    comma;
+      string name;
+      comma = test_name.len();
+      for (int i = test_name.len() - 1; i >= 0; i--)
+        if (test_name.getc(i) == ",")
+          comma = i;
+      name      = test_name.substr(0, comma - 1);
+      test_name = (comma < test_name.len()) ? test_name.substr(comma + 1, test_name.len() - 1) : "";
+      run_test(name);
+    end
 
     wait_cycles(100);
     $display("%0d codewords checked", codewords_checked);
