diff -ruN a/rtl/rsdec_apb.sv b/rtl/rsdec_apb.sv
--- a/rtl/rsdec_apb.sv
+++ b/rtl/rsdec_apb.sv
@@ -49,7 +49,8 @@
   localparam logic [7:0]  ADDR_SYMBOLS = 8'h18;
   localparam logic [7:0]  ADDR_FRAMING = 8'h1c;
 
-  localparam logic [31:0] ID_VALUE     = {16'h5244, 7'd0, rsdec_rev_pkg::FINAL,
+  localparam logic [3:0]  METAL_REV    = 4'd1;
+  localparam logic [31:0] ID_VALUE     = {16'h5244, METAL_REV, 3'd0, rsdec_rev_pkg::FINAL,
                                           8'(ROOTS_PER_CYCLE)};
   localparam logic [1:0]  SETTLE_DONE  = 2'd3;
 
diff -ruN a/rtl/rsdec_core_regs.sv b/rtl/rsdec_core_regs.sv
--- a/rtl/rsdec_core_regs.sv
+++ b/rtl/rsdec_core_regs.sv
@@ -131,7 +131,7 @@
 
   always_comb begin
     increment[COUNT_DECODED] = 5'(codeword_event && codeword_decoded);
-    increment[COUNT_FAILED]  = 5'(codeword_event && !codeword_decoded);
+    increment[COUNT_FAILED]  = 5'(codeword_event && !codeword_decoded && !codeword_framing);
     increment[COUNT_SYMBOLS] = codeword_event ? codeword_status[STATUS_COUNT_LSB +: 5] : 5'd0;
     increment[COUNT_FRAMING] = 5'(framing_event) + 5'(codeword_event && codeword_framing);
   end
