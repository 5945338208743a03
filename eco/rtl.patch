diff -ruN a/rtl/rsdec.sv b/rtl/rsdec.sv
--- a/rtl/rsdec.sv
+++ b/rtl/rsdec.sv
@@ -287,6 +287,7 @@
   logic                           synd_rd_data_valid;
   logic [31:0]                    synd_rd_data;
   logic [3:0]                     last_trial;
+  logic [3:0]                     check_reserve;
   logic                           trial_valid;
   logic                           trial_ready;
   logic                           trial_kind;
@@ -330,6 +331,7 @@
     .synd_rd_data_valid  (synd_rd_data_valid),
     .synd_rd_data        (synd_rd_data),
     .last_trial          (last_trial),
+    .check_reserve       (check_reserve),
     .trial_valid         (trial_valid),
     .trial_ready         (trial_ready),
     .trial_kind          (trial_kind),
@@ -557,7 +559,7 @@
   // ---------------------------------------------------------------------------
 
   logic        config_req;
-  logic [4:0]  config_hold;
+  logic [8:0]  config_hold;
   logic        config_ack;
   logic        want_config;
   logic        config_pending;
@@ -581,6 +583,7 @@
     .config_pending    (config_pending),
     .correct_enable    (correct_enable),
     .last_trial        (last_trial),
+    .check_reserve     (check_reserve),
     .codeword_event    (codeword_event),
     .codeword_status   (codeword_status),
     .framing_event     (framing_event),
diff -ruN a/rtl/rsdec_apb.sv b/rtl/rsdec_apb.sv
--- a/rtl/rsdec_apb.sv
+++ b/rtl/rsdec_apb.sv
@@ -20,7 +20,7 @@
 
   // Configuration transfer to the core
   output logic        config_req,
-  output logic [4:0]  config_hold,
+  output logic [8:0]  config_hold,
   input  logic        config_ack,
   input  logic        want_config,
 
@@ -63,6 +63,7 @@
   logic        write_q;
   logic [3:0]  wdata_trial_q;
   logic        wdata_correct_q;
+  logic [3:0]  wdata_reserve_q;
 
   always_ff @(posedge pclk or negedge rst_n)
     if (!rst_n) begin
@@ -72,6 +73,7 @@
       write_q         <= 1'b0;
       wdata_trial_q   <= '0;
       wdata_correct_q <= 1'b0;
+      wdata_reserve_q <= '0;
     end else begin
       addr_q          <= apb_addr;
       sel_q           <= apb_sel;
@@ -79,6 +81,7 @@
       write_q         <= apb_write;
       wdata_trial_q   <= apb_wdata[7:4];
       wdata_correct_q <= apb_wdata[0];
+      wdata_reserve_q <= apb_wdata[11:8];
     end
 
   // ---------------------------------------------------------------------------
@@ -181,6 +184,7 @@
 
   logic       control_correct;
   logic [3:0] control_last_trial;
+  logic [3:0] control_reserve;
 
   always_ff @(posedge pclk or negedge rst_n)
     if (!rst_n) begin
@@ -191,6 +195,14 @@
       control_last_trial <= wdata_trial_q;
     end
 
+  // check_reserve, a register of its own so that the fields above keep
+  // their logic
+  always_ff @(posedge pclk or negedge rst_n)
+    if (!rst_n)
+      control_reserve <= '0;
+    else if (start && control_write)
+      control_reserve <= wdata_reserve_q;
+
   // ---------------------------------------------------------------------------
   // Configuration transfer
   // ---------------------------------------------------------------------------
@@ -229,7 +241,7 @@
   // core never samples it while it changes
   always_ff @(posedge pclk)
     if (config_load)
-      config_hold <= {control_last_trial, control_correct};
+      config_hold <= {control_reserve, control_last_trial, control_correct};
 
   // ---------------------------------------------------------------------------
   // Counter reads
@@ -282,7 +294,7 @@
     end else if (!write_q) begin
       case (addr_q)
         ADDR_ID:      read_value = ID_VALUE;
