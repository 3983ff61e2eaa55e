Speed grade final_mbist_141 of cac: final_mbist at 141 MHz. Written by make eco-patch-grade.
diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-28 00:59:22.441648997 +0000
+++ b/design.json	2026-12-28 00:59:22.454002550 +0000
@@ -1,29 +1,30 @@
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
+    "build/final_mbist_141/rtl/cac_revision_bit.sv",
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
@@ -46,8 +47,8 @@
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
@@ -76,7 +77,7 @@
   "flow": {
     "config": "flow/config.mk",
     "sdc": [
-      "constraints/func.sdc"
+      "constraints/func_141.sdc"
     ]
   },
   "goal": {
diff -ruN a/rtl/cac.sv b/rtl/cac.sv
--- a/rtl/cac.sv	2026-12-28 00:59:22.441084841 +0000
+++ b/rtl/cac.sv	2026-12-28 00:59:22.447556234 +0000
@@ -249,8 +249,8 @@
     logic [29:0] slot_data;
     logic        slot_first;
     logic        slot_odd;
-    logic [1:0]  slot_entry;
     logic [2:0]  slot_row;
+    logic        slot_row_clear;
     logic        slot_line_end;
     logic        slot_read;
     logic        slot_write;
@@ -285,8 +285,8 @@
         .slot_data(slot_data),
         .slot_first(slot_first),
         .slot_odd(slot_odd),
-        .slot_entry(slot_entry),
         .slot_row(slot_row),
+        .slot_row_clear(slot_row_clear),
         .slot_line_end(slot_line_end),
         .slot_read(slot_read),
         .slot_write(slot_write),
@@ -299,7 +299,9 @@
     );
 
     // Line stores
