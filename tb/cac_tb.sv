`timescale 1ns/1ps
// Self-checking testbench of cac, one test a run (+test=NAME, +seed=N, +period_ns=P)

// Stimulus and frame timing
package cac_bench_pkg;
  import cac_model::*;

  // xorshift, so a seed gives the same stimulus in every simulator
  class bench_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b);
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // uniform in low..high, both included
    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  typedef struct {
    int          edge_index;
    bit          sof;
    bit          eol;
    bit [29:0]   data;
  } beat_t;

  typedef struct {
    int          load_edge;
    int          window_edge;
    bit [29:0]   data[2];
    bit          sof;
    bit          eol;
  } output_t;

  function automatic int clip10(int value);
    return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
  endfunction

  // Images

  function automatic void flat_image(int width, height, bit [29:0] value, output bit [29:0] image[]);
    image = new[width * height];
    foreach (image[i]) image[i] = value;
  endfunction

  function automatic void noise_image(bench_random rng, int width, height, int low, high,
                                      output bit [29:0] image[]);
    image = new[width * height];
    foreach (image[i])
      image[i] = pack(rng.range(low, high), rng.range(low, high), rng.range(low, high));
  endfunction

  // A sharp scene of gradients, steps and noise, then each channel blurred by a radius that
  // changes from band to band, so that every channel is the sharpest somewhere.
  function automatic void natural_image(bench_random rng, int width, height,
                                        output bit [29:0] image[]);
    int scene[];
    int blurred[];
    int base = rng.range(100, 700);
    int slope_x = rng.range(-300, 300);
    int slope_y = rng.range(-300, 300);
    int steps = 3 + width / 64;
    int step_x[], step_y[], step_value[], step_kind[];
    int band = rng.range(8, 40);
    int band_radius[];

    scene = new[width * height];
    step_x = new[steps];
    step_y = new[steps];
    step_value = new[steps];
    step_kind = new[steps];
    for (int i = 0; i < steps; i++) begin
      step_x[i] = rng.range(0, width - 1);
      step_y[i] = rng.range(0, height - 1);
      step_value[i] = rng.range(-400, 400);
      step_kind[i] = rng.range(0, 2);
    end
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        int value = base + slope_x * x / width + slope_y * y / ((height > 1) ? height : 1);
        for (int i = 0; i < steps; i++)
          case (step_kind[i])
            0: if (x >= step_x[i]) value += step_value[i];
            1: if (y >= step_y[i]) value += step_value[i] / 2;
            default: if (x + y >= step_x[i] + step_y[i]) value += step_value[i];
          endcase
        value += rng.range(-12, 12);
        scene[y * width + x] = clip10(value);
      end

    band_radius = new[3 * (width / band + 1)];
    foreach (band_radius[i]) band_radius[i] = rng.range(0, 2);
    // one flat array for the three channels: the simulator drops writes into an
    // unpacked array of dynamic arrays
    blurred = new[3 * width * height];
    for (int c = 0; c < 3; c++) begin
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          int radius = band_radius[3 * (x / band) + c];
          int total = 0;
          int count = 0;
          for (int dx = -radius; dx <= radius; dx++) begin
            int xx = x + dx;
            if (xx < 0) xx = 0;
            if (xx >= width) xx = width - 1;
            total += scene[y * width + xx];
            count++;
          end
          blurred[c * width * height + y * width + x] = clip10(total / count + ((c == 1) ? 0 : rng.range(-3, 3)));
        end
    end
    image = new[width * height];
    foreach (image[i]) image[i] = pack(blurred[i], blurred[width * height + i], blurred[2 * width * height + i]);
  endfunction

  // One frame as driven: its image, the settings it should run on, and the edge of every pixel
  // relative to the start of frame.
  class frame_job;
    int            width;
    int            height;
    int            half;
    bit [29:0]     image[];
    int            pixel_edge[];
    beat_t         beats[$];
    cac_settings_t set[2];
    bit            beats_ready;
    int            error_edge;
    string         name;

    function new(string job_name, int line_width, int frame_height, int window_width);
      name = job_name;
      width = line_width;
      height = frame_height;
      half = (window_width - 1) / 2;
      pixel_edge = new[width * height];
      error_edge = -1;
      set_regular(8);
    endfunction

    // every line without gaps and the given idle cycles between lines
    function void set_regular(int idle);
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
          pixel_edge[y * width + x] = y * (width + idle) + x;
    endfunction

    // gaps of one cycle, long gaps after even and odd pixels, random legal blanking, and an
    // irregular last line
    function void set_gaps(bench_random rng, int gap_percent, int long_percent, int last_line_gaps);
      int t = 0;
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          if (x > 0) begin
            t++;
            if (y == height - 1 && rng.chance(last_line_gaps)) t += rng.range(1, 30);
            else if (rng.chance(long_percent)) t += rng.range(5, 60);
            else if (rng.chance(gap_percent)) t += 1;
          end
          pixel_edge[y * width + x] = t;
        end
        t += 9 + (rng.chance(40) ? 0 : rng.range(0, 40));
      end
    endfunction

    function int line_start(int row);
      return pixel_edge[row * width];
    endfunction

    function int line_end(int row);
      return pixel_edge[row * width + width - 1];
    endfunction

    function int period();
      int p = line_start(height - 1) - line_start(height - 2);
      return (p > 16383) ? 16383 : p;
    endfunction

    // start of virtual line 0 or 1
    function int virtual_start(int index);
      int s0 = line_start(height - 1) + period();
      int e0 = line_end(height - 1) + 9;
      int v0 = (s0 > e0) ? s0 : e0;
      int s1 = v0 + period();
      int e1 = v0 + width - 1 + 9;
      if (index == 0) return v0;
      return (s1 > e1) ? s1 : e1;
    endfunction

    // edge of the pixel, real or generated, at input row and column
    function int window_edge(int row, int column);
      int start, last;
      if (row < height) begin
        if (column < width) return pixel_edge[row * width + column];
        last = line_end(row);
      end else begin
        start = virtual_start(row - height);
        if (column < width) return start + column;
        last = start + width - 1;
      end
      return last + column - (width - 1);
    endfunction

    // first edge at which the next start of frame is honoured
    function int honour_edge();
      return virtual_start(1) + width - 1 + half + 20;
    endfunction

    function void build_beats();
      beats_ready = 1;
      beats.delete();
      for (int i = 0; i < width * height; i++) begin
        beat_t b;
        b.edge_index = pixel_edge[i];
        b.sof = (i == 0);
        b.eol = (i % width) == width - 1;
        b.data = image[i];
        beats.push_back(b);
      end
    endfunction

    function int last_beat_edge();
      int last = 0;
      foreach (beats[i]) if (beats[i].edge_index > last) last = beats[i].edge_index;
      return last;
    endfunction

    // output pixels relative to the start of frame; with an error, only the windows that
    // closed before it
    function void expected_outputs(int window_width, int candidates, output output_t outputs[$]);
      bit [29:0] frame_first[];
      bit [29:0] frame_last[];
      outputs.delete();
      correct_frame(image, set[0], window_width, frame_first);
      correct_frame(image, set[candidates - 1], window_width, frame_last);
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          output_t o;
          o.window_edge = window_edge(y + 2, x + half);
          o.load_edge = o.window_edge + 18;
          o.data[0] = frame_first[y * width + x];
          o.data[1] = frame_last[y * width + x];
          o.sof = (y == 0 && x == 0);
          o.eol = (x == width - 1);
          if (error_edge < 0 || o.window_edge < error_edge) outputs.push_back(o);
        end
    endfunction
  endclass

endpackage

module cac_tb;
  import cac_model::*;
  import cac_bench_pkg::*;

  localparam int WINDOW_WIDTH = 3;
  localparam int HALF = (WINDOW_WIDTH - 1) / 2;
  localparam int LATENCY = 19;
  localparam int REVISION = 1;
  localparam real REG_PERIOD = 20.0;
  localparam real FLAG_DELAY = 40 * REG_PERIOD;
  // the commit crossing is 2 to 4 clk_pix cycles after the clk_reg edge, with margin
  localparam real COMMIT_MARGIN = 200.0;
  localparam int RESET_RELEASE_EDGES = 2;

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h04;
  localparam bit [7:0] ADDR_STATUS = 8'h08;
  localparam bit [7:0] ADDR_LINE_WIDTH = 8'h0C;
  localparam bit [7:0] ADDR_FRAME_HEIGHT = 8'h10;
  localparam bit [7:0] ADDR_GAIN_R = 8'h14;
  localparam bit [7:0] ADDR_GAIN_G = 8'h18;
  localparam bit [7:0] ADDR_GAIN_B = 8'h1C;
  localparam bit [7:0] ADDR_VOTE_MARGIN = 8'h20;
  localparam bit [7:0] ADDR_VOTE_HYSTERESIS = 8'h24;
  localparam bit [7:0] ADDR_BRIGHTNESS_FLOOR = 8'h28;

  localparam int FLAG_SOF_EARLY = 16;
  localparam int FLAG_LINE_SHORT = 17;
  localparam int FLAG_LINE_LONG = 18;
  localparam int FLAG_HBLANK_SHORT = 19;
  localparam int FLAG_FRAME_LONG = 20;
  localparam int FLAG_COMMIT_REFUSED = 24;
  localparam bit [31:0] FLAG_BITS = 32'h011F_0000;

  // Ports

  logic        clk_pix;
  logic        clk_reg;
  logic        rst_pix_n;
  logic        rst_reg_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        pix_in_valid;
  logic        pix_in_sof;
  logic        pix_in_eol;
  logic [29:0] pix_in_data;
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic [29:0] pix_out_data;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  cac dut (
    .clk_pix       (clk_pix),
    .clk_reg       (clk_reg),
    .rst_pix_n     (rst_pix_n),
    .rst_reg_n     (rst_reg_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_data  (pix_out_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // Run state

  string       test_name;
  int          seed;
  real         pix_period;
  real         reg_offset;
  bench_random rng;
  int          error_count;
  string       first_error;
  realtime     watchdog_limit;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
      $display("BENCH FAIL %s", message);
    end
    if (error_count <= 20) $error("%s", message);
    if (error_count == 200) begin
      $display("BENCH FAIL too many errors, first: %s", first_error);
      $finish;
    end
  endfunction

  function automatic void bench_bug(string message);
    fail({"testbench: ", message});
  endfunction

  // Clocks

  int      pix_edge;
  int      reg_edge;
  realtime pix_edge_time;
  realtime reg_edge_time;

  initial begin
    clk_pix = 1'b0;
    pix_period = 8.51;
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 8.51;
    forever #(pix_period / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    clk_reg = 1'b0;
    seed = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    reg_offset = 1.0 + (seed * 7.37) - 19.0 * $floor((seed * 7.37) / 19.0);
    #(reg_offset);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  initial begin
    pix_edge = 0;
    reg_edge = 0;
    pix_edge_time = 0;
    reg_edge_time = 0;
  end

  always @(posedge clk_pix) begin
    pix_edge = pix_edge + 1;
    pix_edge_time = $realtime;
  end

  always @(posedge clk_reg) begin
    reg_edge = reg_edge + 1;
    reg_edge_time = $realtime;
  end

  function automatic realtime pix_time(int edge_index);
    return pix_edge_time + (edge_index - pix_edge) * pix_period;
  endfunction

  // first pixel edge at or after a time
  function automatic int pix_edge_after(realtime t);
    int k = pix_edge + 1;
    while (pix_time(k) < t) k++;
    return k;
  endfunction

  task automatic wait_pix(int cycles);
    repeat (cycles) @(negedge clk_pix);
  endtask

  task automatic wait_pix_edge(int edge_index);
    while (pix_edge < edge_index) @(negedge clk_pix);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(negedge clk_reg);
  endtask

  task automatic wait_until(realtime t);
    if ($realtime < t) #(t - $realtime);
  endtask

  initial begin
    watchdog_limit = 2_000_000;
    forever begin
      #10000;
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog at %0.0f ns in test %s", $realtime, test_name));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // Pixel driver

  beat_t beats[int];
  bit    junk_when_idle;
  int    driven_edge;

  task automatic put_beat(int edge_index, beat_t b);
    if (edge_index <= driven_edge) bench_bug($sformatf("beat for past edge %0d", edge_index));
    if (beats.exists(edge_index)) bench_bug($sformatf("two beats at edge %0d", edge_index));
    beats[edge_index] = b;
  endtask

  always @(negedge clk_pix) begin : pixel_driver
    int next_edge;
    next_edge = pix_edge + 1;
    driven_edge = next_edge;
    if (beats.exists(next_edge)) begin
      pix_in_valid <= 1'b1;
      pix_in_sof <= beats[next_edge].sof;
      pix_in_eol <= beats[next_edge].eol;
      pix_in_data <= beats[next_edge].data;
      beats.delete(next_edge);
    end else begin
      pix_in_valid <= 1'b0;
      if (junk_when_idle && rng != null) begin
        pix_in_sof <= rng.chance(30);
        pix_in_eol <= rng.chance(30);
        pix_in_data <= 30'(rng.next());
      end
    end
  end

  // Output expectations, keyed by the edge at which the output register loads the pixel

  typedef struct {
    int        group;
    int        window_edge;
    bit [29:0] data[2];
    bit        sof;
    bit        eol;
  } expect_t;

  localparam int PRESENCE_MUST = 0;
  localparam int PRESENCE_EITHER = 1;

  expect_t  expects[int];
  bit       free_edges[int];
  int       group_count;
  int       group_presence[int];
  int       group_decided[int];    // -1 undecided, 0 absent, 1 present
  bit [1:0] group_viable[int];
  string    group_name[int];
  int       group_seen[int];
  int       group_total[int];

  bit          pix_check;
  int          checked_edge;
  bit          last_data_known;
  logic [29:0] last_data;
  int          pixels_seen;
  int          latency_min;
  int          latency_max;
  int          latency_window[$];
  bit          measure_lines;
  int          line_first_edge;
  int          line_pixels;
  real         min_pixels_per_clock;

  task automatic add_expect(int load_edge, expect_t e);
    if (load_edge <= checked_edge) bench_bug($sformatf("expectation for past edge %0d", load_edge));
    if (expects.exists(load_edge)) bench_bug($sformatf("two output pixels at edge %0d", load_edge));
    expects[load_edge] = e;
  endtask

  function automatic int new_group(string name, int presence, int candidates);
    group_count++;
    group_presence[group_count] = presence;
    group_decided[group_count] = (presence == PRESENCE_MUST) ? 1 : -1;
    group_viable[group_count] = (candidates == 2) ? 2'b11 : 2'b01;
    group_name[group_count] = name;
    group_seen[group_count] = 0;
    group_total[group_count] = 0;
    return group_count;
  endfunction

  // frame abandoned at an edge: windows that close at or after it are not defined
  task automatic abandon_outputs(int error_edge);
    int keys[$];
    foreach (expects[k]) if (k >= error_edge + 18) keys.push_back(k);
    foreach (keys[i]) expects.delete(keys[i]);
    for (int k = error_edge + 18; k <= error_edge + 18 + HALF + 3; k++) free_edges[k] = 1;
  endtask

  always @(negedge clk_pix) begin : output_monitor
    int      k;
    expect_t e;
    bit      valid_expected;
    bit      free;
    bit [1:0] viable;
    int      latency;
    real     ratio;
    k = pix_edge;
    checked_edge = k;
    if (pix_check) begin
      free = free_edges.exists(k);
      if (free) free_edges.delete(k);
      valid_expected = 0;
      if (expects.exists(k)) begin
        e = expects[k];
        expects.delete(k);
        if (group_decided[e.group] == -1) group_decided[e.group] = (pix_out_valid === 1'b1);
        valid_expected = group_decided[e.group] == 1;
        if (valid_expected) group_seen[e.group]++;
        group_total[e.group]++;
      end
      if (!rst_pix_n) begin
        if (pix_out_valid !== 1'b0) fail($sformatf("pix_out_valid %b during rst_pix_n at edge %0d", pix_out_valid, k));
      end else if (free) begin
        if ($isunknown(pix_out_valid)) fail($sformatf("pix_out_valid unknown at edge %0d", k));
      end else if (valid_expected) begin
        if (pix_out_valid !== 1'b1) begin
          fail($sformatf("missing output pixel at edge %0d (%s, window edge %0d, data %h)",
                         k, group_name[e.group], e.window_edge, e.data[0]));
        end else begin
          viable = group_viable[e.group];
          if (pix_out_data !== e.data[0]) viable[0] = 0;
          if (pix_out_data !== e.data[1]) viable[1] = 0;
          if (viable == 0)
            fail($sformatf("pixel data at edge %0d (%s, window edge %0d): got %h expected %h",
                           k, group_name[e.group], e.window_edge, pix_out_data,
                           (group_viable[e.group][0] ? e.data[0] : e.data[1])));
          else
            group_viable[e.group] = viable;
          if (pix_out_sof !== e.sof || pix_out_eol !== e.eol)
            fail($sformatf("pixel flags at edge %0d (%s): got sof %b eol %b expected %b %b",
                           k, group_name[e.group], pix_out_sof, pix_out_eol, e.sof, e.eol));
        end
      end else begin
        if (pix_out_valid !== 1'b0)
          fail($sformatf("unexpected pix_out_valid %b at edge %0d", pix_out_valid, k));
      end

      if (pix_out_valid === 1'b0) begin
        if (pix_out_sof !== 1'b0 || pix_out_eol !== 1'b0)
          fail($sformatf("pix_out_sof/eol %b%b while not valid at edge %0d", pix_out_sof, pix_out_eol, k));
        if (last_data_known && pix_out_data !== last_data)
          fail($sformatf("pix_out_data changed while not valid at edge %0d: %h to %h", k, last_data, pix_out_data));
      end else if (pix_out_valid === 1'b1) begin
        last_data = pix_out_data;
        last_data_known = 1;
        pixels_seen++;
        if (latency_window.size() > 0) begin
          latency = k + 1 - latency_window.pop_front();
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
        if (measure_lines) begin
          if (line_pixels == 0) line_first_edge = k;
          line_pixels++;
          if (pix_out_eol === 1'b1) begin
            ratio = real'(line_pixels) / real'(k - line_first_edge + 1);
            if (ratio < min_pixels_per_clock) min_pixels_per_clock = ratio;
            line_pixels = 0;
          end
        end
      end
    end
  end

  // Register port

  bit          reg_busy;
  bit          reg_check;
  int          reg_release_edge;   // first clk_reg edge after rst_reg_n rose
  realtime     reg_free_time;
  realtime     last_access_time;

  always @(negedge clk_reg) begin : ack_monitor
    if (reg_check && !reg_busy && reg_ack !== 1'b0)
      fail($sformatf("reg_ack %b outside an access at %0t", reg_ack, $realtime));
  end

  // Every access goes through one process, so that the simulator compiles the handshake once.
  bit        call_write;
  bit [7:0]  call_address;
  bit [31:0] call_data;
  bit [31:0] call_read_data;
  int        call_hold;
  int        reg_calls;
  int        reg_returns;

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, input int hold = 0);
    call_write = write;
    call_address = address;
    call_data = data;
    call_hold = hold;
    reg_calls++;
    wait (reg_returns == reg_calls);
    read_data = call_read_data;
  endtask

  initial begin
    reg_calls = 0;
    reg_returns = 0;
    forever begin
      wait (reg_calls != reg_returns);
      reg_access_body(call_write, call_address, call_data, call_read_data, call_hold);
      reg_returns++;
    end
  end

  // Four-phase access. It starts at once when called at the clk_reg falling edge where the
  // previous access saw reg_ack low, so that two accesses can run back to back. Right after
  // rst_reg_n the register domain is still held by its reset synchronizer, so reg_req is
  // first sampled at the second edge after the first one that sees rst_reg_n high.
  task automatic reg_access_body(input bit write, input bit [7:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, input int hold);
    int   sample_edge;
    int   ack_edge;
    int   drop_edge;
    int   guard;
    logic [31:0] held;
    if ($realtime != reg_free_time) @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_busy = 1;
    sample_edge = reg_edge + 1;
    if (sample_edge < reg_release_edge + RESET_RELEASE_EDGES) sample_edge = reg_release_edge + RESET_RELEASE_EDGES;
    ack_edge = sample_edge + 1;
    guard = 0;
    do begin
      @(negedge clk_reg);
      if (reg_edge < ack_edge && reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b at edge %0d, before the edge after the one that samples reg_req (%0d, addr %h)",
                       reg_ack, reg_edge, sample_edge, address));
      if (reg_edge == ack_edge && reg_ack !== 1'b1)
        fail($sformatf("reg_ack %b not high at the edge after the one that samples reg_req (%0d, addr %h)",
                       reg_ack, sample_edge, address));
      guard++;
      if (guard > 60) begin
        fail($sformatf("no reg_ack for access to %h", address));
        break;
      end
    end while (reg_ack !== 1'b1);
    last_access_time = reg_edge_time - (reg_edge - sample_edge) * REG_PERIOD;
    read_data = reg_rdata;
    held = reg_rdata;
    if (!write && $isunknown(reg_rdata)) fail($sformatf("reg_rdata unknown reading %h", address));
    if (rng != null) begin
      reg_write = rng.chance(50);
      reg_addr = 8'(rng.next());
      reg_wdata = rng.next();
    end
    repeat (hold) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b1) fail($sformatf("reg_ack fell while reg_req high (addr %h)", address));
      if (!write && reg_rdata !== held) fail($sformatf("reg_rdata changed while reg_ack high (addr %h)", address));
    end
    reg_req = 1'b0;
    drop_edge = reg_edge + 1;
    guard = 0;
    do begin
      @(negedge clk_reg);
      if (reg_edge == drop_edge && reg_ack !== 1'b1)
        fail($sformatf("reg_ack fell at the edge that samples reg_req low (addr %h)", address));
      if (reg_edge == drop_edge + 1 && reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b still high at the edge after the one that samples reg_req low (addr %h)", reg_ack, address));
      if (!write && reg_ack === 1'b1 && reg_rdata !== held)
        fail($sformatf("reg_rdata changed while reg_ack high (addr %h)", address));
      guard++;
      if (guard > 60) begin
        fail($sformatf("reg_ack stuck high after access to %h", address));
        break;
      end
    end while (reg_ack !== 1'b0);
    reg_busy = 0;
    reg_free_time = $realtime;
  endtask

  task automatic reg_write_word(bit [7:0] address, bit [31:0] data, int hold = 0);
    bit [31:0] unused;
    reg_access(1, address, data, unused, hold);
  endtask

  task automatic reg_read_word(bit [7:0] address, output bit [31:0] data, input int hold = 0);
    reg_access(0, address, 0, data, hold);
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read_word(address, data);
    if (data !== expected) fail($sformatf("%s: register %h read %h expected %h", what, address, data, expected));
  endtask

  // What the bench knows of both domains

  cac_settings_t reg_copy;          // register domain's setting registers
  bit            held_valid;        // a committed set is held
  cac_settings_t held_set;
  bit            commit_waiting;    // committed, not yet adopted
  realtime       commit_time;       // clk_reg edge that sampled the commit
  realtime       pending_free_time; // COMMIT_PENDING may read 1 until then
  bit            pix_has_set;
  int            pix_set_edge;      // edge from which the fetched set is surely there
  cac_settings_t active_set;
  int            busy_until;        // earliest edge of an honoured start of frame
  int            quiet_until;       // no start of frame before, after an abandoned frame
  int            frame_count;       // pixel domain's count
  bit            count_known;
  bit            count_previous_known;
  int            count_shown;       // what STATUS shows once settled
  int            count_previous;    // what it may still show shortly after a change
  realtime       count_time;
  realtime       flag_event[32][$];
  bit            flag_unsure[32];
  realtime       flag_unsure_time[32];

  function automatic cac_settings_t random_settings(int width, int height);
    cac_settings_t s = reset_settings();
    s.enable = 1;
    s.bypass = rng.chance(10);
    s.line_width = width;
    s.frame_height = height;
    for (int c = 0; c < 3; c++)
      s.gain[c] = rng.chance(30) ? rng.range(56, 72) : rng.chance(15) ? (rng.chance(50) ? 0 : 255) : rng.range(0, 255);
    s.vote_margin = rng.chance(10) ? 0 : rng.chance(5) ? 4095 : rng.range(1, 120);
    s.vote_hysteresis = rng.chance(10) ? 0 : rng.chance(5) ? 4095 : rng.range(0, 120);
    case (rng.range(0, 5))
      0: s.brightness_floor = 0;
      1: s.brightness_floor = rng.range(1, 63);
      2: s.brightness_floor = 65535;
      default: s.brightness_floor = rng.range(0, 4000);
    endcase
    return s;
  endfunction

  // Events seen by STATUS

  task automatic note_event(int bit_index, realtime t);
    flag_event[bit_index].push_back(t);
  endtask

  // A clear erases the events that surely reached the register domain before it. An event
  // still in flight may or may not have, so the flag is unsure until a later clear.
  task automatic note_clear(bit [31:0] mask, realtime t);
    for (int b = 16; b < 32; b++)
      if (mask[b]) begin
        realtime keep[$];
        if (flag_unsure[b] && flag_unsure_time[b] + FLAG_DELAY <= t) flag_unsure[b] = 0;
        for (int i = 0; i < flag_event[b].size(); i++) begin
          if (flag_event[b][i] >= t) keep.push_back(flag_event[b][i]);
          else if (flag_event[b][i] + FLAG_DELAY > t) mark_unsure(b, flag_event[b][i]);
        end
        flag_event[b] = keep;
      end
  endtask

  function automatic void mark_unsure(int b, realtime t);
    if (!flag_unsure[b] || t > flag_unsure_time[b]) flag_unsure_time[b] = t;
    flag_unsure[b] = 1;
  endfunction

  task automatic clear_flags(bit [31:0] mask);
    reg_write_word(ADDR_STATUS, mask);
    note_clear(mask, last_access_time);
  endtask

  string status_where;
  int    status_calls;
  int    status_returns;

  // read STATUS and compare what is certain at the read's edge
  task automatic check_status(string where);
    status_where = where;
    status_calls++;
    wait (status_returns == status_calls);
  endtask

  initial begin
    status_calls = 0;
    status_returns = 0;
    forever begin
      wait (status_calls != status_returns);
      check_status_body(status_where);
      status_returns++;
    end
  end

  task automatic check_status_body(string where);
    bit [31:0] status;
    realtime   t;
    reg_read_word(ADDR_STATUS, status);
    t = last_access_time;
    for (int b = 16; b < 32; b++) begin
      bit must = 0;
      bit may = flag_unsure[b];
      for (int i = 0; i < flag_event[b].size(); i++) begin
        may = 1;
        if (flag_event[b][i] + FLAG_DELAY <= t) must = 1;
      end
      if (FLAG_BITS[b]) begin
        if (must && !status[b]) fail($sformatf("%s: STATUS bit %0d is 0, an event was due (read %h)", where, b, status));
        if (!may && status[b]) fail($sformatf("%s: STATUS bit %0d is 1 without an event (read %h)", where, b, status));
      end else if (b != 24 && status[b]) begin
        fail($sformatf("%s: STATUS bit %0d is 1 (read %h)", where, b, status));
      end
    end
    if (status[15:9] != 0) fail($sformatf("%s: STATUS reserved bits set (read %h)", where, status));
    if (commit_waiting && !status[8]) fail($sformatf("%s: COMMIT_PENDING is 0 with a commit waiting", where));
    if (!commit_waiting && t >= pending_free_time && status[8]) fail($sformatf("%s: COMMIT_PENDING is 1 with no commit waiting", where));
    if (count_known) begin
      bit ok = status[7:0] == 8'(count_shown);
      if (t < count_time + FLAG_DELAY && (!count_previous_known || status[7:0] == 8'(count_previous))) ok = 1;
      if (!ok) fail($sformatf("%s: FRAME_COUNT %0d expected %0d", where, status[7:0], 8'(count_shown)));
    end
  endtask

  // Settings and commit

  task automatic write_fields(cac_settings_t s);
    reg_write_word(ADDR_LINE_WIDTH, 32'(s.line_width));
    reg_write_word(ADDR_FRAME_HEIGHT, 32'(s.frame_height));
    reg_write_word(ADDR_GAIN_R, 32'(s.gain[0]));
    reg_write_word(ADDR_GAIN_G, 32'(s.gain[1]));
    reg_write_word(ADDR_GAIN_B, 32'(s.gain[2]));
    reg_write_word(ADDR_VOTE_MARGIN, 32'(s.vote_margin));
    reg_write_word(ADDR_VOTE_HYSTERESIS, 32'(s.vote_hysteresis));
    reg_write_word(ADDR_BRIGHTNESS_FLOOR, 32'(s.brightness_floor));
    reg_copy.line_width = s.line_width & 2047;
    reg_copy.frame_height = s.frame_height & 2047;
    reg_copy.gain = s.gain;
    reg_copy.vote_margin = s.vote_margin;
    reg_copy.vote_hysteresis = s.vote_hysteresis;
    reg_copy.brightness_floor = s.brightness_floor;
  endtask

  function automatic void reg_copy_store(bit [7:0] address, bit [31:0] data);
    case (address)
      ADDR_CONTROL: begin
        reg_copy.enable = data[0];
        reg_copy.bypass = data[1];
      end
      ADDR_LINE_WIDTH:       reg_copy.line_width = data[10:0];
      ADDR_FRAME_HEIGHT:     reg_copy.frame_height = data[10:0];
      ADDR_GAIN_R:           reg_copy.gain[0] = data[7:0];
      ADDR_GAIN_G:           reg_copy.gain[1] = data[7:0];
      ADDR_GAIN_B:           reg_copy.gain[2] = data[7:0];
      ADDR_VOTE_MARGIN:      reg_copy.vote_margin = data[11:0];
      ADDR_VOTE_HYSTERESIS:  reg_copy.vote_hysteresis = data[11:0];
      ADDR_BRIGHTNESS_FLOOR: reg_copy.brightness_floor = data[15:0];
      default: ;
    endcase
  endfunction

  function automatic bit size_in_range(cac_settings_t s);
    return s.line_width >= 16 && s.line_width <= 1920 && s.frame_height >= 8 && s.frame_height <= 1080;
  endfunction

  // the commit bit with this write's ENABLE and BYPASS
  task automatic commit_write(bit enable, bit bypass, input int hold = 0);
    bit refused;
    reg_write_word(ADDR_CONTROL, {23'b0, 1'b1, 6'b0, bypass, enable}, hold);
    reg_copy.enable = enable;
    reg_copy.bypass = bypass;
    refused = commit_waiting || !size_in_range(reg_copy);
    if (!commit_waiting && last_access_time < pending_free_time)
      bench_bug("commit while COMMIT_PENDING may still read 1");
    if (refused) begin
      // the register domain sets it at once, so it must read 1 from the next cycle on
      note_event(FLAG_COMMIT_REFUSED, last_access_time - FLAG_DELAY + REG_PERIOD);
    end else begin
      held_valid = 1;
      held_set = reg_copy;
      commit_time = last_access_time;
      if (pix_has_set || !rst_pix_n) begin
        commit_waiting = 1;
      end else begin
        // a pixel domain without a set takes it at once
        pix_has_set = 1;
        active_set = held_set;
        pix_set_edge = pix_edge_after(commit_time + COMMIT_MARGIN);
        pending_free_time = commit_time + FLAG_DELAY;
      end
    end
  endtask

  // writes without a commit must not reach the set that waits
  task automatic scribble_settings();
    bit [7:0] fields[9] = '{ADDR_CONTROL, ADDR_LINE_WIDTH, ADDR_FRAME_HEIGHT, ADDR_GAIN_R, ADDR_GAIN_G,
                            ADDR_GAIN_B, ADDR_VOTE_MARGIN, ADDR_VOTE_HYSTERESIS, ADDR_BRIGHTNESS_FLOOR};
    foreach (fields[i]) begin
      bit [31:0] value = rng.next() & ~32'h100;
      reg_write_word(fields[i], value);
      reg_copy_store(fields[i], value);
    end
  endtask

  task automatic commit_settings(cac_settings_t s);
    write_fields(s);
    commit_write(s.enable, s.bypass);
  endtask

  // poll until COMMIT_PENDING reads 0
  task automatic wait_commit_idle(string where);
    bit [31:0] status;
    int guard = 0;
    do begin
      reg_read_word(ADDR_STATUS, status);
      guard++;
    end while (status[8] && guard < 40);
    if (status[8]) fail($sformatf("%s: COMMIT_PENDING stays 1", where));
    if (!commit_waiting) pending_free_time = 0;
  endtask

  // Frames

  int      frames_honoured;
  cac_settings_t sweep_other;
  realtime group_start_time[int];

  function automatic void count_frame(realtime t);
    frame_count = (frame_count + 1) % 256;
    count_previous_known = count_known;
    count_previous = count_shown;
    count_shown = frame_count;
    count_known = 1;
    count_time = t;
    frames_honoured++;
  endfunction

  // Predicts whether a start of frame at this edge is honoured and on which set, and schedules
  // its stream and its output pixels. Returns the group of its outputs, or 0.
  frame_job frame_call_job;
  int       frame_call_start;
  int       frame_call_group;
  int       frame_call_presence;
  bit       frame_call_sweep;
  int       frame_calls;
  int       frame_returns;

  task automatic run_frame(frame_job job, int start, output int group, input int presence = PRESENCE_MUST,
                           input bit sweep = 0);
    frame_call_job = job;
    frame_call_start = start;
    frame_call_presence = presence;
    frame_call_sweep = sweep;
    frame_calls++;
    wait (frame_returns == frame_calls);
    group = frame_call_group;
  endtask

  initial begin
    frame_calls = 0;
    frame_returns = 0;
    forever begin
      wait (frame_calls != frame_returns);
      run_frame_body(frame_call_job, frame_call_start, frame_call_group, frame_call_presence, frame_call_sweep);
      frame_returns++;
    end
  end

  task automatic run_frame_body(frame_job job, int start, output int group, input int presence,
                                input bit sweep);
    realtime       t = pix_time(start);
    cac_settings_t candidate[2];
    int            candidates = 1;
    output_t       outputs[$];
    group = 0;
    if (start < quiet_until) bench_bug($sformatf("%s: start of frame at %0d inside an abandoned frame's drain", job.name, start));
    if (start < busy_until) bench_bug($sformatf("%s: start of frame at %0d before %0d", job.name, start, busy_until));
    if (!job.beats_ready) job.build_beats();
    if (job.beats.size() > 0 && job.beats[0].edge_index != 0) bench_bug("first beat is not the start of frame");
    foreach (job.beats[i]) put_beat(start + job.beats[i].edge_index, job.beats[i]);

    if (!pix_has_set) return;
    if (presence == PRESENCE_MUST && start < pix_set_edge)
      bench_bug($sformatf("%s: start of frame before the set is surely there", job.name));
    candidate[0] = active_set;
    candidate[1] = active_set;
    if (sweep) begin
      candidate[1] = sweep_other;
      candidates = 2;
    end else if (commit_waiting) begin
      if (commit_time + COMMIT_MARGIN <= t) begin
        candidate[0] = held_set;
        candidate[1] = held_set;
      end else if (commit_time < t) begin
        candidate[1] = held_set;
        candidates = 2;
        if (candidate[0].enable != candidate[1].enable || candidate[0].line_width != candidate[1].line_width
            || candidate[0].frame_height != candidate[1].frame_height)
          bench_bug("commit meets a start of frame with a different size or ENABLE");
      end
      if (commit_time < t) begin
        commit_waiting = 0;
        active_set = held_set;
        pending_free_time = t + FLAG_DELAY;
      end
    end
    if (!candidate[0].enable) return;
    if (candidate[0].line_width != job.width || candidate[0].frame_height != job.height)
      bench_bug($sformatf("%s: frame is %0dx%0d, the set says %0dx%0d", job.name, job.width, job.height,
                          candidate[0].line_width, candidate[0].frame_height));
    job.set = candidate;
    job.expected_outputs(WINDOW_WIDTH, candidates, outputs);
    group = new_group(job.name, presence, candidates);
    group_start_time[group] = t;
    foreach (outputs[i]) begin
      expect_t e;
      e.group = group;
      e.window_edge = start + outputs[i].window_edge;
      e.data = outputs[i].data;
      e.sof = outputs[i].sof;
      e.eol = outputs[i].eol;
      add_expect(start + outputs[i].load_edge, e);
    end
    if (job.error_edge >= 0) begin
      for (int k = start + job.error_edge + 18; k <= start + job.error_edge + 18 + HALF + 3; k++)
        free_edges[k] = 1;
      busy_until = start + job.error_edge;
      quiet_until = start + job.last_beat_edge() + 100;
      if (quiet_until < start + job.error_edge + 200) quiet_until = start + job.error_edge + 200;
    end else begin
      busy_until = start + job.honour_edge();
    end
    if (presence == PRESENCE_MUST) count_frame(t);
  endtask

  // a frame that starts while another is in progress: SOF_EARLY, ignored whole
  task automatic run_early_frame(frame_job job, int start);
    if (start >= busy_until) bench_bug($sformatf("%s: early frame at %0d is not early (%0d)", job.name, start, busy_until));
    if (!job.beats_ready) job.build_beats();
    foreach (job.beats[i]) put_beat(start + job.beats[i].edge_index, job.beats[i]);
    abandon_outputs(start);
    note_event(FLAG_SOF_EARLY, pix_time(start));
    quiet_until = start + job.last_beat_edge() + 100;
    busy_until = start;
  endtask

  // a frame that is not honoured; no output and no event
  task automatic run_ignored_frame(frame_job job, int start);
    if (!job.beats_ready) job.build_beats();
    foreach (job.beats[i]) put_beat(start + job.beats[i].edge_index, job.beats[i]);
  endtask

  task automatic wait_group_done(int group);
    if (group == 0) return;
    while (1) begin
      bit pending = 0;
      foreach (expects[k]) if (expects[k].group == group) begin
        pending = 1;
        break;
      end
      if (!pending) break;
      @(negedge clk_pix);
    end
  endtask

  task automatic wait_quiet();
    int last = pix_edge;
    foreach (beats[k]) if (k > last) last = k;
    foreach (expects[k]) if (k > last) last = k;
    foreach (free_edges[k]) if (k > last) last = k;
    wait_pix_edge(last + 2);
  endtask

  // after a frame that was honoured or ignored whole, as the output showed
  task automatic settle_either(int group);
    wait_group_done(group);
    if (group != 0 && group_decided[group] == 1) begin
      count_frame(group_start_time[group]);
    end else if (group != 0) begin
      busy_until = pix_edge;
    end
  endtask

  // Resets

  task automatic pixel_reset_assert();
    int keys[$];
    rst_pix_n = 1'b0;
    foreach (expects[k]) if (k >= pix_edge) keys.push_back(k);
    foreach (keys[i]) expects.delete(keys[i]);
    free_edges.delete();
    foreach (beats[k]) if (beats[k].sof) bench_bug("start of frame scheduled across rst_pix_n");
    last_data_known = 0;
    pix_has_set = 0;
    busy_until = 0;
    quiet_until = 0;
    frame_count = 0;
    count_known = 0;
    // an event still on its way out of the pixel domain may be lost with it
    for (int b = 16; b < 24; b++) begin
      realtime keep[$];
      for (int i = 0; i < flag_event[b].size(); i++)
        if (flag_event[b][i] + FLAG_DELAY > $realtime) mark_unsure(b, flag_event[b][i]);
        else keep.push_back(flag_event[b][i]);
      flag_event[b] = keep;
    end
  endtask

  task automatic pixel_reset_release();
    rst_pix_n = 1'b1;
    if (held_valid) begin
      pix_has_set = 1;
      active_set = held_set;
      pix_set_edge = pix_edge + 24;
      if (commit_waiting) begin
        commit_waiting = 0;
        pending_free_time = $realtime + FLAG_DELAY + 24 * pix_period;
      end
    end
  endtask

  task automatic register_reset_assert();
    rst_reg_n = 1'b0;
    reg_copy = reset_settings();
    held_valid = 0;
    commit_waiting = 0;
    pending_free_time = 0;
    for (int b = 16; b < 32; b++) begin
      realtime keep[$];
      if (b < 24) begin
        for (int i = 0; i < flag_event[b].size(); i++)
          if (flag_event[b][i] >= $realtime) keep.push_back(flag_event[b][i]);
          else if (flag_event[b][i] + FLAG_DELAY > $realtime) mark_unsure(b, flag_event[b][i]);
        if (flag_unsure[b] && flag_unsure_time[b] + FLAG_DELAY <= $realtime) flag_unsure[b] = 0;
      end else begin
        flag_unsure[b] = 0;
      end
      flag_event[b] = keep;
    end
    if (count_time + FLAG_DELAY > $realtime) count_known = 0;
    count_shown = 0;
    count_previous = 0;
    count_previous_known = 1;
  endtask

  // The release is kept half a nanosecond or more away from a clk_reg edge, so that the
  // first edge to see rst_reg_n high is known in every simulator.
  task automatic release_register_reset();
    while ($realtime - reg_edge_time < 0.5 || reg_edge_time + REG_PERIOD - $realtime < 0.5) #0.25;
    rst_reg_n = 1'b1;
    reg_release_edge = reg_edge + 1;
  endtask

  task automatic register_reset_release();
    release_register_reset();
    // events that came during the reset arrive after it
    for (int b = 16; b < 24; b++)
      for (int i = 0; i < flag_event[b].size(); i++)
        if (flag_event[b][i] < $realtime) flag_event[b][i] = $realtime;
  endtask

  // holds a reset for at least 24 clk_pix and 10 clk_reg rising edges
  task automatic hold_reset(int pix_cycles = 24, int reg_cycles = 10);
    int pix_end = pix_edge + pix_cycles;
    int reg_end = reg_edge + reg_cycles;
    while (pix_edge < pix_end || reg_edge < reg_end) #(0.5);
  endtask

  task automatic pixel_reset(int pix_cycles = 24);
    pixel_reset_assert();
    hold_reset(pix_cycles, 10);
    pixel_reset_release();
  endtask

  task automatic register_reset(int reg_cycles = 10);
    register_reset_assert();
    hold_reset(24, reg_cycles);
    register_reset_release();
  endtask

  task automatic both_resets();
    pixel_reset_assert();
    register_reset_assert();
    hold_reset(24, 10);
    pixel_reset_release();
    register_reset_release();
    pix_has_set = 0;
  endtask

  // Start of run

  task automatic start_run();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_eol = 1'b0;
    pix_in_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;
    driven_edge = 0;
    checked_edge = 0;
    reg_busy = 0;
    reg_check = 0;
    reg_release_edge = 0;
    pix_check = 0;
    reg_free_time = -1;
    last_data_known = 0;
    junk_when_idle = 1;
    group_count = 0;
    pixels_seen = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    measure_lines = 0;
    line_pixels = 0;
    min_pixels_per_clock = 1.0e9;
    frames_honoured = 0;
    reg_copy = reset_settings();
    held_valid = 0;
    commit_waiting = 0;
    pending_free_time = 0;
    pix_has_set = 0;
    pix_set_edge = 0;
    busy_until = 0;
    quiet_until = 0;
    frame_count = 0;
    count_known = 1;
    count_previous_known = 1;
    count_shown = 0;
    count_previous = 0;
    count_time = -1.0e6;
    for (int b = 0; b < 32; b++) begin
      flag_event[b].delete();
      flag_unsure[b] = 0;
      flag_unsure_time[b] = 0;
    end
    #1;
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_pix(3);
    pix_check = 1;
    reg_check = 1;
    hold_reset(30, 12);
    rst_pix_n = 1'b1;
    release_register_reset();
    wait_reg(2);
  endtask

  task automatic check_id();
    reg_expect(ADDR_ID, id_value(REVISION, WINDOW_WIDTH), "ID");
  endtask

  task automatic finish_run();
    wait_quiet();
    wait_pix(40);
    foreach (group_viable[g])
      if (group_presence[g] == PRESENCE_MUST && group_seen[g] != group_total[g])
        fail($sformatf("%s: %0d of %0d output pixels seen", group_name[g], group_seen[g], group_total[g]));
    if (frames_honoured == 0 && test_name != "regs") fail("no frame was checked");
    $display("frames %0d, output pixels %0d, clk_pix cycles %0d, %0.0f ns", frames_honoured, pixels_seen, pix_edge, $realtime);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // Helpers of the tests

  int last_start;

  cac_settings_t with_set;
  frame_job      with_job;
  int            with_group;
  int            with_gap;
  bit            with_commit;
  int            with_calls;
  int            with_returns;

  // commits a set (unless told not to) and starts a frame as early as the rules allow
  task automatic frame_with(cac_settings_t s, frame_job job, output int group,
                            input int gap = 0, input bit commit = 1);
    with_set = s;
    with_job = job;
    with_gap = gap;
    with_commit = commit;
    with_calls++;
    wait (with_returns == with_calls);
    group = with_group;
  endtask

  initial begin
    with_calls = 0;
    with_returns = 0;
    forever begin
      wait (with_calls != with_returns);
      frame_with_body(with_set, with_job, with_group, with_gap, with_commit);
      with_returns++;
    end
  end

  task automatic frame_with_body(cac_settings_t s, frame_job job, output int group,
                                 input int gap, input bit commit);
    int start;
    if (last_start > 0) wait_pix_edge(last_start + 2);
    if (commit) begin
      if ($realtime < pending_free_time || commit_waiting) wait_commit_idle("before a commit");
      commit_settings(s);
      if (commit_waiting) scribble_settings();
    end
    start = busy_until + gap;
    if (start < quiet_until) start = quiet_until;
    if (start < pix_set_edge) start = pix_set_edge;
    if (commit && start < pix_edge_after(commit_time + COMMIT_MARGIN)) start = pix_edge_after(commit_time + COMMIT_MARGIN);
    if (start < pix_edge + 8) start = pix_edge + 8;
    run_frame(job, start, group);
    last_start = start;
  endtask

  frame_job image_job;
  int       image_calls;
  int       image_returns;

  // one process draws every natural image, so that the simulator compiles it once
  initial begin
    image_calls = 0;
    image_returns = 0;
    forever begin
      wait (image_calls != image_returns);
      natural_image(rng, image_job.width, image_job.height, image_job.image);
      image_returns++;
    end
  end

  task automatic natural_job_into(string name, int width, int height, output frame_job job);
    job = new(name, width, height, WINDOW_WIDTH);
    image_job = job;
    image_calls++;
    wait (image_returns == image_calls);
  endtask

  function automatic cac_settings_t sized(int width, int height);
    cac_settings_t s = reset_settings();
    s.enable = 1;
    s.line_width = width;
    s.frame_height = height;
    return s;
  endfunction

  function automatic bit [31:0] register_value(bit [7:0] address);
    case (address)
      ADDR_ID:               return id_value(REVISION, WINDOW_WIDTH);
      ADDR_CONTROL:          return {30'b0, reg_copy.bypass, reg_copy.enable};
      ADDR_LINE_WIDTH:       return 32'(reg_copy.line_width);
      ADDR_FRAME_HEIGHT:     return 32'(reg_copy.frame_height);
      ADDR_GAIN_R:           return 32'(reg_copy.gain[0]);
      ADDR_GAIN_G:           return 32'(reg_copy.gain[1]);
      ADDR_GAIN_B:           return 32'(reg_copy.gain[2]);
      ADDR_VOTE_MARGIN:      return 32'(reg_copy.vote_margin);
      ADDR_VOTE_HYSTERESIS:  return 32'(reg_copy.vote_hysteresis);
      ADDR_BRIGHTNESS_FLOOR: return 32'(reg_copy.brightness_floor);
      default:               return 0;
    endcase
  endfunction

  function automatic bit [31:0] register_mask(bit [7:0] address);
    case (address)
      ADDR_CONTROL:          return 32'h3;
      ADDR_LINE_WIDTH:       return 32'h7FF;
      ADDR_FRAME_HEIGHT:     return 32'h7FF;
      ADDR_GAIN_R, ADDR_GAIN_G, ADDR_GAIN_B: return 32'hFF;
      ADDR_VOTE_MARGIN, ADDR_VOTE_HYSTERESIS: return 32'hFFF;
      ADDR_BRIGHTNESS_FLOOR: return 32'hFFFF;
      default:               return 0;
    endcase
  endfunction

  task automatic check_all_registers(string where);
    for (int a = 0; a < 256; a += 4)
      if (a != ADDR_STATUS) reg_expect(8'(a), register_value(8'(a)), where);
    check_status(where);
  endtask

  // a start of frame alone, to let a waiting set be adopted
  function automatic frame_job lone_start(bit [29:0] data);
    frame_job job = new("lone start of frame", 16, 8, WINDOW_WIDTH);
    beat_t b;
    b.edge_index = 0;
    b.sof = 1;
    b.eol = 0;
    b.data = data;
    job.beats.push_back(b);
    job.beats_ready = 1;
    return job;
  endfunction

  // Workload

  task automatic test_workload();
    cac_settings_t s = sized(1920, 20);
    frame_job job;
    int group;
    int first_edge;
    watchdog_limit = 1.0e6;
    junk_when_idle = 0;
    check_id();
    s.gain = '{64, 60, 70};
    natural_job_into("workload", 1920, 20, job);
    job.set_regular(8);
    measure_lines = 1;
    first_edge = pix_edge;
    frame_with(s, job, group);
    foreach (expects[k]) if (expects[k].group == group) latency_window.push_back(expects[k].window_edge);
    $display("FIGURE workload_start_ns %0d", int'(pix_time(last_start)));
    wait_group_done(group);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    if (latency_max == 0) fail("no output pixel to measure the latency");
    else if (latency_min != latency_max) fail($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));
    if (min_pixels_per_clock > 1.0e6) fail("no complete output line to measure");
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE pixels_per_clock %0.3f", min_pixels_per_clock);
    $display("FIGURE cycles %0d", pix_edge - first_edge);
    wait_reg(45);
    check_status("after the workload");
  endtask

  // Gaps

  task automatic test_gaps();
    watchdog_limit = 2.0e6;
    check_id();
    for (int f = 0; f < 14; f++) begin
      int width = rng.chance(50) ? 2 * rng.range(8, 40) + 1 : rng.range(16, 80);
      int height = rng.range(8, 11);
      cac_settings_t s = random_settings(width, height);
      frame_job job = new($sformatf("gaps frame %0d", f), width, height, WINDOW_WIDTH);
      int group;
      if (rng.chance(70)) natural_image(rng, width, height, job.image);
      else noise_image(rng, width, height, 0, 1023, job.image);
      job.set_gaps(rng, rng.range(5, 40), rng.range(0, 6), rng.chance(50) ? 60 : 0);
      frame_with(s, job, group, rng.chance(40) ? 0 : rng.range(1, 50));
      if (f % 3 == 2) begin
        wait_group_done(group);
        check_status($sformatf("after gaps frame %0d", f));
      end
    end
    wait_quiet();
    wait_reg(45);
    check_status("after the frames with gaps");
  endtask

  // Sizes

  task automatic test_sizes();
    int widths[10] = '{16, 16, 16, 17, 17, 1920, 33, 33, 17, 16};
    int heights[10] = '{8, 8, 8, 8, 8, 8, 9, 9, 1080, 8};
    frame_job job;
    int group;
    watchdog_limit = 3.0e6;
    check_id();
    // back to back at the earliest honoured start of frame
    for (int i = 0; i < 10; i++) begin
      bit same = i > 0 && widths[i] == widths[i-1] && heights[i] == heights[i-1];
      natural_job_into($sformatf("size %0dx%0d", widths[i], heights[i]), widths[i], heights[i], job);
      frame_with(sized(widths[i], heights[i]), job, group, 0, !same);
    end
    // one cycle early
    natural_job_into("one cycle early", 16, 8, job);
    wait_pix_edge(last_start + 2);
    run_early_frame(job, busy_until - 1);
    natural_job_into("after the early frame", 16, 8, job);
    frame_with(sized(16, 8), job, group, 0, 0);
    wait_group_done(group);
    wait_reg(45);
    check_status("after the early frame");
    clear_flags(1 << FLAG_SOF_EARLY);
    // a line period over the limit of 16383 cycles
    natural_job_into("long period", 16, 8, job);
    for (int x = 0; x < 16; x++) job.pixel_edge[7 * 16 + x] += 16400;
    frame_with(sized(16, 8), job, group, 0, 0);
    natural_job_into("after the long period", 16, 8, job);
    frame_with(sized(16, 8), job, group, 0, 0);
    wait_quiet();
    wait_reg(45);
    check_status("after the sizes");
  endtask

  // Vote

  task automatic test_vote();
    int width = 16;
    int height = 8;
    int target[3] = '{100, 98, 10};
    int level[3];
    int amplitude[3];
    cac_settings_t s;
    cac_pixel_t pixels[];
    frame_job job;
    bit [29:0] stripes[];
    int group;
    watchdog_limit = 2.0e6;
    check_id();

    // the design review case: column 1 keeps none after column 0
    s = sized(width, height);
    s.vote_margin = 5;
    s.vote_hysteresis = 20;
    // stripes on odd columns; the window of column 1 repeats column 0 on its left
    for (int c = 0; c < 3; c++) begin
      bit found = 0;
      for (int l = 300; l < 700 && !found; l += 7)
        for (int a = 0; a + l < 1024 && !found; a++) begin
          int activity = 0;
          int window_sum = 0;
          for (int k = 0; k < WINDOW_WIDTH; k++) begin
            int column = (1 - HALF + k < 0) ? 0 : 1 - HALF + k;
            int next = (2 - HALF + k < 0) ? 0 : 2 - HALF + k;
            window_sum += 5 * (l + a * (column % 2));
            if (k < WINDOW_WIDTH - 1) activity += 5 * a * ((column % 2) != (next % 2));
          end
          if (normalize(activity, window_sum, s.brightness_floor) == target[c]) begin
            level[c] = l;
            amplitude[c] = a;
            found = 1;
          end
        end
      if (!found) bench_bug("no stripe gives the review case's scores");
    end
    stripes = new[width * height];
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        stripes[y * width + x] = pack(level[0] + amplitude[0] * (x % 2), level[1] + amplitude[1] * (x % 2),
                                      level[2] + amplitude[2] * (x % 2));
    analyse_frame(stripes, s, WINDOW_WIDTH, pixels);
    if (pixels[1].score != target || pixels[1].choice != 0)
      bench_bug($sformatf("review case: scores %p choice %0d", pixels[1].score, pixels[1].choice));
    job = new("vote review case", width, height, WINDOW_WIDTH);
    job.image = stripes;
    frame_with(s, job, group);

    s.vote_margin = 2;
    analyse_frame(stripes, s, WINDOW_WIDTH, pixels);
    if (pixels[1].choice != 1) bench_bug("review case with margin 2 does not pick red");
    job = new("vote review case, margin 2", width, height, WINDOW_WIDTH);
    job.image = stripes;
    frame_with(s, job, group);

    // dark and flat borders at the line starts
    for (int variant = 0; variant < 4; variant++) begin
      int border = (variant % 2) ? 512 : 0;
      s = sized(20, 8);
      s.brightness_floor = (variant < 2) ? 0 : 3;
      s.vote_margin = (variant == 0) ? 0 : rng.range(0, 6);
      s.vote_hysteresis = rng.range(0, 40);
      job = new($sformatf("flat border %0d", variant), 20, 8, WINDOW_WIDTH);
      noise_image(rng, 20, 8, 0, 1023, job.image);
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 6 + y % 3; x++) job.image[y * 20 + x] = pack(border, border, border);
      frame_with(s, job, group);
    end

    // black and nearly black with no floor
    s = sized(width, height);
    s.brightness_floor = 0;
    s.vote_margin = 0;
    job = new("black", width, height, WINDOW_WIDTH);
    flat_image(width, height, 0, job.image);
    frame_with(s, job, group);
    job = new("nearly black", width, height, WINDOW_WIDTH);
    noise_image(rng, width, height, 0, 3, job.image);
    foreach (job.image[i]) if (rng.chance(60)) job.image[i] = 0;
    s.vote_margin = 1;
    frame_with(s, job, group);

    // bypass on and off over the same image
    natural_job_into("bypass on", 24, 8, job);
    stripes = job.image;
    s = sized(24, 8);
    s.bypass = 1;
    s.vote_margin = 0;
    s.gain = '{255, 0, 128};
    frame_with(s, job, group);
    job = new("bypass off", 24, 8, WINDOW_WIDTH);
    job.image = stripes;
    s.bypass = 0;
    frame_with(s, job, group);

    // every choice none
    natural_job_into("all none", 24, 8, job);
    s = sized(24, 8);
    s.vote_margin = 4095;
    s.vote_hysteresis = 4095;
    frame_with(s, job, group);

    // strong gains with clipping
    s = sized(24, 8);
    s.vote_margin = 0;
    s.gain = '{255, 255, 0};
    job = new("clipping", 24, 8, WINDOW_WIDTH);
    noise_image(rng, 24, 8, 0, 1023, job.image);
    frame_with(s, job, group);

    // close scores around small margins and large hysteresis
    for (int i = 0; i < 8; i++) begin
      s = sized(17 + 2 * i, 8);
      s.vote_margin = rng.range(0, 12);
      s.vote_hysteresis = (i == 4) ? 4095 : rng.range(0, 30);
      s.bypass = i == 7;
      s.brightness_floor = rng.range(0, 200);
      for (int c = 0; c < 3; c++) s.gain[c] = rng.range(0, 255);
      job = new($sformatf("close scores %0d", i), 17 + 2 * i, 8, WINDOW_WIDTH);
      noise_image(rng, 17 + 2 * i, 8, 400, 440 + 20 * i, job.image);
      frame_with(s, job, group);
    end
    wait_quiet();
    wait_reg(45);
    check_status("after the vote frames");
  endtask

  // Stream edits for broken frames

  function automatic void cut_line(frame_job job, int row, int column);
    if (!job.beats_ready) job.build_beats();
    job.beats[row * job.width + column].eol = 1;
    for (int x = job.width - 1; x > column; x--) job.beats.delete(row * job.width + x);
    job.error_edge = job.pixel_edge[row * job.width + column];
  endfunction

  function automatic void lengthen_line(frame_job job, int row);
    beat_t b;
    int last = row * job.width + job.width - 1;
    if (!job.beats_ready) job.build_beats();
    job.beats[last].eol = 0;
    b = job.beats[last];
    b.edge_index = job.pixel_edge[last] + 1;
    b.eol = 1;
    job.beats.insert(last + 1, b);
    job.error_edge = job.pixel_edge[last];
  endfunction

  // the line starts one cycle early, after 7 idle cycles
  function automatic void shorten_blanking(frame_job job, int row);
    int shift = job.line_start(row) - (job.line_end(row - 1) + 8);
    if (!job.beats_ready) job.build_beats();
    foreach (job.beats[i]) if (i >= row * job.width) job.beats[i].edge_index -= shift;
    job.error_edge = job.line_end(row - 1) + 8;
  endfunction

  function automatic void extra_pixels(frame_job job, int first_edge, int count);
    if (!job.beats_ready) job.build_beats();
    for (int x = 0; x < count; x++) begin
      beat_t b;
      b.edge_index = first_edge + x;
      b.sof = 0;
      b.eol = x == count - 1;
      b.data = 30'(rng.next());
      job.beats.push_back(b);
    end
    job.error_edge = first_edge;
  endfunction

  function automatic void drop_rows(frame_job job, int first_row);
    if (!job.beats_ready) job.build_beats();
    while (job.beats.size() > first_row * job.width) void'(job.beats.pop_back());
  endfunction

  // the flag must show within 40 clk_reg cycles, then clears
  task automatic expect_flag(int flag, realtime event_time, string where);
    wait_until(event_time + FLAG_DELAY);
    check_status(where);
    clear_flags(1 << flag);
    check_status({where, ", cleared"});
  endtask

  task automatic error_frame(frame_job job, int flag, output int start);
    int group;
    frame_with(active_set, job, group, 0, 0);
    start = last_start;
    note_event(flag, pix_time(start + job.error_edge));
    expect_flag(flag, pix_time(start + job.error_edge), job.name);
  endtask

  task automatic recovery_frame(string after);
    frame_job job;
    int group;
    natural_job_into({"recovery after ", after}, active_set.line_width, active_set.frame_height, job);
    frame_with(active_set, job, group, 0, 0);
    wait_group_done(group);
  endtask

  // two frames, the second starting at an edge of the first
  task automatic early_pair(string name, int second_at, int keep_rows);
    frame_job first;
    frame_job second;
    int group;
    int start;
    natural_job_into({name, ", first"}, active_set.line_width, active_set.frame_height, first);
    natural_job_into({name, ", second"}, active_set.line_width, active_set.frame_height, second);
    if (keep_rows < first.height) drop_rows(first, keep_rows);
    frame_with(active_set, first, group, 0, 0);
    start = last_start + ((second_at >= 0) ? second_at : first.line_start(-second_at));
    run_early_frame(second, start);
    expect_flag(FLAG_SOF_EARLY, pix_time(start), name);
    recovery_frame(name);
  endtask

  // A lone start of frame in the drain must not lengthen it, so the next frame is still
  // honoured at the first edge allowed.
  task automatic lone_start_in_drain(string name, int lead);
    frame_job first;
    frame_job second;
    beat_t b;
    int group;
    int early;
    natural_job_into({name, ", first"}, active_set.line_width, active_set.frame_height, first);
    natural_job_into({name, ", second"}, active_set.line_width, active_set.frame_height, second);
    frame_with(active_set, first, group, 0, 0);
    early = busy_until - lead;
    b.edge_index = early;
    b.sof = 1;
    b.eol = 0;
    b.data = 30'(rng.next());
    put_beat(early, b);
    note_event(FLAG_SOF_EARLY, pix_time(early));
    last_start = busy_until;
    run_frame(second, last_start, group);
    wait_group_done(group);
    expect_flag(FLAG_SOF_EARLY, pix_time(early), name);
    wait_reg(45);
    check_status({name, ", no second event"});
  endtask

  // Errors

  task automatic test_errors();
    cac_settings_t s = sized(20, 8);
    frame_job job;
    int group;
    int start;
    watchdog_limit = 2.0e6;
    check_id();
    s.gain = '{70, 64, 58};
    s.vote_margin = 8;
    natural_job_into("legal, 8 idle cycles between lines", 20, 8, job);
    job.set_regular(8);
    frame_with(s, job, group);

    natural_job_into("HBLANK_SHORT", 20, 8, job);
    shorten_blanking(job, 3);
    error_frame(job, FLAG_HBLANK_SHORT, start);
    recovery_frame("HBLANK_SHORT");

    natural_job_into("LINE_SHORT", 20, 8, job);
    cut_line(job, 4, 5);
    error_frame(job, FLAG_LINE_SHORT, start);
    recovery_frame("LINE_SHORT");

    natural_job_into("LINE_SHORT at column 0", 20, 8, job);
    cut_line(job, 2, 0);
    error_frame(job, FLAG_LINE_SHORT, start);
    recovery_frame("LINE_SHORT at column 0");

    natural_job_into("LINE_SHORT at the last column but one", 20, 8, job);
    cut_line(job, 6, 18);
    error_frame(job, FLAG_LINE_SHORT, start);
    recovery_frame("LINE_SHORT at column 18");

    natural_job_into("LINE_LONG", 20, 8, job);
    lengthen_line(job, 2);
    error_frame(job, FLAG_LINE_LONG, start);
    recovery_frame("LINE_LONG");

    natural_job_into("FRAME_LONG", 20, 8, job);
    extra_pixels(job, job.line_end(7) + 9, 20);
    error_frame(job, FLAG_FRAME_LONG, start);
    recovery_frame("FRAME_LONG");

    natural_job_into("FRAME_LONG in the drain", 20, 8, job);
    extra_pixels(job, job.honour_edge() - 15, 1);
    error_frame(job, FLAG_FRAME_LONG, start);
    recovery_frame("FRAME_LONG in the drain");

    early_pair("SOF_EARLY in line 5", -5, 5);
    natural_job_into("", 20, 8, job);
    early_pair("SOF_EARLY in a virtual line", job.virtual_start(0) + 3, 8);
    early_pair("SOF_EARLY in the drain", job.honour_edge() - 5, 8);
    lone_start_in_drain("lone SOF_EARLY in the drain", 10);
    early_pair("a frame with too few lines", -7, 7);

    // with ENABLE at 0 no frame is in progress, so nothing is processed or flagged
    wait_pix_edge(last_start + 2);
    wait_commit_idle("before disabling");
    s.enable = 0;
    commit_settings(s);
    for (int i = 0; i < 3; i++) begin
      natural_job_into($sformatf("broken while disabled %0d", i), 20, 8, job);
      case (i)
        0: cut_line(job, 3, 4);
        1: lengthen_line(job, 0);
        default: extra_pixels(job, job.line_end(7) + 9, 20);
      endcase
      start = busy_until;
      if (start < quiet_until) start = quiet_until;
      if (start < pix_edge_after(commit_time + COMMIT_MARGIN)) start = pix_edge_after(commit_time + COMMIT_MARGIN);
      if (start < pix_edge + 8) start = pix_edge + 8;
      run_frame(job, start, group);
      if (group != 0) bench_bug("disabled frame expected to run");
      quiet_until = start + job.last_beat_edge() + 30;
      wait_pix_edge(start + 2);
    end
    natural_job_into("early while disabled", 20, 8, job);
    run_ignored_frame(job, quiet_until);
    quiet_until = quiet_until + job.last_beat_edge() + 30;
    wait_quiet();
    wait_reg(45);
    check_status("after broken frames while disabled");

    wait_commit_idle("before enabling");
    s.enable = 1;
    natural_job_into("enabled again", 20, 8, job);
    frame_with(s, job, group);
    wait_quiet();
    wait_reg(45);
    check_status("after the error frames");
  endtask

  // rst_reg_n at a phase of an access: 0 before reg_req is sampled, 1 after it, 2 with reg_ack
  // high, 3 after reg_req low is sampled. The requester is reset with the port and drops reg_req.
  task automatic reset_in_access(int phase, bit write);
    int guard = 0;
    if ($realtime != reg_free_time) @(negedge clk_reg);
    reg_write = write;
    reg_addr = write ? ADDR_GAIN_B : ADDR_VOTE_MARGIN;
    reg_wdata = 32'(rng.range(0, 255));
    reg_req = 1'b1;
    reg_busy = 1;
    if (phase > 0) wait_reg(1);
    while (phase >= 2 && reg_ack !== 1'b1 && guard < 10) begin
      wait_reg(1);
      guard++;
    end
    if (phase >= 2 && reg_ack !== 1'b1) fail($sformatf("no reg_ack before rst_reg_n (phase %0d)", phase));
    if (phase == 3) begin
      reg_req = 1'b0;
      wait_reg(1);
    end
    #(rng.range(1, 900) / 100.0);
    register_reset_assert();
    reg_req = 1'b0;
    #0.1;
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack %b right after rst_reg_n asserted (phase %0d)", reg_ack, phase));
    reg_busy = 0;
    hold_reset(24, 10);
    register_reset_release();
    reg_free_time = -1;
  endtask

  // Registers

  task automatic test_regs();
    bit [31:0] data;
    cac_settings_t s;
    frame_job job;
    int group;
    bit [7:0] settings[10] = '{ADDR_CONTROL, ADDR_LINE_WIDTH, ADDR_FRAME_HEIGHT, ADDR_GAIN_R, ADDR_GAIN_G,
                               ADDR_GAIN_B, ADDR_VOTE_MARGIN, ADDR_VOTE_HYSTERESIS, ADDR_BRIGHTNESS_FLOOR,
                               ADDR_LINE_WIDTH};
    int bad_width[6] = '{15, 1921, 16, 16, 0, 2047};
    int bad_height[6] = '{8, 8, 7, 1081, 0, 2047};
    watchdog_limit = 2.0e6;

    // reset values at every byte address; unaligned ones are reserved
    for (int a = 0; a < 256; a++)
      reg_expect(8'(a), (a % 4 == 0) ? register_value(8'(a)) : 0, "reset value");
    check_status("after reset");

    // read and write masks
    foreach (settings[i]) begin
      bit [31:0] patterns[4] = '{32'hFFFF_FEFF, 32'h0, rng.next() & 32'hFFFF_FEFF, 32'hAAAA_A455};
      foreach (patterns[p]) begin
        reg_write_word(settings[i], patterns[p]);
        reg_copy_store(settings[i], patterns[p]);
        reg_expect(settings[i], register_value(settings[i]) & register_mask(settings[i]), "read back");
      end
    end
    reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int a = 8'h2C; a < 256; a += 4) reg_write_word(8'(a), rng.next());
    reg_write_word(8'h0D, 32'h0000_0155);
    reg_write_word(8'h05, 32'h0000_0103);
    reg_write_word(8'h12, 32'h0000_0011);
    check_all_registers("after writes to read-only and reserved addresses");

    // back to back reads of two registers, and requests held long
    s = sized(16, 8);
    s.gain = '{70, 50, 90};
    write_fields(s);
    for (int i = 0; i < 6; i++) begin
      reg_expect(ADDR_LINE_WIDTH, 16, "back to back");
      reg_expect(ADDR_GAIN_B, 90, "back to back");
      reg_expect(ADDR_ID, id_value(REVISION, WINDOW_WIDTH), "back to back");
    end
    reg_read_word(ADDR_GAIN_G, data, 12);
    if (data != 50) fail($sformatf("long read of GAIN_G gave %0d", data));
    reg_write_word(ADDR_GAIN_G, 51, 12);
    reg_copy_store(ADDR_GAIN_G, 51);
    reg_expect(ADDR_GAIN_G, 51, "long write");

    // the first commit is taken at once; a commit held long is carried out once
    commit_write(1, 0);
    wait_commit_idle("first commit");
    commit_write(1, 1, 20);
    check_status("commit request held for 20 cycles");

    // a second commit while one is pending is refused, its other fields are still written
    reg_write_word(ADDR_GAIN_R, 200);
    reg_copy_store(ADDR_GAIN_R, 200);
    commit_write(1, 0);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after a refused commit");
    check_status("refused commit");
    clear_flags(1 << FLAG_COMMIT_REFUSED);
    check_status("refused commit cleared");
    natural_job_into("pending set adopted unchanged", 16, 8, job);
    frame_with(s, job, group, 0, 0);
    wait_group_done(group);
    wait_commit_idle("after adoption");
    check_status("after adoption");

    // a clear meets a new event of the same flag
    for (int i = 0; i < 12; i++) begin
      int offset = -3 + 4 * i + seed % 4;
      realtime event_time;
      natural_job_into($sformatf("LINE_SHORT, clear %0d cycles after", offset), 16, 8, job);
      cut_line(job, 1, 3);
      frame_with(active_set, job, group, 0, 0);
      event_time = pix_time(last_start + job.error_edge);
      note_event(FLAG_LINE_SHORT, event_time);
      wait_until(event_time + (offset - 1) * REG_PERIOD);
      clear_flags(1 << FLAG_LINE_SHORT);
      wait_until(event_time + FLAG_DELAY + REG_PERIOD);
      check_status(job.name);
      clear_flags(1 << FLAG_LINE_SHORT);
      check_status({job.name, ", cleared again"});
    end

    // a commit meets a start of frame
    for (int i = 0; i < 16; i++) begin
      real offset = -250.0 + i * 21.0 + seed * 3.0;
      cac_settings_t next = active_set;
      int start;
      realtime sof_time;
      next.bypass = !active_set.bypass;
      wait_pix_edge(last_start + 2);
      wait_commit_idle("before the commit sweep");
      natural_job_into($sformatf("commit %0.1f ns after the start of frame", offset), 16, 8, job);
      start = busy_until;
      if (start < quiet_until) start = quiet_until;
      if (start < pix_edge + 160) start = pix_edge + 160;
      sof_time = pix_time(start);
      write_fields(next);
      sweep_other = next;
      run_frame(job, start, group, PRESENCE_MUST, 1);
      last_start = start;
      wait_until(sof_time + offset - REG_PERIOD);
      commit_write(1, next.bypass);
      if (commit_time < sof_time) begin
        commit_waiting = 0;
        active_set = held_set;
        if (commit_time + COMMIT_MARGIN <= sof_time) group_viable[group] = 2'b10;
      end else begin
        group_viable[group] = 2'b01;
      end
      natural_job_into("the frame after", 16, 8, job);
      frame_with(active_set, job, group, 0, 0);
      pending_free_time = pix_time(last_start) + FLAG_DELAY;
    end
    wait_quiet();

    // sizes out of range are refused
    for (int i = 0; i < 6; i++) begin
      wait_commit_idle("before a commit out of range");
      s = active_set;
      s.line_width = bad_width[i];
      s.frame_height = bad_height[i];
      commit_settings(s);
      check_status($sformatf("commit of %0dx%0d", bad_width[i], bad_height[i]));
      clear_flags(1 << FLAG_COMMIT_REFUSED);
    end

    // the largest sizes are accepted; a waiting set is adopted before ENABLE is read
    s = sized(1920, 1080);
    s.enable = 0;
    commit_settings(s);
    check_status("commit of 1920x1080");
    run_frame(lone_start(30'h1234567), pix_edge + 20, group);
    wait_pix(30);
    wait_commit_idle("adoption of a disabled set");

    // rst_reg_n in an access; the next access starts in the first to the fourth cycle after it
    for (int phase = 0; phase < 4; phase++) begin
      reset_in_access(phase, phase % 2 == 0);
      wait_reg(phase);
      if (phase == 2) check_all_registers("after rst_reg_n in an access");
      else reg_expect(ADDR_GAIN_B, 64, $sformatf("first access after rst_reg_n in phase %0d", phase));
    end
    // a commit carried out twice would be refused the second time
    reset_in_access(2, 1);
    commit_write(0, 0);
    check_status("commit as the first access after rst_reg_n");
    run_frame(lone_start(30'h2345678), pix_edge + 20, group);
    wait_pix(30);
    wait_commit_idle("adoption after rst_reg_n");
    natural_job_into("enabled by a waiting set", 16, 8, job);
    frame_with(sized(16, 8), job, group);
    wait_quiet();
    wait_reg(45);
    check_status("end of the register test");
  endtask

  // Resets

  // a reset edge at a time tied to neither clock
  task automatic loose_delay();
    #(rng.range(0, 1900) / 100.0);
  endtask

  task automatic stream_clear();
    int last = pix_edge;
    foreach (beats[k]) if (k > last) last = k;
    if (busy_until < last + 10) busy_until = last + 10;
  endtask

  task automatic small_frame(string name, output int group);
    frame_job job;
    natural_job_into(name, active_set.line_width, active_set.frame_height, job);
    frame_with(active_set, job, group, 0, 0);
  endtask

  // after rst_reg_n the held set is empty; commit the active set again and let a frame adopt it
  task automatic restore_held();
    int group;
    if (held_valid) return;
    commit_settings(active_set);
    small_frame("adopting the set committed again", group);
    wait_group_done(group);
    wait_commit_idle("set committed again");
  endtask

  task automatic test_resets();
    cac_settings_t first_set = sized(16, 8);
    cac_settings_t second_set;
    frame_job job;
    int group;
    int release_edge;
    bit [31:0] data;
    watchdog_limit = 3.0e6;
    check_id();
    first_set.gain = '{72, 60, 66};
    first_set.vote_margin = 10;
    second_set = first_set;
    second_set.gain = '{40, 90, 120};
    second_set.vote_hysteresis = 40;

    natural_job_into("before the resets", 16, 8, job);
    frame_with(first_set, job, group);

    // rst_pix_n in mid-frame, with register accesses and a commit during it
    small_frame("cut by rst_pix_n", group);
    wait_pix_edge(last_start + 40 + rng.range(0, 120));
    loose_delay();
    pixel_reset_assert();
    reg_expect(ADDR_ID, id_value(REVISION, WINDOW_WIDTH), "ID during rst_pix_n");
    write_fields(second_set);
    commit_write(1, 0);
    check_status("commit during rst_pix_n");
    hold_reset(24, 10);
    pixel_reset_release();
    stream_clear();
    small_frame("after rst_pix_n, committed during it", group);
    wait_group_done(group);
    wait_reg(45);
    wait_commit_idle("after rst_pix_n");
    check_status("after rst_pix_n");

    // rst_reg_n in mid-frame: the frame goes on with the adopted set
    small_frame("across rst_reg_n", group);
    wait_pix_edge(last_start + 30 + rng.range(0, 150));
    loose_delay();
    register_reset(10 + seed % 2);
    reg_free_time = -1;
    reg_access(0, ADDR_LINE_WIDTH, 0, data);
    if (data != 1920) fail($sformatf("first read after rst_reg_n: LINE_WIDTH %0d", data));
    check_all_registers("after rst_reg_n");
    small_frame("after rst_reg_n, old set", group);
    wait_group_done(group);
    wait_reg(45);
    check_status("frame after rst_reg_n");

    // rst_pix_n after rst_reg_n: no set is held, so nothing runs until a commit
    wait_quiet();
    pixel_reset(24 + seed % 3);
    natural_job_into("no set held", 16, 8, job);
    run_frame(job, pix_edge + 30, group);
    if (group != 0) bench_bug("frame expected to run without a held set");
    wait_quiet();
    check_status("no set held");
    natural_job_into("committed after both", 16, 8, job);
    frame_with(first_set, job, group);
    wait_group_done(group);

    // both resets at their minimum length: as at power-up
    wait_quiet();
    loose_delay();
    both_resets();
    reg_free_time = -1;
    reg_access(0, ADDR_STATUS, 0, data);
    if (data != 0) fail($sformatf("first read after both resets: STATUS %h", data));
    natural_job_into("before the first commit", 16, 8, job);
    cut_line(job, 2, 3);
    run_frame(job, pix_edge + 40, group);
    if (group != 0) bench_bug("frame expected to run before the first commit");
    wait_quiet();
    wait_reg(45);
    check_all_registers("after both resets");
    natural_job_into("first commit after both resets", 16, 8, job);
    frame_with(second_set, job, group);
    wait_group_done(group);
    wait_reg(45);
    check_status("first frame after both resets");

    // a start of frame in each of the first cycles after rst_pix_n rises
    for (int d = 0; d < 26; d++) begin
      if (d < 20 && d % 3 != seed % 3) continue;
      if (d >= 20 && d != 23 && d != 24) continue;
      wait_quiet();
      loose_delay();
      pixel_reset_assert();
      hold_reset(24, 10);
      @(posedge clk_pix);
      #0.1;
      release_edge = pix_edge;
      pixel_reset_release();
      natural_job_into($sformatf("start of frame %0d cycles after rst_pix_n", d + 1), 16, 8, job);
      run_frame(job, release_edge + 1 + d, group, (d + 1 >= 24) ? PRESENCE_MUST : PRESENCE_EITHER);
      last_start = release_edge + 1 + d;
      if (d + 1 < 24) settle_either(group);
      if (d % 4 == 0 || d + 1 >= 24) begin
        small_frame("after an early start", group);
        wait_group_done(group);
        wait_reg(45);
        check_status($sformatf("after a start of frame %0d cycles after rst_pix_n", d + 1));
      end
    end

    // rst_reg_n and rst_pix_n across a commit's handshake, the pixel domain idle
    for (int i = 0; i < 12; i++) begin
      real offset = (i / 2) * 37.0 + seed * 11.0;
      bit pixel = i % 2;
      cac_settings_t next = active_set;
      if (i % 3 != seed % 3 && i > 1) continue;
      next.bypass = !active_set.bypass;
      next.gain[1] = rng.range(0, 255);
      wait_quiet();
      restore_held();
      write_fields(next);
      wait_commit_idle("before the handshake sweep");
      commit_write(1, next.bypass);
      wait_until(commit_time + offset);
      if (pixel) begin
        pixel_reset(24);
      end else begin
        register_reset(10);
        reg_free_time = -1;
        reg_access(0, ADDR_CONTROL, 0, data);
        if (data != 0) fail($sformatf("first read after rst_reg_n: CONTROL %h", data));
        check_status("right after rst_reg_n");
      end
      stream_clear();
      small_frame($sformatf("after %s %0.1f ns into a commit", pixel ? "rst_pix_n" : "rst_reg_n", offset), group);
      wait_group_done(group);
      wait_reg(45);
      if (pixel) wait_commit_idle("after rst_pix_n in a commit");
      check_status("after a reset in a commit");
    end

    // rst_pix_n and rst_reg_n across the adoption at a start of frame
    for (int i = 0; i < 8; i++) begin
      int delay = i + (seed % 2) * 8;
      bit pixel = i % 2;
      cac_settings_t next = active_set;
      next.gain[0] = rng.range(0, 255);
      next.bypass = 0;
      wait_quiet();
      restore_held();
      wait_commit_idle("before the adoption sweep");
      commit_settings(next);
      small_frame($sformatf("adopting, %s %0d cycles in", pixel ? "rst_pix_n" : "rst_reg_n", delay), group);
      wait_pix_edge(last_start + delay);
      loose_delay();
      if (pixel) pixel_reset(24);
      else register_reset(10);
      stream_clear();
      small_frame("after a reset at an adoption", group);
      wait_group_done(group);
      wait_reg(45);
      wait_commit_idle("after a reset at an adoption");
      check_status("after a reset at an adoption");
    end

    // rst_reg_n and rst_pix_n across a status transfer
    for (int i = 0; i < 10; i++) begin
      real offset = -300.0 + i * 110.0 + seed * 13.0;
      bit pixel = i % 2;
      realtime event_time;
      wait_quiet();
      restore_held();
      natural_job_into($sformatf("LINE_SHORT, %s %0.1f ns after", pixel ? "rst_pix_n" : "rst_reg_n", offset), 16, 8, job);
      cut_line(job, 1, 2);
      frame_with(active_set, job, group, 0, 0);
      event_time = pix_time(last_start + job.error_edge);
      note_event(FLAG_LINE_SHORT, event_time);
      wait_until(event_time + offset);
      if (pixel) begin
        wait_pix_edge(last_start + job.error_edge + 1);
        pixel_reset(24);
      end else begin
        register_reset(10);
      end
      stream_clear();
      wait_until(event_time + FLAG_DELAY + 2 * FLAG_DELAY);
      check_status(job.name);
      clear_flags(1 << FLAG_LINE_SHORT);
      check_status({job.name, ", cleared"});
      small_frame("after a reset in a status transfer", group);
      wait_group_done(group);
      wait_reg(45);
      check_status("after a reset in a status transfer");
    end
    wait_quiet();
    wait_reg(45);
    check_status("end of the reset test");
  endtask

  initial begin
    error_count = 0;
    first_error = "";
    rng = null;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(seed * 7919 + test_name.len());
    start_run();
    case (test_name)
      "workload": test_workload();
      "gaps":     test_gaps();
      "sizes":    test_sizes();
      "vote":     test_vote();
      "regs":     test_regs();
      "errors":   test_errors();
      "resets":   test_resets();
      default:    fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