-        ADDR_CONTROL: read_value = {24'd0, control_last_trial, 3'd0, control_correct};
+        ADDR_CONTROL: read_value = {20'd0, control_reserve, control_last_trial, 3'd0, control_correct};
         ADDR_STATUS:  read_value = {30'd0, status_pending, core_ready_sync};
         default:      read_value = '0;
       endcase
diff -ruN a/rtl/rsdec_core_regs.sv b/rtl/rsdec_core_regs.sv
--- a/rtl/rsdec_core_regs.sv
+++ b/rtl/rsdec_core_regs.sv
@@ -11,7 +11,7 @@
 
   // Configuration transfer from the APB domain
   input  logic        config_req,
-  input  logic [4:0]  config_hold,
+  input  logic [8:0]  config_hold,
   output logic        config_ack,
   output logic        want_config,
 
@@ -21,6 +21,7 @@
   output logic        config_pending,
   output logic        correct_enable,
   output logic [3:0]  last_trial,
+  output logic [3:0]  check_reserve,
 
   // Events
   input  logic        codeword_event,
@@ -42,7 +43,7 @@
 
   logic       config_req_sync;
   logic       config_take;
-  logic [4:0] pending_value;
+  logic [8:0] pending_value;
 
   rsdec_sync u_config_req_sync (
     .clk   (clk),
@@ -99,6 +100,12 @@
       core_ready     <= 1'b1;
     end
 
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n)
+      check_reserve <= '0;
+    else if (config_pending && codeword_boundary)
+      check_reserve <= pending_value[8:5];
+
   // ---------------------------------------------------------------------------
   // Counters
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/rsdec_sequencer.sv b/rtl/rsdec_sequencer.sv
--- a/rtl/rsdec_sequencer.sv
+++ b/rtl/rsdec_sequencer.sv
@@ -37,6 +37,7 @@
 
   // Configuration
   input  logic [3:0]                    last_trial,
+  input  logic [3:0]                    check_reserve,
 
   // Trial queue to the Chien unit
   output logic                          trial_valid,
@@ -110,6 +111,7 @@
   logic [1:0][RANKED-1:0]          ctx_erased_cell;
   logic [1:0]                      ctx_fail_queued;
   logic [1:0][3:0]                 ctx_last_trial;
+  logic [1:0][3:0]                 ctx_reserve;
   logic [1:0][4:0]                 ctx_f0;
   logic [1:0]                      ctx_framing;
   logic [1:0][PARITY-1:0][7:0]     ctx_saved;
@@ -414,8 +416,9 @@
   assign younger_locator  = state == IDLE && !none_open && !fail_old && start_young;
   assign next_locator     = younger_locator ? LOCATORS[younger_position] : LOCATORS[older_position];
 
-  // Check of deg sigma = L and 2L + E <= 16. With k >= 0, 2L + E = 16 - k
-  // holds, and sigma_L sits in cell 8 + E + L. L, that cell as a one-hot
+  // Check of deg sigma = L and 2L + E <= 16 - R for the context's check
+  // reserve R. With k >= 0, 2L + E = 16 - k holds, so the bound is k >= R,
+  // and sigma_L sits in cell 8 + E + L. L, that cell as a one-hot
   // and the cells above it are registered from k after each step, so that
   // the check in FINISH, a queue insert on it and the pick of sigma_L
   // start from flops.
@@ -427,9 +430,10 @@
   } degree_t;
 
   function automatic degree_t degree_of(input logic signed [5:0] k_value,
-                                        input logic [4:0]        erasures);
+                                        input logic [4:0]        erasures,
+                                        input logic [3:0]        reserve);
     logic [4:0] top_index;
-    degree_of.negative = k_value[5];
+    degree_of.negative = k_value < $signed({2'b00, reserve});
     degree_of.length   = k_value[5] ? 4'd0 : 4'((6'(PARITY) - {1'b0, erasures} - k_value) >> 1);
     top_index          = 5'd8 + erasures + {1'b0, degree_of.length};
     for (int i = 0; i < ARRAY_CELLS; i++) begin
@@ -446,9 +450,9 @@
   degree_t degree_up;
   degree_t degree_after;
 
-  assign degree_hold  = degree_of(k, active_erasures);
-  assign degree_swap  = degree_of(-6'sd1, active_erasures);
-  assign degree_up    = degree_of(k + 6'sd1, active_erasures);
+  assign degree_hold  = degree_of(k, active_erasures, ctx_reserve[active_ctx]);
+  assign degree_swap  = degree_of(-6'sd1, active_erasures, ctx_reserve[active_ctx]);
+  assign degree_up    = degree_of(k + 6'sd1, active_erasures, ctx_reserve[active_ctx]);
   assign degree_after = !array_error                ? degree_hold
                       : delta[0] != 8'd0 && !k[5] ? degree_swap
                       :                             degree_up;
@@ -457,6 +461,7 @@
   // cell per Psi step.
   assign psi_forming = state == PSI || (state == FINISH && active_erasures != 5'd0);
 
+  // check_negative holds k < R, which is k < 0 with no reserve.
   always_ff @(posedge clk or negedge rst_n)
     if (!rst_n) begin
       check_negative <= 1'b0;
@@ -617,6 +622,7 @@
       ctx_erased_cell <= {2{RANKED'(1)}};
       ctx_fail_queued <= '0;
       ctx_last_trial  <= '0;
+      ctx_reserve     <= '0;
       oldest          <= 1'b0;
     end else begin
       if (go_trial)
@@ -645,7 +651,8 @@
         ctx_erased_cell[resolve_ctx] <= RANKED'(1);
       end
 
-      // CONTROL's last_trial takes effect from the next codeword opened.
+      // CONTROL's last_trial and check_reserve take effect from the next
+      // codeword opened.
       if (open_now) begin
         ctx_open[open_ctx]        <= 1'b1;
         ctx_head_ready[open_ctx]  <= bypass_load;
@@ -656,6 +663,7 @@
         ctx_erased_cell[open_ctx] <= RANKED'(1);
         ctx_fail_queued[open_ctx] <= 1'b0;
         ctx_last_trial[open_ctx]  <= last_trial;
+        ctx_reserve[open_ctx]     <= check_reserve;
       end
 
       // A codeword opened beside a free or freed context is the oldest.
