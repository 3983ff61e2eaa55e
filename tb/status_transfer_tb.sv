`timescale 1ns/1ps
// rst_pix_n in every clk_pix cycle of a status transfer of cac_cfg_sync (+period_ns=P, STATUS_RESULT in the test revisions)

module status_transfer_tb;

  localparam real REG_PERIOD = 20.0;
  localparam int RESET_PIX_CYCLES = 24;
  localparam int RESET_REG_CYCLES = 10;
  localparam int PHASES = 5;
  localparam int GUARD_CYCLES = 200;
  localparam realtime TIME_LIMIT = 5.0e6;

  // Ports of every revision's cac_cfg_sync, bound by name

  logic        clk_pix;
  logic        rst_pix_n;
  logic        clk_reg;
  logic        rst_reg_n;

  logic        commit;
  logic        set_enable;
  logic        set_bypass;
  logic [10:0] set_line_width;
  logic [10:0] set_frame_height;
  logic [7:0]  set_gain_r;
  logic [7:0]  set_gain_g;
  logic [7:0]  set_gain_b;
  logic [11:0] set_vote_margin;
  logic [11:0] set_vote_hysteresis;
  logic [15:0] set_brightness_floor;
  logic [11:0] set_desat_threshold;
  logic [15:0] set_desat_activity;
  logic [7:0]  set_desat_gain;
  logic        commit_busy;
  logic        status_load;
  logic [4:0]  status_events;
  logic [7:0]  status_frame_count;

  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_refused;
  logic [7:0]  mbist_fail;
  logic [8:0]  mbist_fail_address;
  logic [2:0]  mbist_fail_macro;
  logic [7:0]  mbist_runs;

  logic        frame_start;
  logic [4:0]  frame_events;
  logic        set_valid;
  logic        start_enable;
  logic [10:0] cfg_line_width;
  logic [10:0] cfg_frame_height;
  logic        cfg_bypass;
  logic [7:0]  cfg_gain_r;
  logic [7:0]  cfg_gain_g;
  logic [7:0]  cfg_gain_b;
  logic [11:0] cfg_vote_margin;
  logic [11:0] cfg_vote_hysteresis;
  logic [15:0] cfg_brightness_floor;
  logic [11:0] cfg_desat_threshold;
  logic [15:0] cfg_desat_activity;
  logic [7:0]  cfg_desat_gain;

  logic        test_judged;
  logic        test_start;
  logic        test_change;
  logic        test_busy;
  logic        test_done;
  logic        test_refused;
  logic [7:0]  test_fail;
  logic [8:0]  test_fail_address;
  logic [2:0]  test_fail_macro;
  logic [7:0]  test_runs;

  cac_cfg_sync u_cfg_sync (.*);

  // Clocks
  // clk_reg can be moved to a given offset after a clk_pix edge, which stretches one low phase.

  real pix_period;
  real reg_phase;
  bit  align;
  int  pix_edge;
  int  reg_edge;

  initial begin
    pix_period = 0.0;
    void'($value$plusargs("period_ns=%f", pix_period));
    clk_pix = 1'b0;
    pix_edge = 0;
    if (pix_period > 0.0) forever #(pix_period / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    clk_reg = 1'b0;
    reg_edge = 0;
    align = 0;
    #1.3;
    forever begin
      #(REG_PERIOD / 2.0);
      if (align) begin
        @(posedge clk_pix);
        #(reg_phase);
        align = 0;
      end
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
    end
  end

  always @(posedge clk_pix) pix_edge++;
  always @(posedge clk_reg) reg_edge++;

  // Failures

  localparam int NAMES = 8;
  localparam string NAME[NAMES] = '{"transfer_events", "transfer_count", "transfer_result", "status_events",
                                   "status_frame_count", "mbist_result", "request_synced", "handshake"};

  int errors;
  bit failed[NAMES];
  int points;
  int span_low;
  int span_high;
  int window_loads;

  function automatic void fail(int index, string message);
    errors++;
    if (!failed[index]) $display("STATUS-TRANSFER FAIL %s %s", NAME[index], message);
    failed[index] = 1;
  endfunction

  task automatic finish();
    string names = "";
    for (int i = 0; i < NAMES; i++) if (failed[i]) names = {names, " ", NAME[i]};
    if (errors == 0) begin
      $display("STATUS-TRANSFER PASS %0d points at %0d clock phases, transfers of %0d to %0d clk_pix cycles, %0d register-side loads in a reset window, clk_pix %0.2f ns",
               points, PHASES, span_low, span_high, window_loads, pix_period);
    end else begin
      $display("STATUS-TRANSFER FAIL %0d errors in:%s", errors, names);
      $error("status transfer under rst_pix_n failed");
    end
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    fail(7, $sformatf("watchdog at %0.0f ns", $realtime));
    finish();
  end

  // Window checks
  // From the assertion of rst_pix_n until the first send after its release, the transfer
  // registers must keep the transfer that was in flight, and every load of the register side
  // must take that transfer whole.

  bit          window_open;
  logic [4:0]  old_events;
  logic [7:0]  old_count;
  logic [31:0] old_result;
  string       point_label;

  always @(posedge clk_pix)
    if (window_open && rst_pix_n === 1'b1 && u_cfg_sync.send === 1'b1) window_open = 0;

  always @(u_cfg_sync.transfer_events)
    if (window_open && u_cfg_sync.transfer_events !== old_events)
      fail(0, $sformatf("changed from %h to %h at %0.1f ns, %s", old_events, u_cfg_sync.transfer_events, $realtime, point_label));

  always @(u_cfg_sync.transfer_count)
    if (window_open && u_cfg_sync.transfer_count !== old_count)
      fail(1, $sformatf("changed from %h to %h at %0.1f ns, %s", old_count, u_cfg_sync.transfer_count, $realtime, point_label));

`ifdef STATUS_RESULT
  always @(u_cfg_sync.transfer_result)
    if (window_open && u_cfg_sync.transfer_result !== old_result)
      fail(2, $sformatf("changed from %h to %h at %0.1f ns, %s", old_result, u_cfg_sync.transfer_result, $realtime, point_label));
