// Vote for the sharpest channel, stages 9 and 10.
// Stage 9 works out the choice for each of the four possible previous choices. A
// channel wins when its biased score leads both others by at least the margin,
// which equals the winner's lead over the second, and ties at a margin of 0 go to
// the lower code. Stage 10 selects on the registered choice, so the hysteresis
// loop is only a 4:1 select, and keeps a copy of the choice for each multiplier.
module cac_vote (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cfg_bypass,
    input  logic [11:0] cfg_vote_margin,
    input  logic [11:0] cfg_vote_hysteresis,

    input  logic [9:8]  stage_valid,
    input  logic [32:0] score,
    input  logic        score_first,

    output logic [1:0]  choice_0,
    output logic [1:0]  choice_1
);

    localparam logic [1:0] CHOICE_NONE = 2'd0;

    // stage clocks, shut in bypass
    logic stage_9_clk;
    logic stage_10_clk;

    cac_clock_gate u_stage_9_gate (
        .clk(clk),
        .enable(stage_valid[8] & ~cfg_bypass),
        .scan_en(scan_en),
        .gated_clk(stage_9_clk)
    );

    cac_clock_gate u_stage_10_gate (
        .clk(clk),
        .enable(stage_valid[9] & ~cfg_bypass),
        .scan_en(scan_en),
        .gated_clk(stage_10_clk)
    );

    // scores by choice code, R = 1, G = 2, B = 3
    logic [10:0] channel_score [1:3];

    assign channel_score[1] = score[32:22];
    assign channel_score[2] = score[21:11];
    assign channel_score[3] = score[10:0];

    // A lead needs the margin, less the bias where the leading channel was the
    // previous choice, or plus the bias where the channel behind it was.
    logic signed [13:0] threshold_plain;
    logic signed [13:0] threshold_favoured;
    logic signed [13:0] threshold_opposed;

    assign threshold_plain = 14'(cfg_vote_margin);
    assign threshold_favoured = 14'(cfg_vote_margin) - 14'(cfg_vote_hysteresis);
    assign threshold_opposed = 14'(cfg_vote_margin) + 14'(cfg_vote_hysteresis);

    // lead tests of ordered pairs
    logic [3:1] leads_plain [1:3];
    logic [3:1] leads_favoured [1:3];
    logic [3:1] leads_opposed [1:3];

    for (genvar leader = 1; leader <= 3; leader++) begin : g_leader
        for (genvar other = 1; other <= 3; other++) begin : g_other
            if (other == leader) begin : g_self
                assign leads_plain[leader][other] = 1'b1;
                assign leads_favoured[leader][other] = 1'b1;
                assign leads_opposed[leader][other] = 1'b1;
            end else begin : g_pair
                logic signed [13:0] difference;
                assign difference = 14'(channel_score[leader]) - 14'(channel_score[other]);
                assign leads_plain[leader][other] = (difference >= threshold_plain);
                assign leads_favoured[leader][other] = (difference >= threshold_favoured);
                assign leads_opposed[leader][other] = (difference >= threshold_opposed);
            end
        end
    end

    // candidates, stage 9
    logic [1:0] candidate [4];

    for (genvar previous = 0; previous < 4; previous++) begin : g_candidate
        logic [3:1] clear;

        for (genvar leader = 1; leader <= 3; leader++) begin : g_leader
            logic [3:1] lead;
            for (genvar other = 1; other <= 3; other++) begin : g_other
                if (previous == leader) begin : g_favoured
                    assign lead[other] = leads_favoured[leader][other];
                end else if (previous == other) begin : g_opposed
                    assign lead[other] = leads_opposed[leader][other];
                end else begin : g_plain
                    assign lead[other] = leads_plain[leader][other];
                end
            end
            assign clear[leader] = &lead;
        end

        logic [1:0] outcome;

        always_comb begin
            if (score_first) begin
                outcome = CHOICE_NONE;
            end else if (clear[1]) begin
                outcome = 2'd1;
            end else if (clear[2]) begin
                outcome = 2'd2;
            end else if (clear[3]) begin
                outcome = 2'd3;
            end else begin
                outcome = 2'(previous);
            end
        end

        always_ff @(posedge stage_9_clk or negedge rst_n) begin
            if (!rst_n) begin
                candidate[previous] <= CHOICE_NONE;
            end else begin
                candidate[previous] <= outcome;
            end
        end
    end

    // choice loop and copies, stage 10
    logic [1:0] choice;
    logic [1:0] next_choice;

    assign next_choice = candidate[choice];

    always_ff @(posedge stage_10_clk or negedge rst_n) begin
        if (!rst_n) begin
            choice <= CHOICE_NONE;
            choice_0 <= CHOICE_NONE;
            choice_1 <= CHOICE_NONE;
        end else begin
            choice <= next_choice;
            choice_0 <= next_choice;
            choice_1 <= next_choice;
        end
    end

endmodule
