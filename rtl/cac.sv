// Axial chromatic aberration corrector: pixel pipeline, line buffer and register port
module cac #(
    parameter int WINDOW_WIDTH = 3
) (
    input  logic        clk_pix,
    input  logic        clk_reg,
    input  logic        rst_pix_n,
    input  logic        rst_reg_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic        pix_in_valid,
    input  logic        pix_in_sof,
    input  logic        pix_in_eol,
    input  logic [29:0] pix_in_data,
    output logic        pix_out_valid,
    output logic        pix_out_sof,
    output logic        pix_out_eol,
    output logic [29:0] pix_out_data,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata
);

    localparam int WINDOW_BITS = 5 * WINDOW_WIDTH * 30;

    // Resets
    logic rst_pix_sync_n;
    logic rst_reg_sync_n;

    cac_reset_sync u_pix_reset (
        .clk(clk_pix),
        .rst_n(rst_pix_n),
        .test_mode(test_mode),
        .rst_sync_n(rst_pix_sync_n)
    );

    cac_reset_sync u_reg_reset (
        .clk(clk_reg),
        .rst_n(rst_reg_n),
        .test_mode(test_mode),
        .rst_sync_n(rst_reg_sync_n)
    );

    // The layout flow stitches the chains onto these ports
    assign scan_out = '0;

    // Register domain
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
    logic        commit_busy;
    logic        status_load;
    logic [4:0]  status_events;
    logic [7:0]  status_frame_count;

    cac_regs #(
        .WINDOW_WIDTH(WINDOW_WIDTH)
    ) u_regs (
        .clk(clk_reg),
        .rst_n(rst_reg_sync_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .commit(commit),
        .set_enable(set_enable),
        .set_bypass(set_bypass),
        .set_line_width(set_line_width),
        .set_frame_height(set_frame_height),
        .set_gain_r(set_gain_r),
        .set_gain_g(set_gain_g),
        .set_gain_b(set_gain_b),
        .set_vote_margin(set_vote_margin),
        .set_vote_hysteresis(set_vote_hysteresis),
        .set_brightness_floor(set_brightness_floor),
        .commit_busy(commit_busy),
        .status_load(status_load),
        .status_events(status_events),
        .status_frame_count(status_frame_count)
    );

    // Settings and status between the clocks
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

    cac_cfg_sync u_cfg_sync (
        .clk_pix(clk_pix),
        .rst_pix_n(rst_pix_sync_n),
        .clk_reg(clk_reg),
        .rst_reg_n(rst_reg_sync_n),
        .commit(commit),
        .set_enable(set_enable),
        .set_bypass(set_bypass),
        .set_line_width(set_line_width),
        .set_frame_height(set_frame_height),
        .set_gain_r(set_gain_r),
        .set_gain_g(set_gain_g),
        .set_gain_b(set_gain_b),
        .set_vote_margin(set_vote_margin),
        .set_vote_hysteresis(set_vote_hysteresis),
        .set_brightness_floor(set_brightness_floor),
        .commit_busy(commit_busy),
        .status_load(status_load),
        .status_events(status_events),
        .status_frame_count(status_frame_count),
        .frame_start(frame_start),
        .frame_events(frame_events),
        .set_valid(set_valid),
        .start_enable(start_enable),
        .cfg_line_width(cfg_line_width),
        .cfg_frame_height(cfg_frame_height),
        .cfg_bypass(cfg_bypass),
        .cfg_gain_r(cfg_gain_r),
        .cfg_gain_g(cfg_gain_g),
        .cfg_gain_b(cfg_gain_b),
        .cfg_vote_margin(cfg_vote_margin),
        .cfg_vote_hysteresis(cfg_vote_hysteresis),
        .cfg_brightness_floor(cfg_brightness_floor)
    );

    // Stage 1: frame control
    logic        slot_pixel;
    logic        slot_virtual;
    logic        slot_repeat;
    logic [29:0] slot_data;
    logic        slot_first;
    logic        slot_odd;
    logic [1:0]  slot_entry;
    logic [2:0]  slot_row;
    logic        slot_line_end;
    logic        slot_read;
    logic        slot_write;
    logic [9:0]  slot_pair;
    logic [1:0]  slot_read_entry;
    logic        slot_out_valid;
    logic        slot_out_sof;
    logic        slot_out_eol;
    logic        slot_out_first;

    cac_frame_ctrl #(
        .WINDOW_WIDTH(WINDOW_WIDTH)
    ) u_frame_ctrl (
        .clk(clk_pix),
        .rst_n(rst_pix_sync_n),
        .scan_en(scan_en),
        .pix_in_valid(pix_in_valid),
        .pix_in_sof(pix_in_sof),
        .pix_in_eol(pix_in_eol),
        .pix_in_data(pix_in_data),
        .set_valid(set_valid),
        .start_enable(start_enable),
        .cfg_line_width(cfg_line_width),
        .cfg_frame_height(cfg_frame_height),
        .frame_start(frame_start),
        .frame_events(frame_events),
        .slot_pixel(slot_pixel),
        .slot_virtual(slot_virtual),
        .slot_repeat(slot_repeat),
        .slot_data(slot_data),
        .slot_first(slot_first),
        .slot_odd(slot_odd),
        .slot_entry(slot_entry),
        .slot_row(slot_row),
        .slot_line_end(slot_line_end),
        .slot_read(slot_read),
        .slot_write(slot_write),
        .slot_pair(slot_pair),
        .slot_read_entry(slot_read_entry),
        .slot_out_valid(slot_out_valid),
        .slot_out_sof(slot_out_sof),
        .slot_out_eol(slot_out_eol),
        .slot_out_first(slot_out_first)
    );

    // Line stores
    logic [149:0] column_pixels;

    cac_line_buffer u_line_buffer (
        .clk(clk_pix),
        .rst_n(rst_pix_sync_n),
        .scan_en(scan_en),
        .slot_pixel(slot_pixel),
        .slot_virtual(slot_virtual),
        .slot_data(slot_data),
        .slot_odd(slot_odd),
        .slot_entry(slot_entry),
        .slot_line_end(slot_line_end),
        .slot_read(slot_read),
        .slot_write(slot_write),
        .slot_pair(slot_pair),
        .slot_read_entry(slot_read_entry),
        .column_pixels(column_pixels)
    );

    // Stage 2: window
    logic                   window_valid;
    logic                   window_sof;
    logic                   window_eol;
    logic                   window_first;
    logic [WINDOW_BITS-1:0] window_pixels;

    cac_window #(
        .WINDOW_WIDTH(WINDOW_WIDTH)
    ) u_window (
        .clk(clk_pix),
        .rst_n(rst_pix_sync_n),
        .scan_en(scan_en),
        .slot_pixel(slot_pixel),
        .slot_repeat(slot_repeat),
        .slot_first(slot_first),
        .slot_row(slot_row),
        .slot_out_valid(slot_out_valid),
        .slot_out_sof(slot_out_sof),
        .slot_out_eol(slot_out_eol),
        .slot_out_first(slot_out_first),
        .column_pixels(column_pixels),
        .window_valid(window_valid),
        .window_sof(window_sof),
        .window_eol(window_eol),
        .window_first(window_first),
        .window_pixels(window_pixels)
    );

    // Stages 3 to 10: scores and vote
    logic [9:3]  stage_valid;
    logic [32:0] score;
    logic        score_first;
    logic [1:0]  choice_0;
    logic [1:0]  choice_1;

    cac_sharpness #(
        .WINDOW_WIDTH(WINDOW_WIDTH)
    ) u_sharpness (
        .clk(clk_pix),
        .rst_n(rst_pix_sync_n),
        .scan_en(scan_en),
        .cfg_bypass(cfg_bypass),
        .cfg_brightness_floor(cfg_brightness_floor),
        .window_valid(window_valid),
        .window_first(window_first),
        .window_pixels(window_pixels),
        .stage_valid(stage_valid[7:3]),
        .score(score),
        .score_first(score_first)
    );

    cac_vote u_vote (
        .clk(clk_pix),
        .rst_n(rst_pix_sync_n),
        .scan_en(scan_en),
        .cfg_bypass(cfg_bypass),
        .cfg_vote_margin(cfg_vote_margin),
        .cfg_vote_hysteresis(cfg_vote_hysteresis),
        .stage_valid(stage_valid[9:8]),
        .score(score),
        .score_first(score_first),
        .choice_0(choice_0),
        .choice_1(choice_1)
    );

    // Stages 3 to 19: low-pass, transfer and output register
    cac_transfer #(
        .WINDOW_WIDTH(WINDOW_WIDTH)
    ) u_transfer (
        .clk(clk_pix),
        .rst_n(rst_pix_sync_n),
        .scan_en(scan_en),
        .cfg_bypass(cfg_bypass),
        .cfg_gain_r(cfg_gain_r),
        .cfg_gain_g(cfg_gain_g),
        .cfg_gain_b(cfg_gain_b),
        .window_valid(window_valid),
        .window_sof(window_sof),
        .window_eol(window_eol),
        .window_pixels(window_pixels),
        .choice_0(choice_0),
        .choice_1(choice_1),
        .stage_valid(stage_valid),
        .pix_out_valid(pix_out_valid),
        .pix_out_sof(pix_out_sof),
        .pix_out_eol(pix_out_eol),
        .pix_out_data(pix_out_data)
    );

endmodule