`endif

  always @(posedge clk_reg)
    if (window_open && u_cfg_sync.request_synced === 1'b1 && u_cfg_sync.status_ack === 1'b0) begin
      window_loads++;
      #1;
      if (status_events !== old_events)
        fail(3, $sformatf("loaded %h, the transfer held %h, at %0.1f ns, %s", status_events, old_events, $realtime, point_label));
      if (status_frame_count !== old_count)
        fail(4, $sformatf("loaded %h, the transfer held %h, at %0.1f ns, %s", status_frame_count, old_count, $realtime, point_label));
`ifdef STATUS_RESULT
      if ({u_cfg_sync.status_carried, mbist_runs, mbist_fail_macro, mbist_fail_address, mbist_fail, mbist_refused,
           mbist_done, u_cfg_sync.result_busy} !== old_result)
        fail(5, $sformatf("loaded %h, the transfer held %h, at %0.1f ns, %s",
                          {u_cfg_sync.status_carried, mbist_runs, mbist_fail_macro, mbist_fail_address, mbist_fail,
                           mbist_refused, mbist_done, u_cfg_sync.result_busy}, old_result, $realtime, point_label));
`endif
    end

  // Stimulus

  task automatic clear_test_result();
    test_change = 1'b0;
    test_busy = 1'b0;
    test_done = 1'b0;
    test_refused = 1'b0;
    test_fail = '0;
    test_fail_address = '0;
    test_fail_macro = '0;
    test_runs = '0;
  endtask

  function automatic bit status_idle();
    return u_cfg_sync.status_request === 1'b0 && u_cfg_sync.ack_synced === 1'b0
        && u_cfg_sync.request_synced === 1'b0 && u_cfg_sync.status_ack === 1'b0 && u_cfg_sync.send === 1'b0;
  endfunction

  task automatic wait_status_idle(string where);
    int guard = 0;
    @(negedge clk_pix);
    while (!status_idle() && guard < GUARD_CYCLES) begin
      @(negedge clk_pix);
      guard++;
    end
    if (!status_idle()) fail(7, $sformatf("status handshake not idle %0d clk_pix cycles %s", GUARD_CYCLES, where));
  endtask

  // The pixel side fetches the held set by itself after rst_pix_n
  task automatic wait_set(string where);
    int guard = 0;
    while ((set_valid !== 1'b1 || commit_busy !== 1'b0 || start_enable !== 1'b1) && guard < GUARD_CYCLES) begin
      @(negedge clk_pix);
      guard++;
    end
    if (set_valid !== 1'b1 || start_enable !== 1'b1) fail(7, $sformatf("no set with ENABLE = 1 fetched %s", where));
  endtask

  task automatic pulse_frame_start(bit [4:0] events);
    @(negedge clk_pix);
    frame_start = 1'b1;
    frame_events = events;
    @(negedge clk_pix);
    frame_start = 1'b0;
    frame_events = '0;
  endtask

  // Moves clk_reg to the phase, then launches a transfer with new events, count and result.
  // Returns the time of the clk_pix edge at which status_request rose.
  task automatic launch_transfer(int phase, int point, output realtime request_time);
    int guard = 0;
    reg_phase = pix_period * (0.1 + 0.8 * phase / (PHASES - 1.0));
    align = 1;
    wait (align == 0);
    @(negedge clk_pix);
    frame_start = 1'b1;
    frame_events = 5'((point * 11 + phase * 5) % 31 + 1);
    test_change = 1'b1;
    test_done = 1'b1;
    test_fail = 8'(point * 37 + phase * 3 + 1);
    test_fail_address = 9'(point * 91 + phase * 17 + 5);
    test_fail_macro = 3'(point + phase + 1);
    test_runs = 8'(point * 13 + phase + 1);
    @(negedge clk_pix);
    frame_start = 1'b0;
    frame_events = '0;
    test_change = 1'b0;
    do begin
      @(posedge clk_pix);
      request_time = $realtime;
      #0.01;
      guard++;
    end while (u_cfg_sync.status_request !== 1'b1 && guard < GUARD_CYCLES);
    if (u_cfg_sync.status_request !== 1'b1) fail(7, "no status request after a frame start and events");
  endtask

  // clk_pix cycles from the rise of status_request until the handshake is idle
  task automatic measure_span(int phase, output int span);
    realtime request_time;
    int guard = 0;
    launch_transfer(phase, 0, request_time);
    while ((u_cfg_sync.status_request !== 1'b0 || u_cfg_sync.ack_synced !== 1'b0) && guard < GUARD_CYCLES) begin
      @(posedge clk_pix);
      #0.01;
      guard++;
    end
    span = guard;
    wait_status_idle("after the reference transfer");
  endtask

  // One point: a transfer, and rst_pix_n asserted in its cycle `point` (0 is the cycle in which
  // status_request rose)
  task automatic run_point(int phase, int point);
    realtime request_time;
    int pix_begin;
    int reg_begin;
    int guard = 0;
    real offset = pix_period * (0.15 + 0.35 * ((phase + point) % 3));
    point_label = $sformatf("rst_pix_n in cycle %0d of the transfer at clock phase %0d", point, phase);
    wait_set(point_label);
    for (int i = 0; i < 2 + point % 4; i++) begin
      pulse_frame_start(5'b0);
      wait_status_idle(point_label);
    end
    launch_transfer(phase, point, request_time);
    #(request_time + point * pix_period + offset - $realtime);

    old_events = u_cfg_sync.transfer_events;
    old_count = u_cfg_sync.transfer_count;
`ifdef STATUS_RESULT
    old_result = u_cfg_sync.transfer_result;