-    logic [149:0] column_pixels;
+    logic [29:0]  input_pixel;
+    logic [119:0] store_pixels;
+    logic [15:0]  age_stores;
 
     cac_line_buffer u_line_buffer (
         .clk(clk_pix),
@@ -309,13 +311,15 @@
         .slot_virtual(slot_virtual),
         .slot_data(slot_data),
         .slot_odd(slot_odd),
-        .slot_entry(slot_entry),
         .slot_line_end(slot_line_end),
+        .slot_row_clear(slot_row_clear),
         .slot_read(slot_read),
         .slot_write(slot_write),
         .slot_pair(slot_pair),
         .slot_read_entry(slot_read_entry),
-        .column_pixels(column_pixels),
+        .input_pixel(input_pixel),
+        .store_pixels(store_pixels),
+        .age_stores(age_stores),
         .test_active(test_active),
         .test_first(test_first),
         .test_group(test_group),
@@ -344,11 +348,15 @@
         .slot_repeat(slot_repeat),
         .slot_first(slot_first),
         .slot_row(slot_row),
+        .slot_line_end(slot_line_end),
+        .slot_row_clear(slot_row_clear),
         .slot_out_valid(slot_out_valid),
         .slot_out_sof(slot_out_sof),
         .slot_out_eol(slot_out_eol),
         .slot_out_first(slot_out_first),
-        .column_pixels(column_pixels),
+        .input_pixel(input_pixel),
+        .store_pixels(store_pixels),
+        .age_stores(age_stores),
         .window_valid(window_valid),
         .window_sof(window_sof),
         .window_eol(window_eol),
diff -ruN a/rtl/cac_frame_ctrl.sv b/rtl/cac_frame_ctrl.sv
--- a/rtl/cac_frame_ctrl.sv	2026-12-28 00:59:22.440362419 +0000
+++ b/rtl/cac_frame_ctrl.sv	2026-12-28 00:59:22.447424447 +0000
@@ -32,8 +32,8 @@
     output logic [29:0] slot_data,
     output logic        slot_first,
     output logic        slot_odd,
-    output logic [1:0]  slot_entry,
     output logic [2:0]  slot_row,
+    output logic        slot_row_clear,
     output logic        slot_line_end,
     output logic        slot_read,
     output logic        slot_write,
@@ -340,6 +340,8 @@
     end
 
     // Stage 1 slot
+    // slot_virtual is decoded from the state alone, so that it leaves a register. The
+    // line buffer uses it only with slot_pixel, and every pixel in this state is virtual.
     logic prefetching;
     logic [9:0] pair;
 
@@ -347,13 +349,13 @@
     assign pair = column[10:1];
 
     assign slot_pixel = line_pixel;
-    assign slot_virtual = virtual_pixel;
+    assign slot_virtual = state == VIRTUAL_LINES;
     assign slot_repeat = tail != 2'd0;
     assign slot_data = in_data;
     assign slot_first = first_column && tail == 2'd0;
     assign slot_odd = column[0];
-    assign slot_entry = pair_entry;
     assign slot_row = row_index;
+    assign slot_row_clear = abandon || frame_done;
     assign slot_line_end = line_end;
 
     assign slot_read = prefetching || (line_pixel && !column[0] && read_ahead);
diff -ruN a/rtl/cac_line_buffer.sv b/rtl/cac_line_buffer.sv
--- a/rtl/cac_line_buffer.sv	2026-12-28 00:59:22.440590375 +0000
+++ b/rtl/cac_line_buffer.sv	2026-12-28 00:59:22.446456195 +0000
@@ -2,7 +2,8 @@
 // stores. The store with the oldest line is read for the window and then overwritten,
 // pair by pair, with the line now entering, after which it holds the newest line. Every
 // read comes back four edges after its slot into a buffer of three pairs per store,
-// from which the pixels of the stage 1 column are taken, ordered by age.
+// from which each store's pixel of the stage 1 column is taken; the window orders them
+// by age with the age selects kept here.
 module cac_line_buffer (
     input  logic         clk,
     input  logic         rst_n,
@@ -12,14 +13,16 @@
     input  logic         slot_virtual,
     input  logic [29:0]  slot_data,
     input  logic         slot_odd,
-    input  logic [1:0]   slot_entry,
     input  logic         slot_line_end,
+    input  logic         slot_row_clear,
     input  logic         slot_read,
     input  logic         slot_write,
     input  logic [9:0]   slot_pair,
     input  logic [1:0]   slot_read_entry,
 
-    output logic [149:0] column_pixels,
+    output logic [29:0]  input_pixel,
+    output logic [119:0] store_pixels,
+    output logic [15:0]  age_stores,
 
     input  logic         test_active,
     input  logic         test_first,
@@ -36,19 +39,35 @@
     logic [59:0] buffer [4][3];
     logic [29:0] store_pixel [4];
 
+    // Each store keeps its own copy of the frame control's pair entry and pixel parity,
+    // one-hot at bit 2 * entry + odd, so that its select stays beside its buffer instead
+    // of crossing the bank. It steps with every pixel and returns to 0 where they do.
     for (genvar s = 0; s < 4; s++) begin : g_pick
-        logic [59:0] word;
+        logic [5:0] position;
 
-        assign word = slot_entry == 2'd2 ? buffer[s][2] : slot_entry == 2'd1 ? buffer[s][1] : buffer[s][0];
-        assign store_pixel[s] = slot_odd ? word[59:30] : word[29:0];
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                position <= 6'b000001;
+            end else if (slot_line_end || slot_row_clear) begin
+                position <= 6'b000001;
+            end else if (slot_pixel) begin
+                position <= {position[4:0], position[5]};
+            end
+        end
+
+        assign store_pixel[s] = ({30{position[0]}} & buffer[s][0][29:0])
+                              | ({30{position[1]}} & buffer[s][0][59:30])
+                              | ({30{position[2]}} & buffer[s][1][29:0])
+                              | ({30{position[3]}} & buffer[s][1][59:30])
+                              | ({30{position[4]}} & buffer[s][2][29:0])
+                              | ({30{position[5]}} & buffer[s][2][59:30]);
+        assign store_pixels[30*s +: 30] = store_pixel[s];
     end
 
-    // Pixels by age. Select a is one-hot on the store whose line is a + 1 lines older
-    // than the input row, and rotates at every line end; select 3 marks the oldest
-    // store, the one that is written. Being one-hot, each select flop drives a single
-    // pixel mux.
-    logic [3:0]  age_store [4];
-    logic [29:0] age_pixel [4];
+    // Age selects. Select a is one-hot on the store whose line is a + 1 lines older
+    // than the input row, and rotates at every line end; select 0 marks the newest
+    // store and select 3 the oldest, the one that is written.
+    logic [3:0] age_store [4];
 
     for (genvar a = 0; a < 4; a++) begin : g_age
         logic [3:0] store;
@@ -62,22 +81,17 @@
         end
 
         assign age_store[a] = store;
-        assign age_pixel[a] = ({30{store[0]}} & store_pixel[0])
-                            | ({30{store[1]}} & store_pixel[1])
-                            | ({30{store[2]}} & store_pixel[2])
-                            | ({30{store[3]}} & store_pixel[3]);
+        assign age_stores[4*a +: 4] = store;
     end
 
     // A virtual line repeats the newest line
-    logic [29:0] input_pixel;
-
-    assign input_pixel = slot_virtual ? age_pixel[0] : slot_data;
+    logic [29:0] newest_pixel;
 
-    assign column_pixels[29:0] = input_pixel;
-    assign column_pixels[59:30] = age_pixel[0];
-    assign column_pixels[89:60] = age_pixel[1];
-    assign column_pixels[119:90] = age_pixel[2];
-    assign column_pixels[149:120] = age_pixel[3];
+    assign newest_pixel = ({30{age_store[0][0]}} & store_pixel[0])
+                        | ({30{age_store[0][1]}} & store_pixel[1])
+                        | ({30{age_store[0][2]}} & store_pixel[2])
+                        | ({30{age_store[0][3]}} & store_pixel[3]);
+    assign input_pixel = slot_virtual ? newest_pixel : slot_data;
 
     // Even pixel of the pair being filled
     logic [29:0] even_pixel;
@@ -98,16 +112,22 @@
         end
     end
 
-    // The last pair of an odd line is written from its even pixel alone
-    logic [59:0] write_word;
-
-    assign write_word = {input_pixel, slot_odd ? even_pixel : input_pixel};
-
     // Line stores
     logic [59:0] low_data [4];
     logic [59:0] high_data [4];
 
     for (genvar s = 0; s < 4; s++) begin : g_store
+        logic [29:0] store_input;
+        logic [59:0] write_word;
+
+        // Only the oldest store is written, and the newest is always the one before it
+        // in the rotation. A virtual line's pixel is therefore taken from that store's
+        // read buffer, which keeps the age select out of the write data.
+        assign store_input = slot_virtual ? store_pixel[(s + 3) % 4] : slot_data;
+
+        // The last pair of an odd line is written from its even pixel alone
+        assign write_word = {store_input, slot_odd ? even_pixel : store_input};
+
         cac_line_store u_store (
             .clk(clk),
             .rst_n(rst_n),
diff -ruN a/rtl/cac_regs.sv b/rtl/cac_regs.sv
--- a/rtl/cac_regs.sv	2026-12-28 00:59:22.441129054 +0000
+++ b/rtl/cac_regs.sv	2026-12-28 00:59:22.446775202 +0000
@@ -63,9 +63,41 @@
     localparam logic [7:0] ADDR_MBIST_STATUS = 8'h38;
     localparam logic [7:0] ADDR_MBIST_FAIL = 8'h3C;
 
-    localparam logic [3:0] REVISION = 4'd4;
+    localparam logic [3:0] REVISION = 4'd5;
     localparam logic [3:0] WIDTH_CODE = 4'(WINDOW_WIDTH);
-    localparam logic [31:0] ID_VALUE = {24'h434143, REVISION, WIDTH_CODE};
+
+    // revision field
+    // Each bit comes from its own pair of tie cells, so that a metal change
+    // can set another revision. Keep the instance names, which the layout
+    // uses to find the cells.
+    logic [3:0]  revision;
+    logic [31:0] id_value;
+
+    cac_revision_bit #(
+        .VALUE(REVISION[0])
+    ) u_revision_bit_4 (
+        .value(revision[0])
+    );
+
+    cac_revision_bit #(
+        .VALUE(REVISION[1])
+    ) u_revision_bit_5 (
+        .value(revision[1])
+    );
+
+    cac_revision_bit #(
+        .VALUE(REVISION[2])
+    ) u_revision_bit_6 (
+        .value(revision[2])
+    );
+
+    cac_revision_bit #(
+        .VALUE(REVISION[3])
+    ) u_revision_bit_7 (
+        .value(revision[3])
+    );
+
+    assign id_value = {24'h434143, revision, WIDTH_CODE};
 
     // port registers
     logic        req_q;
@@ -195,7 +227,7 @@
     always_comb begin
         read_value = '0;
         case (addr_q)
-            ADDR_ID: read_value = ID_VALUE;
+            ADDR_ID: read_value = id_value;
             ADDR_CONTROL: read_value[1:0] = {set_bypass, set_enable};
             ADDR_STATUS: begin
                 read_value[7:0] = frame_count;
diff -ruN a/rtl/cac_revision_bit.sv b/rtl/cac_revision_bit.sv
--- a/rtl/cac_revision_bit.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/cac_revision_bit.sv	2026-12-28 00:59:22.447496472 +0000
@@ -0,0 +1,27 @@
+// One revision bit from a tie-high and a tie-low cell, with one of the two wired out
+module cac_revision_bit #(
+    parameter bit VALUE = 1'b0
+) (
+    output logic value
+);
+
+    logic high;
+    logic low;
+
+    // Both cells are placed for every bit, and the other output is left open.
+    // A metal change then sets either value by moving the one connection.
+    sg13g2_tiehi u_high (
+        .L_HI(high)
+    );
+
+    sg13g2_tielo u_low (
+        .L_LO(low)
+    );
+
+    if (VALUE) begin : g_high
+        assign value = high;
+    end else begin : g_low
+        assign value = low;
+    end
+
+endmodule
diff -ruN a/rtl/cac_window.sv b/rtl/cac_window.sv
--- a/rtl/cac_window.sv	2026-12-28 00:59:22.440963754 +0000
+++ b/rtl/cac_window.sv	2026-12-28 00:59:22.447625594 +0000
@@ -14,11 +14,15 @@
     input  logic                            slot_repeat,
     input  logic                            slot_first,
     input  logic [2:0]                      slot_row,
