// Transfer filter, stages 3 to 19, with the pixel flags of the back end.
// The binomial low-pass runs in stages 3 to 5 beside the sharpness trees, and the
// centre pixel is delayed alongside. Stage 11 selects the winner's high-pass and the
// gains of the two other channels, stages 12 and 13 multiply, and stage 14 adds the
// low-pass, rounds, clips and steers each result to its channel. Stages 15 to 19
// carry the pixel to the output register.
module cac_transfer #(
    parameter int WINDOW_WIDTH = 3
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cfg_bypass,
    input  logic [7:0]  cfg_gain_r,
    input  logic [7:0]  cfg_gain_g,
    input  logic [7:0]  cfg_gain_b,

    input  logic        window_valid,
    input  logic        window_sof,
    input  logic        window_eol,
    input  logic [5*WINDOW_WIDTH*30-1:0] window_pixels,

    input  logic [1:0]  choice_0,
    input  logic [1:0]  choice_1,

    output logic [9:3]  stage_valid,

    output logic        pix_out_valid,
    output logic        pix_out_sof,
    output logic        pix_out_eol,
    output logic [29:0] pix_out_data
);

    localparam int HALF = (WINDOW_WIDTH - 1) / 2;

    localparam logic [1:0] CHOICE_NONE = 2'd0;
    localparam logic [1:0] CHOICE_R = 2'd1;
    localparam logic [1:0] CHOICE_G = 2'd2;
    localparam logic [1:0] CHOICE_B = 2'd3;

    // pixel flags, never gated
    logic [19:3] valid;
    logic [19:3] sof;
    logic [19:3] eol;
    logic [19:3] advance;
    logic [13:11] pass;

    // stage s loads when stage s - 1 holds a pixel
    assign advance = {valid[18:3], window_valid};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            sof <= '0;
            eol <= '0;
            pass <= '0;
        end else begin
            valid <= advance;
            sof <= {sof[18:3], window_valid & window_sof};
            eol <= {eol[18:3], window_valid & window_eol};
            pass <= {pass[12:11], cfg_bypass | (choice_0 == CHOICE_NONE)};
        end
    end

    assign stage_valid = valid[9:3];

    // Stage clocks. The centre pixel and the output stages run in bypass, the
    // low-pass and the multipliers do not.
    logic [17:3] pixel_clk;
    logic [13:3] filter_clk;

    for (genvar stage = 3; stage <= 17; stage++) begin : g_pixel_gate
        cac_clock_gate u_gate (
            .clk(clk),
            .enable(advance[stage]),
            .scan_en(scan_en),
            .gated_clk(pixel_clk[stage])
        );
    end

    for (genvar stage = 3; stage <= 13; stage++) begin : g_filter_gate
        cac_clock_gate u_gate (
            .clk(clk),
            .enable(advance[stage] & ~cfg_bypass),
            .scan_en(scan_en),
            .gated_clk(filter_clk[stage])
        );
    end

    // centre pixel delay, stages 3 to 13
    for (genvar stage = 3; stage <= 13; stage++) begin : g_centre
        logic [29:0] pixel;
        logic [29:0] next_pixel;

        if (stage == 3) begin : g_load
            assign next_pixel = window_pixels[(2*WINDOW_WIDTH + HALF)*30 +: 30];
        end else begin : g_shift
            assign next_pixel = g_centre[stage-1].pixel;
        end

        always_ff @(posedge pixel_clk[stage] or negedge rst_n) begin
            if (!rst_n) begin
                pixel <= '0;
            end else begin
                pixel <= next_pixel;
            end
        end
    end

    // low-pass, stages 3 to 5, delayed to stage 10
    logic [29:0] lowpass_5;

    for (genvar channel = 0; channel < 3; channel++) begin : g_lowpass

        // vertical 1 4 6 4 1, stage 3
        logic [13:0] column_sum [WINDOW_WIDTH];

        for (genvar column = 0; column < WINDOW_WIDTH; column++) begin : g_column
            logic [9:0]  pixel [5];
            logic [10:0] outer;
            logic [10:0] inner;
            logic [11:0] edge_sum;
            logic [11:0] middle_sum;

            for (genvar row = 0; row < 5; row++) begin : g_row
                assign pixel[row] = window_pixels[(row*WINDOW_WIDTH + column)*30 + (2-channel)*10 +: 10];
            end

            assign outer = 11'(pixel[0]) + 11'(pixel[4]);
            assign inner = 11'(pixel[1]) + 11'(pixel[3]);
            assign edge_sum = 12'(outer) + {1'b0, pixel[2], 1'b0};
            assign middle_sum = 12'(inner) + 12'(pixel[2]);

            always_ff @(posedge filter_clk[3] or negedge rst_n) begin
                if (!rst_n) begin
                    column_sum[column] <= '0;
                end else begin
                    column_sum[column] <= 14'(edge_sum) + {middle_sum, 2'b0};
                end
            end
        end

        // horizontal weights and rounding, stages 4 and 5
        logic [9:0] channel_5;

        if (WINDOW_WIDTH == 3) begin : g_width_3
            // 1 2 1
            logic [14:0] outer_4;
            logic [13:0] centre_4;
            logic [15:0] total;

            always_ff @(posedge filter_clk[4] or negedge rst_n) begin
                if (!rst_n) begin
                    outer_4 <= '0;
                    centre_4 <= '0;
                end else begin
                    outer_4 <= 15'(column_sum[0]) + 15'(column_sum[2]);
                    centre_4 <= column_sum[1];
                end
            end

            assign total = 16'(outer_4) + {1'b0, centre_4, 1'b0};

            always_ff @(posedge filter_clk[5] or negedge rst_n) begin
                if (!rst_n) begin
                    channel_5 <= '0;
                end else begin
                    channel_5 <= 10'((total + 16'd32) >> 6);
                end
            end
        end else if (WINDOW_WIDTH == 5) begin : g_width_5
            // 1 4 6 4 1 = (1 2 0 2 1) + 4 (0 1 1 1 0)
            logic [14:0] outer;
            logic [14:0] inner;
            logic [15:0] edge_4;
            logic [15:0] middle_4;
            logic [17:0] total;

            assign outer = 15'(column_sum[0]) + 15'(column_sum[4]);
            assign inner = 15'(column_sum[1]) + 15'(column_sum[3]);

            always_ff @(posedge filter_clk[4] or negedge rst_n) begin
                if (!rst_n) begin
                    edge_4 <= '0;
                    middle_4 <= '0;
                end else begin
                    edge_4 <= 16'(outer) + {1'b0, column_sum[2], 1'b0};
                    middle_4 <= 16'(inner) + 16'(column_sum[2]);
                end
            end

            assign total = 18'(edge_4) + {middle_4, 2'b0};

            always_ff @(posedge filter_clk[5] or negedge rst_n) begin
                if (!rst_n) begin
                    channel_5 <= '0;
                end else begin
                    channel_5 <= 10'((total + 18'd128) >> 8);
                end
            end
        end else begin : g_width_7
            // 1 6 15 20 15 6 1 = (1 2 0 0 0 2 1) + 4 (0 1 0 1 0 1 0)
            //                  + 16 (0 0 1 1 1 0 0) - (0 0 1 0 1 0 0)
            logic [14:0] pair_1;
            logic [14:0] pair_6;
            logic [14:0] pair_15;
            logic [16:0] outer_4;
            logic [15:0] middle_4;
            logic [15:0] inner_4;
            logic [14:0] pair_15_4;
            logic [19:0] total;

            assign pair_1 = 15'(column_sum[0]) + 15'(column_sum[6]);
            assign pair_6 = 15'(column_sum[1]) + 15'(column_sum[5]);
            assign pair_15 = 15'(column_sum[2]) + 15'(column_sum[4]);

            always_ff @(posedge filter_clk[4] or negedge rst_n) begin
                if (!rst_n) begin
                    outer_4 <= '0;
                    middle_4 <= '0;
                    inner_4 <= '0;
                    pair_15_4 <= '0;
                end else begin
                    outer_4 <= 17'(pair_1) + {1'b0, pair_6, 1'b0};
                    middle_4 <= 16'(pair_6) + 16'(column_sum[3]);
                    inner_4 <= 16'(pair_15) + 16'(column_sum[3]);
                    pair_15_4 <= pair_15;
                end
            end

            // Taken modulo 2^20 the partial difference may wrap, but the total
            // lies in 0 to 1023 * 1024 and comes out exact.
            assign total = (20'(outer_4) - 20'(pair_15_4)) + ({2'b0, middle_4, 2'b0} + {inner_4, 4'b0});

            always_ff @(posedge filter_clk[5] or negedge rst_n) begin
                if (!rst_n) begin
                    channel_5 <= '0;
                end else begin
                    channel_5 <= 10'((total + 20'd512) >> 10);
                end
            end
        end

        assign lowpass_5[(2-channel)*10 +: 10] = channel_5;
    end

    for (genvar stage = 6; stage <= 10; stage++) begin : g_lowpass_delay
        logic [29:0] pixel;
        logic [29:0] next_pixel;

        if (stage == 6) begin : g_load
            assign next_pixel = lowpass_5;
        end else begin : g_shift
            assign next_pixel = g_lowpass_delay[stage-1].pixel;
        end

        always_ff @(posedge filter_clk[stage] or negedge rst_n) begin
            if (!rst_n) begin
                pixel <= '0;
            end else begin
                pixel <= next_pixel;
            end
        end
    end

    // high-pass by choice code, stage 11
    logic signed [10:0] high_pass [4];
    logic [9:0] lowpass_channel [4];
    logic [7:0] gain [4];

    for (genvar code = 1; code <= 3; code++) begin : g_high_pass
        logic [9:0] centre_channel;
        assign centre_channel = g_centre[10].pixel[(3-code)*10 +: 10];
        assign lowpass_channel[code] = g_lowpass_delay[10].pixel[(3-code)*10 +: 10];
        assign high_pass[code] = $signed({1'b0, centre_channel}) - $signed({1'b0, lowpass_channel[code]});
    end

    // code 0 (none) pads the selects and is never used
    assign high_pass[0] = high_pass[1];
    assign lowpass_channel[0] = lowpass_channel[1];
    assign gain[0] = cfg_gain_r;
    assign gain[1] = cfg_gain_r;
    assign gain[2] = cfg_gain_g;
    assign gain[3] = cfg_gain_b;

    // Multiplier 0 takes the first channel that did not win and multiplier 1
    // the second, in R, G, B order. Each select has its own copy of the choice.
    logic [1:0] target_0;
    logic [1:0] target_1;

    assign target_0 = (choice_0 == CHOICE_R) ? CHOICE_G : CHOICE_R;
    assign target_1 = (choice_1 == CHOICE_B) ? CHOICE_G : CHOICE_B;

    logic signed [10:0] high_pass_11 [2];
    logic [7:0]  gain_11 [2];
    logic [9:0]  lowpass_11 [2];
    logic [1:0]  choice_11;

    always_ff @(posedge filter_clk[11] or negedge rst_n) begin
        if (!rst_n) begin
            high_pass_11[0] <= '0;
            high_pass_11[1] <= '0;
            gain_11[0] <= '0;
            gain_11[1] <= '0;
            lowpass_11[0] <= '0;
            lowpass_11[1] <= '0;
            choice_11 <= CHOICE_NONE;
        end else begin
            high_pass_11[0] <= high_pass[choice_0];
            high_pass_11[1] <= high_pass[choice_1];
            gain_11[0] <= gain[target_0];
            gain_11[1] <= gain[target_1];
            lowpass_11[0] <= lowpass_channel[target_0];
            lowpass_11[1] <= lowpass_channel[target_1];
            choice_11 <= choice_0;
        end
    end

    // multipliers on the gain's nibbles, stages 12 and 13
    logic signed [14:0] product_low_12 [2];
    logic signed [14:0] product_high_12 [2];
    logic [9:0]  lowpass_12 [2];
    logic [1:0]  choice_12;
    logic signed [18:0] product_13 [2];
    logic [9:0]  lowpass_13 [2];
    logic [1:0]  choice_13;

    for (genvar multiplier = 0; multiplier < 2; multiplier++) begin : g_multiplier
        always_ff @(posedge filter_clk[12] or negedge rst_n) begin
            if (!rst_n) begin
                product_low_12[multiplier] <= '0;
                product_high_12[multiplier] <= '0;
                lowpass_12[multiplier] <= '0;
            end else begin
                product_low_12[multiplier] <= 15'(high_pass_11[multiplier] * $signed({1'b0, gain_11[multiplier][3:0]}));
                product_high_12[multiplier] <= 15'(high_pass_11[multiplier] * $signed({1'b0, gain_11[multiplier][7:4]}));
                lowpass_12[multiplier] <= lowpass_11[multiplier];
            end
        end

        always_ff @(posedge filter_clk[13] or negedge rst_n) begin
            if (!rst_n) begin
                product_13[multiplier] <= '0;
                lowpass_13[multiplier] <= '0;
            end else begin
                product_13[multiplier] <= 19'(product_low_12[multiplier]) + (19'(product_high_12[multiplier]) <<< 4);
                lowpass_13[multiplier] <= lowpass_12[multiplier];
            end
        end
    end

    always_ff @(posedge filter_clk[12] or negedge rst_n) begin
        if (!rst_n) begin
            choice_12 <= CHOICE_NONE;
        end else begin
            choice_12 <= choice_11;
        end
    end

    always_ff @(posedge filter_clk[13] or negedge rst_n) begin
        if (!rst_n) begin
            choice_13 <= CHOICE_NONE;
        end else begin
            choice_13 <= choice_12;
        end
    end

    // add, round and clip, stage 14
    // The rounding of (Q + 32) >>> 6 is the carry out of Q's six fraction bits,
    // which is Q[5], so it enters the add as a carry.
    logic [9:0] corrected [2];

    for (genvar multiplier = 0; multiplier < 2; multiplier++) begin : g_clip
        logic signed [13:0] sum;

        assign sum = 14'(lowpass_13[multiplier])
                   + 14'($signed(product_13[multiplier][18:6]))
                   + 14'(product_13[multiplier][5]);

        always_comb begin
            if (sum[13]) begin
                corrected[multiplier] = '0;
            end else if (sum[12:10] != '0) begin
                corrected[multiplier] = 10'd1023;
            end else begin
                corrected[multiplier] = sum[9:0];
            end
        end
    end

    // steering, where a passed pixel and the winner keep the centre
    logic [29:0] steered;

    always_comb begin
        if (pass[13]) begin
            steered = g_centre[13].pixel;
        end else begin
            case (choice_13)
                CHOICE_R: steered = {g_centre[13].pixel[29:20], corrected[0], corrected[1]};
                CHOICE_G: steered = {corrected[0], g_centre[13].pixel[19:10], corrected[1]};
                default: steered = {corrected[0], corrected[1], g_centre[13].pixel[9:0]};
            endcase
        end
    end

    // output pixel, stages 14 to 17
    for (genvar stage = 14; stage <= 17; stage++) begin : g_carry
        logic [29:0] pixel;
        logic [29:0] next_pixel;

        if (stage == 14) begin : g_load
            assign next_pixel = steered;
        end else begin : g_shift
            assign next_pixel = g_carry[stage-1].pixel;
        end

        always_ff @(posedge pixel_clk[stage] or negedge rst_n) begin
            if (!rst_n) begin
                pixel <= '0;
            end else begin
                pixel <= next_pixel;
            end
        end
    end

    // transport and output register
    logic [29:0] transport;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transport <= '0;
            pix_out_data <= '0;
        end else begin
            transport <= g_carry[17].pixel;
            if (valid[18]) begin
                pix_out_data <= transport;
            end
        end
    end

    assign pix_out_valid = valid[19];
    assign pix_out_sof = sof[19];
    assign pix_out_eol = eol[19];

endmodule
