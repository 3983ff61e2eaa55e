// Reference model of the chromatic aberration corrector, one frame at a time
package cac_model;

  typedef struct {
    bit     enable;
    bit     bypass;
    int     line_width;
    int     frame_height;
    int     gain[3];
    int     vote_margin;
    int     vote_hysteresis;
    int     brightness_floor;
  } cac_settings_t;

  // per output pixel, as the vote and transfer filter see it
  typedef struct {
    int     score[3];
    int     low_pass[3];
    int     centre[3];
    int     choice;
    int     lead;
  } cac_pixel_t;

  function automatic cac_settings_t reset_settings();
    cac_settings_t s;
    s.enable = 0;
    s.bypass = 0;
    s.line_width = 1920;
    s.frame_height = 1080;
    s.gain = '{64, 64, 64};
    s.vote_margin = 32;
    s.vote_hysteresis = 16;
    s.brightness_floor = 64;
    return s;
  endfunction

  function automatic bit [31:0] id_value(int revision, int window_width);
    return {24'h434143, 4'(revision), 4'(window_width)};
  endfunction

  // channel 0 is red in [29:20], 1 green, 2 blue in [9:0]
  function automatic int channel(bit [29:0] pixel, int c);
    return int'(pixel >> (10 * (2 - c))) & 1023;
  endfunction

  function automatic bit [29:0] pack(int r, int g, int b);
    return {10'(r), 10'(g), 10'(b)};
  endfunction

  function automatic int leading_one(int value);
    int position = 0;
    for (int i = 0; i < 32; i++)
      if ((value >> i) & 1) position = i;
    return position;
  endfunction

  // activity over brightness without a divider
  function automatic int normalize(int activity, int window_sum, int floor_value);
    int d = window_sum + floor_value;
    int e, m, reciprocal, n;
    if (d == 0) begin
      e = 0;
      reciprocal = 511;
    end else begin
      e = leading_one(d);
      m = ((d << 6) >> e) & 63;
      reciprocal = 16384 / (64 + m);
    end
    n = (activity * reciprocal) >> e;
    return (n > 2047) ? 2047 : n;
  endfunction

  function automatic int horizontal_weight(int window_width, int k);
    case (window_width)
      3: return (k == 1) ? 2 : 1;
      5: begin
        int w5[5] = '{1, 4, 6, 4, 1};
        return w5[k];
      end
      default: begin
        int w7[7] = '{1, 6, 15, 20, 15, 6, 1};
        return w7[k];
      end
    endcase
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // sharpness, low-pass and centre of one output pixel's window
  function automatic void window_terms(const ref bit [29:0] frame[], input int width, height,
                                       window_width, y, x, floor_value,
                                       output int score[3], low_pass[3], centre[3]);
    int h = (window_width - 1) / 2;
    int vertical[5] = '{1, 4, 6, 4, 1};
    int p[5][7];
    for (int c = 0; c < 3; c++) begin
      int activity = 0;
      int window_sum = 0;
      int weighted = 0;
      for (int r = 0; r < 5; r++)
        for (int k = 0; k < window_width; k++)
          p[r][k] = channel(frame[clamp(y - 2 + r, 0, height - 1) * width
                                  + clamp(x - h + k, 0, width - 1)], c);
      for (int r = 0; r < 5; r++)
        for (int k = 0; k < window_width; k++) begin
          window_sum += p[r][k];
          weighted += vertical[r] * horizontal_weight(window_width, k) * p[r][k];
          if (k < window_width - 1)
            activity += (p[r][k] > p[r][k+1]) ? p[r][k] - p[r][k+1] : p[r][k+1] - p[r][k];
          if (r < 4)
            activity += (p[r][k] > p[r+1][k]) ? p[r][k] - p[r+1][k] : p[r+1][k] - p[r][k];
        end
      score[c] = normalize(activity, window_sum, floor_value);
      low_pass[c] = (weighted + (1 << (2 + window_width))) >> (3 + window_width);
      centre[c] = p[2][h];
    end
  endfunction

  // choice codes: 0 none, 1 red, 2 green, 3 blue
  function automatic void vote(input int score[3], int previous, int margin, int hysteresis,
                               output int choice, output int lead);
    int total[3];
    int winner = 0;
    int second = -1;
    for (int c = 0; c < 3; c++)
      total[c] = score[c] + ((previous == c + 1) ? hysteresis : 0);
    for (int c = 1; c < 3; c++)
      if (total[c] > total[winner]) winner = c;
    for (int c = 0; c < 3; c++)
      if (c != winner && total[c] > second) second = total[c];
    lead = total[winner] - second;
    choice = (lead >= margin) ? winner + 1 : previous;
  endfunction

  function automatic bit [29:0] transfer(cac_pixel_t px, cac_settings_t set);
    int value[3];
    int w = px.choice - 1;
    if (set.bypass || px.choice == 0)
      return pack(px.centre[0], px.centre[1], px.centre[2]);
    for (int c = 0; c < 3; c++) begin
      if (c == w) begin
        value[c] = px.centre[c];
      end else begin
        int high_pass = px.centre[w] - px.low_pass[w];
        int product = set.gain[c] * high_pass;
        value[c] = clamp(px.low_pass[c] + ((product + 32) >>> 6), 0, 1023);
      end
    end
    return pack(value[0], value[1], value[2]);
  endfunction

  // all per-pixel terms of a frame, row-major, vote included
  function automatic void analyse_frame(const ref bit [29:0] frame_in[], input cac_settings_t set,
                                        int window_width, output cac_pixel_t pixels[]);
    int width = set.line_width;
    int height = set.frame_height;
    pixels = new[width * height];
    for (int y = 0; y < height; y++) begin
      int previous = 0;
      for (int x = 0; x < width; x++) begin
        cac_pixel_t px;
        window_terms(frame_in, width, height, window_width, y, x, set.brightness_floor,
                     px.score, px.low_pass, px.centre);
        if (x == 0) begin
          px.choice = 0;
          px.lead = 0;
        end else begin
          vote(px.score, previous, set.vote_margin, set.vote_hysteresis, px.choice, px.lead);
        end
        if (px.lead > 4095) px.lead = 4095;
        previous = px.choice;
        pixels[y * width + x] = px;
      end
    end
  endfunction

  function automatic void correct_frame(const ref bit [29:0] frame_in[], input cac_settings_t set,
                                        int window_width, output bit [29:0] frame_out[]);
    cac_pixel_t pixels[];
    analyse_frame(frame_in, set, window_width, pixels);
    frame_out = new[pixels.size()];
    foreach (pixels[i])
      frame_out[i] = transfer(pixels[i], set);
  endfunction

endpackage