+    input  logic                            slot_line_end,
+    input  logic                            slot_row_clear,
     input  logic                            slot_out_valid,
     input  logic                            slot_out_sof,
     input  logic                            slot_out_eol,
     input  logic                            slot_out_first,
-    input  logic [149:0]                    column_pixels,
+    input  logic [29:0]                     input_pixel,
+    input  logic [119:0]                    store_pixels,
+    input  logic [15:0]                     age_stores,
 
     output logic                            window_valid,
     output logic                            window_sof,
@@ -54,24 +58,53 @@
         .gated_clk(window_clk)
     );
 
-    logic [29:0] held [5][WINDOW_WIDTH];
+    // Row sources
+    // Rows 0 to 3 each hold a one-hot choice of the entering pixel, bit 0 the input and
+    // bit 1 + s store s. It is loaded from the next row and age selects at a line end and
+    // cleared with the row, so that stage 2 needs a single select.
+    logic [2:0] next_row;
+    logic [3:0] next_age_store [4];
 
-    for (genvar r = 0; r < 5; r++) begin : g_row
-        logic [2:0]  age;
-        logic [29:0] entering;
+    assign next_row = slot_row == 3'd4 ? 3'd4 : slot_row + 3'd1;
+
+    for (genvar a = 0; a < 4; a++) begin : g_next_age
+        assign next_age_store[a] = {age_stores[4*a +: 3], age_stores[4*a + 3]};
+    end
+
+    logic [4:0] source [5];
+
+    assign source[4] = 5'b00001;
+
+    for (genvar r = 0; r < 4; r++) begin : g_source
+        logic [2:0] next_age;
+        logic [4:0] row_source;
 
         // Top edge replication
