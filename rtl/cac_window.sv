// Stage 2 window: a shift register of WINDOW_WIDTH columns of five pixels. Each new
// column takes the input row and the lines above it, where window row r uses the line
// min(4 - r, row) lines older than the input row, so the top rows repeat row 0. Column 0
// of a line fills every position, a virtual column repeats the newest column, and the
// window holds while no pixel enters.
module cac_window #(
    parameter int WINDOW_WIDTH = 3
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            scan_en,

    input  logic                            slot_pixel,
    input  logic                            slot_repeat,
    input  logic                            slot_first,
    input  logic [2:0]                      slot_row,
    input  logic                            slot_out_valid,
    input  logic                            slot_out_sof,
    input  logic                            slot_out_eol,
    input  logic                            slot_out_first,
    input  logic [149:0]                    column_pixels,

    output logic                            window_valid,
    output logic                            window_sof,
    output logic                            window_eol,
    output logic                            window_first,
    output logic [5*WINDOW_WIDTH*30-1:0]    window_pixels
);

    localparam int NEWEST = WINDOW_WIDTH - 1;

    // Flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
            window_sof <= 1'b0;
            window_eol <= 1'b0;
            window_first <= 1'b0;
        end else begin
            window_valid <= slot_out_valid;
            window_sof <= slot_out_sof;
            window_eol <= slot_out_eol;
            window_first <= slot_out_first;
        end
    end

    // Pixel registers
    logic window_clk;

    cac_clock_gate u_gate (
        .clk(clk),
        .enable(slot_pixel || slot_repeat),
        .scan_en(scan_en),
        .gated_clk(window_clk)
    );

    logic [29:0] held [5][WINDOW_WIDTH];

    for (genvar r = 0; r < 5; r++) begin : g_row
        logic [2:0]  age;
        logic [29:0] entering;

        // Top edge replication
        if (r == 4) begin : g_input
            assign age = 3'd0;
        end else begin : g_above
            assign age = slot_row < 3'(4 - r) ? slot_row : 3'(4 - r);
        end

        assign entering = age == 3'd4 ? column_pixels[149:120]
                        : age == 3'd3 ? column_pixels[119:90]
                        : age == 3'd2 ? column_pixels[89:60]
                        : age == 3'd1 ? column_pixels[59:30]
                        : column_pixels[29:0];

        for (genvar k = 0; k < WINDOW_WIDTH; k++) begin : g_column
            logic [29:0] pixel;
            logic [29:0] next;

            if (k == NEWEST) begin : g_newest
                assign next = slot_repeat ? pixel : entering;
            end else begin : g_older
                assign next = slot_first ? entering : held[r][k + 1];
            end

            always_ff @(posedge window_clk or negedge rst_n) begin
                if (!rst_n) begin
                    pixel <= '0;
                end else begin
                    pixel <= next;
                end
            end

            assign held[r][k] = pixel;
            assign window_pixels[(r * WINDOW_WIDTH + k) * 30 +: 30] = pixel;
        end
    end

endmodule