`endif
    window_open = 1;
    rst_pix_n = 1'b0;
    clear_test_result();
    pix_begin = pix_edge;
    reg_begin = reg_edge;
    while (pix_edge < pix_begin + RESET_PIX_CYCLES || reg_edge < reg_begin + RESET_REG_CYCLES) @(negedge clk_pix);
    if (u_cfg_sync.request_synced !== 1'b0)
      fail(6, $sformatf("still %b at the release, %s", u_cfg_sync.request_synced, point_label));
    rst_pix_n = 1'b1;

    while (window_open && guard < GUARD_CYCLES) begin
      @(negedge clk_pix);
      guard++;
    end
    if (window_open) fail(7, $sformatf("no transfer after the release, %s", point_label));
    window_open = 0;
    wait_status_idle(point_label);
    if (status_frame_count !== 8'd0 || status_events !== 5'd0)
      fail(4, $sformatf("FRAME_COUNT %h and events %h after the first transfer after the release, expected 0, %s",
                        status_frame_count, status_events, point_label));
`ifdef STATUS_RESULT
    if ({mbist_runs, mbist_fail_macro, mbist_fail_address, mbist_fail, mbist_refused, mbist_done} !== '0)
      fail(5, $sformatf("result %h after the first transfer after the release, expected 0, %s",
                        {mbist_runs, mbist_fail_macro, mbist_fail_address, mbist_fail, mbist_refused, mbist_done},
                        point_label));
`endif
  endtask

  initial begin
    int span;
    errors = 0;
    points = 0;
    window_open = 0;
    window_loads = 0;
    span_low = 1 << 30;
    span_high = 0;
    point_label = "";
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    commit = 1'b0;
    set_enable = 1'b1;
    set_bypass = 1'b0;
    set_line_width = 11'd32;
    set_frame_height = 11'd8;
    set_gain_r = 8'd64;
    set_gain_g = 8'd64;
    set_gain_b = 8'd64;
    set_vote_margin = 12'd32;
    set_vote_hysteresis = 12'd16;
    set_brightness_floor = 16'd64;
    set_desat_threshold = '0;
    set_desat_activity = 16'd512;
    set_desat_gain = 8'd128;
    mbist_start = 1'b0;
    frame_start = 1'b0;
    frame_events = '0;
    clear_test_result();
    if (pix_period <= 0.0) begin
      fail(7, "cannot run without +period_ns, the clk_pix period");
      finish();
    end

    // both resets, then a set with ENABLE = 1
    repeat (30) @(posedge clk_pix);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    commit = 1'b1;
    @(negedge clk_reg);
    commit = 1'b0;
    wait_set("after the first commit");
    wait_status_idle("after the first commit");

    for (int phase = 0; phase < PHASES; phase++) begin
      measure_span(phase, span);
      if (span < span_low) span_low = span;
      if (span > span_high) span_high = span;
      for (int point = 0; point <= span; point++) begin
        run_point(phase, point);
        points++;
      end
    end

    if (window_loads == 0) fail(7, "no register-side load fell in a reset window, so the sweep missed the crossing");
    finish();
  end

endmodule