-        if (r == 4) begin : g_input
-            assign age = 3'd0;
-        end else begin : g_above
-            assign age = slot_row < 3'(4 - r) ? slot_row : 3'(4 - r);
+        assign next_age = next_row < 3'(4 - r) ? next_row : 3'(4 - r);
+
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                row_source <= 5'b00001;
+            end else if (slot_row_clear) begin
+                row_source <= 5'b00001;
+            end else if (slot_line_end) begin
+                row_source <= {next_age_store[2'(next_age - 3'd1)], 1'b0};
+            end
         end
 
-        assign entering = age == 3'd4 ? column_pixels[149:120]
-                        : age == 3'd3 ? column_pixels[119:90]
-                        : age == 3'd2 ? column_pixels[89:60]
-                        : age == 3'd1 ? column_pixels[59:30]
-                        : column_pixels[29:0];
+        assign source[r] = row_source;
+    end
+
+    logic [29:0] held [5][WINDOW_WIDTH];
+
+    for (genvar r = 0; r < 5; r++) begin : g_row
+        logic [29:0] entering;
+
+        assign entering = ({30{source[r][0]}} & input_pixel)
+                        | ({30{source[r][1]}} & store_pixels[29:0])
+                        | ({30{source[r][2]}} & store_pixels[59:30])
+                        | ({30{source[r][3]}} & store_pixels[89:60])
+                        | ({30{source[r][4]}} & store_pixels[119:90]);
 
         for (genvar k = 0; k < WINDOW_WIDTH; k++) begin : g_column
             logic [29:0] pixel;
