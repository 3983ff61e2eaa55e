Speed grade final_mbist_141 of cac: final_mbist at 141 MHz. Written by make eco-patch-grade.
diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 18:50:17.486988324 +0000
+++ b/design.json	2026-12-26 18:50:17.498683479 +0000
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
--- a/rtl/cac_regs.sv	2026-12-26 18:50:17.485943956 +0000
+++ b/rtl/cac_regs.sv	2026-12-26 18:50:17.493281615 +0000
@@ -63,7 +63,7 @@
     localparam logic [7:0] ADDR_MBIST_STATUS = 8'h38;
     localparam logic [7:0] ADDR_MBIST_FAIL = 8'h3C;
 
-    localparam logic [3:0] REVISION = 4'd4;
+    localparam logic [3:0] REVISION = 4'd5;
     localparam logic [3:0] WIDTH_CODE = 4'(WINDOW_WIDTH);
     localparam logic [31:0] ID_VALUE = {24'h434143, REVISION, WIDTH_CODE};
 
diff -ruN a/tb/cac_sram_model.sv b/tb/cac_sram_model.sv
--- a/tb/cac_sram_model.sv	2026-12-26 18:50:17.486599986 +0000
+++ b/tb/cac_sram_model.sv	2026-12-26 18:50:17.493822188 +0000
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
--- a/tb/cac_tb.sv	2026-12-26 18:50:17.486804560 +0000
+++ b/tb/cac_tb.sv	2026-12-26 18:50:17.494025420 +0000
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
@@ -3235,7 +3325,15 @@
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
@@ -3555,34 +3653,48 @@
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
 
@@ -3724,6 +3836,9 @@
       end
     end
     reg_req = 1'b0;
+    // A rst_reg_n that falls at this very clk_reg edge clears reg_ack only after the edge's
+    // checks, so the access is given up a little later.
+    if (rst_reg_n !== 1'b1) #0.1;
     reg_busy = 0;
     if (rst_reg_n === 1'b1) reg_free_time = $realtime;
   endtask
@@ -3874,6 +3989,9 @@
     int            runs;
     realtime       sampled;
     realtime       begin_time;
+    real           ack_first;
+    real           ack_last;
+    real           idle;
     string         state;
     string         outcome;
     point_clear(CROSSING_START, kind, offset);
@@ -3900,6 +4018,7 @@
     mbist_judge_first = pix_edge_from(mbist_start_time + REG_PERIOD) + 1;
     mbist_judge_last = mbist_judge_first + 3;
     sampled = pix_time(mbist_judge_first - 1);
+    start_timing(ack_first, ack_last, idle);
     if (kind == RESET_REGISTER)
       point_assert_time = mbist_start_time + (offset + rng.range(3, 97) / 100.0) * REG_PERIOD;
     else
@@ -3912,14 +4031,14 @@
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
