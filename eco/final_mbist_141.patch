Speed grade final_mbist_141 of cac: final_mbist at 141 MHz. Written by make eco-patch-grade.
diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 18:05:06.309127175 +0000
+++ b/design.json	2026-12-26 18:05:06.322404481 +0000
@@ -1,29 +1,29 @@
 {
   "top": "cac",
   "files": [
-    "build/final_mbist/rtl/cac_clock_gate.sv",
-    "build/final_mbist/rtl/cac_sync.sv",
-    "build/final_mbist/rtl/cac_reset_sync.sv",
-    "build/final_mbist/rtl/cac_sram.sv",
-    "build/final_mbist/rtl/cac_regs.sv",
-    "build/final_mbist/rtl/cac_cfg_sync.sv",
-    "build/final_mbist/rtl/cac_frame_ctrl.sv",
-    "build/final_mbist/rtl/cac_mbist.sv",
-    "build/final_mbist/rtl/cac_line_store.sv",
-    "build/final_mbist/rtl/cac_line_buffer.sv",
-    "build/final_mbist/rtl/cac_window.sv",
-    "build/final_mbist/rtl/cac_sharpness.sv",
-    "build/final_mbist/rtl/cac_vote.sv",
-    "build/final_mbist/rtl/cac_transfer.sv",
-    "build/final_mbist/rtl/cac_desat.sv",
-    "build/final_mbist/rtl/cac.sv"
+    "build/final_mbist_141/rtl/cac_clock_gate.sv",
+    "build/final_mbist_141/rtl/cac_sync.sv",
+    "build/final_mbist_141/rtl/cac_reset_sync.sv",
+    "build/final_mbist_141/rtl/cac_sram.sv",
+    "build/final_mbist_141/rtl/cac_regs.sv",
+    "build/final_mbist_141/rtl/cac_cfg_sync.sv",
+    "build/final_mbist_141/rtl/cac_frame_ctrl.sv",
+    "build/final_mbist_141/rtl/cac_mbist.sv",
+    "build/final_mbist_141/rtl/cac_line_store.sv",
+    "build/final_mbist_141/rtl/cac_line_buffer.sv",
+    "build/final_mbist_141/rtl/cac_window.sv",
+    "build/final_mbist_141/rtl/cac_sharpness.sv",
+    "build/final_mbist_141/rtl/cac_vote.sv",
+    "build/final_mbist_141/rtl/cac_transfer.sv",
+    "build/final_mbist_141/rtl/cac_desat.sv",
+    "build/final_mbist_141/rtl/cac.sv"
   ],
   "inc": [],
   "clocks": [
     {
       "port": "clk_pix",
-      "period_ns": 8.51,
-      "target_ns": 8.51
+      "period_ns": 7.09,
+      "target_ns": 7.09
     },
     {
       "port": "clk_reg",
@@ -46,8 +46,8 @@
   "bench": {
     "top": "cac_tb",
     "files": [
-      "build/final_mbist/model/cac_model.sv",
-      "build/final_mbist/tb/cac_tb.sv"
+      "build/final_mbist_141/model/cac_model.sv",
+      "build/final_mbist_141/tb/cac_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -76,7 +76,7 @@
   "flow": {
     "config": "flow/config.mk",
     "sdc": [
-      "constraints/func.sdc"
+      "constraints/func_141.sdc"
     ]
   },
   "goal": {
diff -ruN a/rtl/cac_regs.sv b/rtl/cac_regs.sv
--- a/rtl/cac_regs.sv	2026-12-26 18:05:06.308339357 +0000
+++ b/rtl/cac_regs.sv	2026-12-26 18:05:06.315465339 +0000
@@ -63,7 +63,7 @@
     localparam logic [7:0] ADDR_MBIST_STATUS = 8'h38;
     localparam logic [7:0] ADDR_MBIST_FAIL = 8'h3C;
 
-    localparam logic [3:0] REVISION = 4'd4;
+    localparam logic [3:0] REVISION = 4'd5;
     localparam logic [3:0] WIDTH_CODE = 4'(WINDOW_WIDTH);
     localparam logic [31:0] ID_VALUE = {24'h434143, REVISION, WIDTH_CODE};
 
diff -ruN a/tb/cac_tb.sv b/tb/cac_tb.sv
--- a/tb/cac_tb.sv	2026-12-26 18:05:06.308960422 +0000
+++ b/tb/cac_tb.sv	2026-12-26 18:05:06.316041680 +0000
@@ -371,7 +371,7 @@
   localparam int WINDOW_WIDTH = 3;
   localparam int HALF = (WINDOW_WIDTH - 1) / 2;
   localparam int LATENCY = 19;
-  localparam int REVISION = 4;
+  localparam int REVISION = 5;
   localparam real REG_PERIOD = 20.0;
   localparam real FLAG_DELAY = 40 * REG_PERIOD;
   // the commit crossing is 2 to 4 clk_pix cycles after the clk_reg edge, with margin
@@ -497,8 +497,8 @@
 
   initial begin
     clk_pix = 1'b0;
-    pix_period = 8.51;
-    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 8.51;
+    pix_period = 7.09;
+    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 7.09;
     forever #(pix_period / 2.0) clk_pix = ~clk_pix;
   end
 