diff -ruN a/tb/cac_sram_model.sv b/tb/cac_sram_model.sv
--- a/tb/cac_sram_model.sv	2026-12-28 00:59:22.441325581 +0000
+++ b/tb/cac_sram_model.sv	2026-12-28 00:59:22.447958126 +0000
@@ -39,6 +39,8 @@
   bit      any_planted = 0;
   bit      recording = 0;
   access_t accesses[$];
+  int      read_count = 0;
+  int      write_count = 0;
   bit      watch_top_bits = 0;
   int      top_bit_writes = 0;
   realtime first_top_bit_write = 0;
@@ -192,6 +194,8 @@
         end
 
         if (macro_index >= 0 && select && (write || read)) begin
+            if (read) read_count++;
+            if (write) write_count++;
             // field by field, since the simulator rounds a real inside an assignment pattern
             if (recording) begin
                 access.macro = macro_index;
diff -ruN a/tb/cac_tb.sv b/tb/cac_tb.sv
--- a/tb/cac_tb.sv	2026-12-28 00:59:22.441509666 +0000
+++ b/tb/cac_tb.sv	2026-12-28 00:59:22.448042775 +0000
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
 
@@ -1481,7 +1481,11 @@
       fail($sformatf("%0d line-store writes with bits 63:60 set outside a memory test, the first at %0.1f ns",
                      cac_sram_faults::top_bit_writes, cac_sram_faults::first_top_bit_write));
     $display("frames %0d, output pixels %0d, clk_pix cycles %0d, %0.0f ns", frames_honoured, pixels_seen, pix_edge, $realtime);
