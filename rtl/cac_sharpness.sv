// Sharpness scores of the three channels, stages 3 to 8.
// Stages 3 to 5 add up the absolute differences of neighbouring pixels (the
// activity) and the window's pixels in balanced trees of four, and the brightness
// floor joins the last level of the window sum. Stages 6 to 8 divide the activity
// by that sum through a leading-one detector, a reciprocal table and a multiply
// split over two stages.
module cac_sharpness #(
    parameter int WINDOW_WIDTH = 3
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cfg_bypass,
    input  logic [15:0] cfg_brightness_floor,

    input  logic        window_valid,
    input  logic        window_first,
    input  logic [5*WINDOW_WIDTH*30-1:0] window_pixels,
    input  logic [7:3]  stage_valid,

    output logic [32:0] score,
    output logic        score_first
);

    localparam int PIXELS = 5 * WINDOW_WIDTH;
    localparam int DIFFERENCES = 9 * WINDOW_WIDTH - 5;
    localparam int ROW_DIFFERENCES = 5 * (WINDOW_WIDTH - 1);
    localparam int DIFFERENCE_GROUPS = (DIFFERENCES + 3) / 4;
    localparam int DIFFERENCE_PARTIALS = (DIFFERENCE_GROUPS + 3) / 4;
    localparam int PIXEL_GROUPS = (PIXELS + 3) / 4;
    localparam int PIXEL_PARTIALS = (PIXEL_GROUPS + 3) / 4;

    // reciprocal table, floor(16384 / (64 + m))
    function automatic logic [63:0][8:0] reciprocal_table();
        for (int m = 0; m < 64; m++) begin
            reciprocal_table[m] = 9'(16384 / (64 + m));
        end
    endfunction

    localparam logic [63:0][8:0] RECIPROCAL = reciprocal_table();

    function automatic logic [9:0] absolute_difference(input logic [9:0] a, input logic [9:0] b);
        logic [10:0] difference;
        difference = {1'b0, a} - {1'b0, b};
        return difference[10] ? 10'(~difference[9:0] + 10'd1) : difference[9:0];
    endfunction

    // two tree levels, cut to width by the caller
    function automatic logic [16:0] sum_of_four(
        input logic [16:0] a,
        input logic [16:0] b,
        input logic [16:0] c,
        input logic [16:0] d
    );
        return (a + b) + (c + d);
    endfunction

    // stage clocks, shut in bypass
    logic [8:3] stage_enable;
    logic [8:3] stage_clk;

    assign stage_enable = {stage_valid[7:3], window_valid} & {6{~cfg_bypass}};

    for (genvar stage = 3; stage <= 8; stage++) begin : g_stage_gate
        cac_clock_gate u_gate (
            .clk(clk),
            .enable(stage_enable[stage]),
            .scan_en(scan_en),
            .gated_clk(stage_clk[stage])
        );
    end

    // first column flag for the vote
    for (genvar stage = 3; stage <= 8; stage++) begin : g_first
        logic first;
        logic next_first;

        if (stage == 3) begin : g_load
            assign next_first = window_first;
        end else begin : g_shift
            assign next_first = g_first[stage-1].first;
        end

        always_ff @(posedge stage_clk[stage] or negedge rst_n) begin
            if (!rst_n) begin
                first <= 1'b0;
            end else begin
                first <= next_first;
            end
        end
    end

    assign score_first = g_first[8].first;

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel

        // channel pixels, padded to groups of four
        logic [9:0] pixel [PIXEL_GROUPS*4];

        for (genvar index = 0; index < PIXEL_GROUPS * 4; index++) begin : g_pixel
            if (index < PIXELS) begin : g_real
                assign pixel[index] = window_pixels[index*30 + (2-channel)*10 +: 10];
            end else begin : g_pad
                assign pixel[index] = '0;
            end
        end

        // absolute differences, rows then columns
        logic [9:0] difference [DIFFERENCE_GROUPS*4];

        for (genvar row = 0; row < 5; row++) begin : g_row_difference
            for (genvar column = 0; column < WINDOW_WIDTH - 1; column++) begin : g_column
                assign difference[row*(WINDOW_WIDTH-1) + column] =
                    absolute_difference(pixel[row*WINDOW_WIDTH + column], pixel[row*WINDOW_WIDTH + column + 1]);
            end
        end

        for (genvar row = 0; row < 4; row++) begin : g_column_difference
            for (genvar column = 0; column < WINDOW_WIDTH; column++) begin : g_column
                assign difference[ROW_DIFFERENCES + row*WINDOW_WIDTH + column] =
                    absolute_difference(pixel[row*WINDOW_WIDTH + column], pixel[(row+1)*WINDOW_WIDTH + column]);
            end
        end

        for (genvar index = DIFFERENCES; index < DIFFERENCE_GROUPS * 4; index++) begin : g_difference_pad
            assign difference[index] = '0;
        end

        // sums of four, stage 3
        logic [11:0] activity_3 [DIFFERENCE_PARTIALS*4];
        logic [11:0] window_sum_3 [PIXEL_PARTIALS*4];

        for (genvar group = 0; group < DIFFERENCE_PARTIALS * 4; group++) begin : g_activity_3
            if (group < DIFFERENCE_GROUPS) begin : g_real
                always_ff @(posedge stage_clk[3] or negedge rst_n) begin
                    if (!rst_n) begin
                        activity_3[group] <= '0;
                    end else begin
                        activity_3[group] <= 12'(sum_of_four(
                            17'(difference[4*group]), 17'(difference[4*group + 1]),
                            17'(difference[4*group + 2]), 17'(difference[4*group + 3])));
                    end
                end
            end else begin : g_pad
                assign activity_3[group] = '0;
            end
        end

        for (genvar group = 0; group < PIXEL_PARTIALS * 4; group++) begin : g_window_sum_3
            if (group < PIXEL_GROUPS) begin : g_real
                always_ff @(posedge stage_clk[3] or negedge rst_n) begin
                    if (!rst_n) begin
                        window_sum_3[group] <= '0;
                    end else begin
                        window_sum_3[group] <= 12'(sum_of_four(
                            17'(pixel[4*group]), 17'(pixel[4*group + 1]),
                            17'(pixel[4*group + 2]), 17'(pixel[4*group + 3])));
                    end
                end
            end else begin : g_pad
                assign window_sum_3[group] = '0;
            end
        end

        // sums of four, stage 4
        logic [13:0] activity_4 [4];
        logic [13:0] window_sum_4 [4];

        for (genvar group = 0; group < 4; group++) begin : g_stage_4
            if (group < DIFFERENCE_PARTIALS) begin : g_activity
                always_ff @(posedge stage_clk[4] or negedge rst_n) begin
                    if (!rst_n) begin
                        activity_4[group] <= '0;
                    end else begin
                        activity_4[group] <= 14'(sum_of_four(
                            17'(activity_3[4*group]), 17'(activity_3[4*group + 1]),
                            17'(activity_3[4*group + 2]), 17'(activity_3[4*group + 3])));
                    end
                end
            end else begin : g_activity_pad
                assign activity_4[group] = '0;
            end

            if (group < PIXEL_PARTIALS) begin : g_window_sum
                always_ff @(posedge stage_clk[4] or negedge rst_n) begin
                    if (!rst_n) begin
                        window_sum_4[group] <= '0;
                    end else begin
                        window_sum_4[group] <= 14'(sum_of_four(
                            17'(window_sum_3[4*group]), 17'(window_sum_3[4*group + 1]),
                            17'(window_sum_3[4*group + 2]), 17'(window_sum_3[4*group + 3])));
                    end
                end
            end else begin : g_window_sum_pad
                assign window_sum_4[group] = '0;
            end
        end

        // activity and divisor, stage 5
        logic [15:0] activity_5;
        logic [16:0] divisor_5;
        logic [16:0] divisor_term [4];

        // floor in the last level
        for (genvar group = 0; group < 4; group++) begin : g_divisor_term
            if (group == PIXEL_PARTIALS) begin : g_floor
                assign divisor_term[group] = 17'(cfg_brightness_floor);
            end else begin : g_partial
                assign divisor_term[group] = 17'(window_sum_4[group]);
            end
        end

        always_ff @(posedge stage_clk[5] or negedge rst_n) begin
            if (!rst_n) begin
                activity_5 <= '0;
                divisor_5 <= '0;
            end else begin
                activity_5 <= 16'(sum_of_four(
                    17'(activity_4[0]), 17'(activity_4[1]), 17'(activity_4[2]), 17'(activity_4[3])));
                divisor_5 <= sum_of_four(divisor_term[0], divisor_term[1], divisor_term[2], divisor_term[3]);
            end
        end

        // leading one and reciprocal, stage 6
        logic [4:0]  exponent;
        logic [5:0]  mantissa;
        logic        divisor_zero;

        always_comb begin
            exponent = '0;
            for (int position = 1; position < 17; position++) begin
                if (divisor_5[position]) begin
                    exponent = 5'(position);
                end
            end
        end

        assign mantissa = 6'({divisor_5, 6'b0} >> exponent);
        assign divisor_zero = (divisor_5 == '0);

        logic [15:0] activity_6;
        logic [4:0]  exponent_6;
        logic [8:0]  reciprocal_6;

        always_ff @(posedge stage_clk[6] or negedge rst_n) begin
            if (!rst_n) begin
                activity_6 <= '0;
                exponent_6 <= '0;
                reciprocal_6 <= '0;
            end else begin
                activity_6 <= activity_5;
                exponent_6 <= exponent;
                // a black window with a zero floor saturates the reciprocal
                reciprocal_6 <= divisor_zero ? 9'd511 : RECIPROCAL[mantissa];
            end
        end

        // partial products, stage 7
        logic [20:0] product_low_7;
        logic [19:0] product_high_7;
        logic [4:0]  exponent_7;

        always_ff @(posedge stage_clk[7] or negedge rst_n) begin
            if (!rst_n) begin
                product_low_7 <= '0;
                product_high_7 <= '0;
                exponent_7 <= '0;
            end else begin
                product_low_7 <= activity_6 * reciprocal_6[4:0];
                product_high_7 <= activity_6 * reciprocal_6[8:5];
                exponent_7 <= exponent_6;
            end
        end

        // score, stage 8
        logic [24:0] product;
        logic [24:0] shifted;
        logic [10:0] score_8;

        assign product = 25'(product_low_7) + {product_high_7, 5'b0};
        assign shifted = product >> exponent_7;

        always_ff @(posedge stage_clk[8] or negedge rst_n) begin
            if (!rst_n) begin
                score_8 <= '0;
            end else begin
                score_8 <= (shifted[24:11] != '0) ? 11'd2047 : shifted[10:0];
            end
        end

        assign score[(2-channel)*11 +: 11] = score_8;
    end

endmodule