-    if (test_name == "workload") $display("FIGURE power_end_ns %0d", int'($realtime));
+    if (test_name == "workload") begin
+      $display("FIGURE power_end_ns %0d", int'($realtime));
+      $display("SRAM accesses in the power window: %0d reads, %0d writes", cac_sram_faults::read_count,
+               cac_sram_faults::write_count);
+    end
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
     $finish;
@@ -2190,7 +2194,9 @@
       natural_job_into($sformatf("commit %0.1f ns after the start of frame", offset), 16, 8, job);
       start = busy_until;
       if (start < quiet_until) start = quiet_until;
-      if (start < pix_edge + 160) start = pix_edge + 160;
+      // ten writes, then a commit up to 250 ns before the start of frame
+      if (pix_time(start) < $realtime + 68 * REG_PERIOD)
+        start = pix_edge_after($realtime + 68 * REG_PERIOD);
       sof_time = pix_time(start);
       write_fields(next);
       sweep_other = next;
@@ -2252,6 +2258,78 @@
     check_status("end of the register test");
   endtask
 
+  // Crossing timing
+  // Each step follows a level through a cac_sync to the register behind it. The phase of
+  // clk_pix to clk_reg is free, so a step gives the earliest and the latest time of its action,
+  // and clk_reg edges lie on a grid from the clk_reg edge that a span counts from.
+
+  // first clk_reg edge after t
+  function automatic real reg_grid_after(real t);
+    return REG_PERIOD * ($floor(t / REG_PERIOD + 1.0e-6) + 1.0);
+  endfunction
+
+  // action at a clk_pix edge after a change in (earliest, latest]
+  function automatic void pix_steps(inout real earliest, inout real latest, input int edges);
+    earliest += (edges - 1) * pix_period;
+    latest += edges * pix_period;
+  endfunction
+
+  // action at a clk_reg edge after a change in (earliest, latest]
+  function automatic void reg_steps(inout real earliest, inout real latest, input int edges);
+    earliest = reg_grid_after(earliest) + (edges - 1) * REG_PERIOD;
+    latest = reg_grid_after(latest) + (edges - 1) * REG_PERIOD;
+  endfunction
+
+  // Adoption of a waiting set, from the edge that samples the start of frame until the register
+  // side is idle. The grid starts at the first clk_reg edge to see take, up to one clk_reg cycle
+  // after it rises.
+  function automatic real adoption_idle();
+    real earliest = 2 * REG_PERIOD;     // offer falls
+    real latest = 2 * REG_PERIOD;
+    pix_steps(earliest, latest, 4);     // take falls
+    reg_steps(earliest, latest, 2);     // take_synced falls
+    return pix_period + REG_PERIOD + latest;
+  endfunction
+
+  // Start handshake, from the clk_reg edge that samples START: the clk_reg edges that may first
+  // sample start_ack, and the latest idle
+  function automatic void start_timing(output real ack_first, output real ack_last, output real idle);
+    real earliest = REG_PERIOD;         // start_request rises
+    real latest = REG_PERIOD;
+    pix_steps(earliest, latest, 5);     // judged, status request rises
+    reg_steps(earliest, latest, 3);     // judged state lands
+    pix_steps(earliest, latest, 3);     // start_ack rises
+    ack_first = reg_grid_after(earliest);
+    ack_last = reg_grid_after(latest);
+    reg_steps(earliest, latest, 3);     // start_request falls
+    pix_steps(earliest, latest, 4);     // start_ack falls
+    reg_steps(earliest, latest, 2);     // start_ack_synced falls
+    idle = latest;
+  endfunction
+
+  // Result transfer, from the clk_pix edge that sets DONE: the latest idle of the register side,
+  // counted from the last clk_reg edge before the request rises, and of both sides. The grid
+  // starts at the first clk_reg edge to see the request, up to one clk_reg cycle after it rises.
+  function automatic void result_timing(output real register_idle, output real idle);
+    real earliest = 2 * REG_PERIOD;     // result lands
+    real latest = 2 * REG_PERIOD;
+    pix_steps(earliest, latest, 3);     // request falls
+    reg_steps(earliest, latest, 3);     // status_ack falls
+    register_idle = REG_PERIOD + latest;
+    idle = pix_period + register_idle + 2 * pix_period;
+  endfunction
+
+  // Request to send again, from the release of rst_reg_n, with the grid from the first clk_reg
+  // edge after it
+  function automatic void resend_timing(output real register_idle, output real idle);
+    real earliest = 4 * REG_PERIOD;     // result lands
+    real latest = 4 * REG_PERIOD;
+    pix_steps(earliest, latest, 3);     // request falls
+    reg_steps(earliest, latest, 3);     // status_ack falls
+    register_idle = REG_PERIOD + latest;
+    idle = register_idle + 2 * pix_period;
+  endfunction
+
   // Resets
 
   // a reset edge at a time tied to neither clock
@@ -2287,6 +2365,7 @@
     frame_job job;
     int group;
     int release_edge;
+    int half;
     bit [31:0] data;
     watchdog_limit = 3.0e6;
     check_id();
@@ -2418,9 +2497,10 @@
       check_status("after a reset in a commit");
     end
 
-    // rst_pix_n and rst_reg_n across the adoption at a start of frame
-    for (int i = 0; i < 8; i++) begin
-      int delay = i + (seed % 2) * 8;
+    // rst_pix_n and rst_reg_n across the adoption at a start of frame, in halves by seed
+    half = int'($ceil(adoption_idle() / pix_period - 1.0e-6) + 1) / 2;
+    for (int i = 0; i < half; i++) begin
+      int delay = i + (seed % 2) * half;
       bit pixel = i % 2;
       cac_settings_t next = active_set;
       next.gain[0] = rng.range(0, 255);
@@ -2873,16 +2953,26 @@
     bit [29:0] second_out[];
     int group;
     int in_frame;
-    natural_job_into({name, ", frame in progress"}, first.line_width, first.frame_height, job);
-    natural_job_into({name, ", next frame"}, first.line_width, first.frame_height, after);
-    colour_cast(job);
-    colour_cast(after);
-    correct_frame(job.image, first, WINDOW_WIDTH, first_out);
-    correct_frame(job.image, second, WINDOW_WIDTH, second_out);
-    if (first_out == second_out) bench_bug({name, ": both sets give the same frame in progress"});
-    correct_frame(after.image, first, WINDOW_WIDTH, first_out);
-    correct_frame(after.image, second, WINDOW_WIDTH, second_out);
-    if (first_out == second_out) bench_bug({name, ": both sets give the same next frame"});
+    bit job_differs;
+    bit after_differs;
+
+    // Draw again until both sets tell the images apart. A natural image need not hold an
+    // activity between two ACTIVITY values, and which image comes depends on the clock periods.
+    for (int draw = 0; draw < 10; draw++) begin
+      natural_job_into({name, ", frame in progress"}, first.line_width, first.frame_height, job);
+      natural_job_into({name, ", next frame"}, first.line_width, first.frame_height, after);
+      colour_cast(job);
+      colour_cast(after);
+      correct_frame(job.image, first, WINDOW_WIDTH, first_out);
+      correct_frame(job.image, second, WINDOW_WIDTH, second_out);
+      job_differs = first_out != second_out;
+      correct_frame(after.image, first, WINDOW_WIDTH, first_out);
+      correct_frame(after.image, second, WINDOW_WIDTH, second_out);
+      after_differs = first_out != second_out;
+      if (job_differs && after_differs) break;
+    end
+    if (!job_differs) bench_bug({name, ": both sets give the same frame in progress"});
+    if (!after_differs) bench_bug({name, ": both sets give the same next frame"});
 
     frame_with(first, job, group);
     in_frame = last_start + job.line_start(4);
@@ -3239,7 +3329,15 @@
              name, seen + REG_PERIOD - mbist_start_time, (seen + REG_PERIOD - mbist_start_time) / pix_period,
              (mbist_done_time - mbist_start_time) / pix_period);
     if (mbist_power_window) begin
+      int reads = 0;
+      int writes = 0;
+      foreach (cac_sram_faults::accesses[i]) begin
+        if (cac_sram_faults::accesses[i].stamp < mbist_start_time || cac_sram_faults::accesses[i].stamp > mbist_done_time) continue;
+        reads += cac_sram_faults::accesses[i].read;
+        writes += cac_sram_faults::accesses[i].write;
+      end
       $display("FIGURE power_end_ns %0d", int'(mbist_done_time));
+      $display("SRAM accesses in the power window: %0d reads, %0d writes", reads, writes);
       mbist_power_window = 0;
     end
     if (status != (mbist_expect_status | runs_field(mbist_runs)))
@@ -3733,34 +3831,48 @@
     endcase
   endfunction
 
-  // Spans of the crossings, in clk_pix cycles for rst_pix_n and both resets, in clk_reg cycles
-  // for rst_reg_n alone. Each synchronizer of cac_cfg_sync takes up to two cycles of its clock,
-  // and most have a register behind them.
-  // - start handshake, from the clk_reg edge that samples START: judged within 1 clk_reg and
-  //   4 clk_pix cycles, the judged state lands at clk_reg edge 6, the request falls by edge 10
-  //   and the acknowledge by edge 13, 260 ns or 31 clk_pix cycles; 36 and 15 cycles leave a
-  //   margin.
-  // - result transfer, from the cycle in which DONE is set: idle within 3 clk_pix and 7 clk_reg
-  //   cycles, 166 ns. Each point costs a whole test, so there is no margin; a rst_pix_n after
-  //   the request falls, 11 cycles in at the latest, only meets the returning acknowledge. For
-  //   rst_reg_n the span counts from the last clk_reg edge before the request rises, and the
-  //   register side is idle 6 edges after the first one to see it.
-  // - request to send again, from the release of rst_reg_n: the result lands at the fifth
-  //   clk_reg edge and the handshake is idle within 9 clk_reg and 2 clk_pix cycles, 197 ns;
-  //   28 and 12 cycles leave a margin.
+  // Spans of the sweep, in clk_pix cycles for rst_pix_n and both resets, in clk_reg cycles for
+  // rst_reg_n alone. Each point of the result transfer costs a whole test, so only the other
+  // two crossings get a margin.
   function automatic int pixel_span(int crossing);
+    real ack_first;
+    real ack_last;
+    real register_idle;
+    real idle;
     case (crossing)
-      CROSSING_START:  return 36;
-      CROSSING_RESULT: return 20;
-      default:         return 28;
+      CROSSING_START: begin
+        start_timing(ack_first, ack_last, idle);
+        return int'($ceil(idle / pix_period - 1.0e-6)) + 5;
+      end
+      CROSSING_RESULT: begin
+        result_timing(register_idle, idle);
+        return int'($ceil(idle / pix_period - 1.0e-6));
+      end
+      default: begin
+        resend_timing(register_idle, idle);
+        return int'($ceil(idle / pix_period - 1.0e-6)) + 4;
+      end
     endcase
   endfunction
 
   function automatic int register_span(int crossing);
+    real ack_first;
+    real ack_last;
+    real register_idle;
+    real idle;
     case (crossing)
-      CROSSING_START:  return 15;
-      CROSSING_RESULT: return 7;
-      default:         return 12;
+      CROSSING_START: begin
+        start_timing(ack_first, ack_last, idle);
+        return int'($ceil(idle / REG_PERIOD - 1.0e-6)) + 2;
+      end
+      CROSSING_RESULT: begin
+        result_timing(register_idle, idle);
+        return int'($ceil(register_idle / REG_PERIOD - 1.0e-6));
+      end
+      default: begin
+        resend_timing(register_idle, idle);
+        return int'($ceil(register_idle / REG_PERIOD - 1.0e-6)) + 3;
+      end
     endcase
   endfunction
 
@@ -3902,6 +4014,9 @@
       end
     end
     reg_req = 1'b0;
+    // A rst_reg_n that falls at this very clk_reg edge clears reg_ack only after the edge's
+    // checks, so the access is given up a little later.
+    if (rst_reg_n !== 1'b1) #0.1;
     reg_busy = 0;
     if (rst_reg_n === 1'b1) reg_free_time = $realtime;
   endtask
@@ -4052,6 +4167,9 @@
     int            runs;
     realtime       sampled;
     realtime       begin_time;
+    real           ack_first;
+    real           ack_last;
+    real           idle;
     string         state;
     string         outcome;
     point_clear(CROSSING_START, kind, offset);
@@ -4078,6 +4196,7 @@
     mbist_judge_first = pix_edge_from(mbist_start_time + REG_PERIOD) + 1;
     mbist_judge_last = mbist_judge_first + 3;
     sampled = pix_time(mbist_judge_first - 1);
+    start_timing(ack_first, ack_last, idle);
     if (kind == RESET_REGISTER)
       point_assert_time = mbist_start_time + (offset + rng.range(3, 97) / 100.0) * REG_PERIOD;
     else
@@ -4090,14 +4209,14 @@
     judged = point_assert_time > sampled;
     case (kind)
       RESET_PIXEL: begin
-        // judged again after the release until the acknowledge may have reached the register
-        // side, at clk_reg edge 6, and lost once it surely has, by edge 8
+        // judged again while start_ack may still be unseen by the register side, lost once it
+        // may have been seen
         point_busy_after.push_back(0);
         point_busy_after.push_back(1);
         point_after.push_back(0);
         if (enable_one) point_after.push_back(MBIST_REFUSED);
-        if (point_assert_time > mbist_start_time + 5 * REG_PERIOD) point_final.push_back(0);
-        if (point_assert_time < mbist_start_time + 9 * REG_PERIOD) begin
+        if (point_assert_time > mbist_start_time + ack_first - 0.3) point_final.push_back(0);
+        if (point_assert_time < mbist_start_time + ack_last + 0.3) begin
           point_final.push_back(busy_reading(1));
           if (enable_one) point_final.push_back(MBIST_REFUSED);
         end
