// Frame control samples the pixel input and decides, for every cycle, what enters
// stage 1: a real pixel, a pixel of one of the two virtual lines below the frame, or a
// virtual column after a line. It counts columns and rows, measures the line period for
// the virtual lines, issues the line-store reads and writes with their pair numbers, and
// raises an error event and abandons the frame when the input breaks a rule.
module cac_frame_ctrl #(
    parameter int WINDOW_WIDTH = 3
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        pix_in_valid,
    input  logic        pix_in_sof,
    input  logic        pix_in_eol,
    input  logic [29:0] pix_in_data,

    input  logic        set_valid,
    input  logic        start_enable,
    input  logic [10:0] cfg_line_width,
    input  logic [10:0] cfg_frame_height,
    output logic        frame_start,
    output logic [4:0]  frame_events,

    output logic        slot_pixel,
    output logic        slot_virtual,
    output logic        slot_repeat,
    output logic [29:0] slot_data,
    output logic        slot_first,
    output logic        slot_odd,
    output logic [1:0]  slot_entry,
    output logic [2:0]  slot_row,
    output logic        slot_line_end,
    output logic        slot_read,
    output logic        slot_write,
    output logic [9:0]  slot_pair,
    output logic [1:0]  slot_read_entry,
    output logic        slot_out_valid,
    output logic        slot_out_sof,
    output logic        slot_out_eol,
    output logic        slot_out_first
);

    localparam int HALF = (WINDOW_WIDTH - 1) / 2;

    // A frame that ends normally may be followed by a start of frame 20 cycles after
    // its last virtual column, and an abandoned one 20 cycles after the offending pixel.
    localparam logic [4:0] DRAIN_ABANDONED = 5'd19;
    localparam logic [4:0] DRAIN_NORMAL = 5'(HALF + 19);

    localparam logic [3:0] GAP_MINIMUM = 4'd9;
    localparam logic [13:0] PERIOD_LIMIT = 14'd16383;

    typedef enum logic [1:0] {
        IDLE,
        REAL_LINES,
        VIRTUAL_LINES,
        DRAIN
    } frame_state_t;

    frame_state_t state;
    logic         abandoned;
    logic [4:0]   drain_count;
    logic [10:0]  column;
    logic         first_column;
    logic         last_column;
    logic         read_ahead;
    logic [10:0]  row;
    logic [2:0]   row_index;
    logic         last_real_row;
    logic         last_virtual_row;
    logic [1:0]   pair_entry;
    logic         running;
    logic [1:0]   tail;
    logic         tail_output;
    logic [1:0]   prefetch;
    logic [3:0]   gap;
    logic         blank_done;
    logic [13:0]  since_start;
    logic [13:0]  period;
    logic         period_reached;
    logic         output_row;
    logic         output_column;

    assign output_row = row_index >= 3'd2;
    assign output_column = column >= 11'(HALF);

    // Input register
    logic        in_valid;
    logic        in_sof;
    logic        in_eol;
    logic [29:0] in_data;
    logic        input_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_sof <= 1'b0;
            in_eol <= 1'b0;
        end else begin
            in_valid <= pix_in_valid;
            in_sof <= pix_in_sof;
            in_eol <= pix_in_eol;
        end
    end

    cac_clock_gate u_input_gate (
        .clk(clk),
        .enable(pix_in_valid),
        .scan_en(scan_en),
        .gated_clk(input_clk)
    );

    always_ff @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_data <= '0;
        end else begin
            in_data <= pix_in_data;
        end
    end

    // Start of frame
    logic honoured;

    assign frame_start = state == IDLE && in_valid && in_sof && set_valid;
    assign honoured = frame_start && start_enable;

    // Rule checks
    logic real_offered;
    logic sof_early;
    logic line_short;
    logic line_long;
    logic hblank_short;
    logic frame_long;
    logic error;

    assign real_offered = in_valid && ((state == REAL_LINES && !in_sof) || honoured);
    assign sof_early = in_valid && in_sof && state != IDLE;
    assign line_short = real_offered && in_eol && !last_column;
    assign line_long = real_offered && !in_eol && last_column;
    assign hblank_short = real_offered && first_column && row_index != 3'd0 && !blank_done;
    assign frame_long = in_valid && !in_sof
                        && (state == VIRTUAL_LINES || (state == DRAIN && !abandoned));
    assign error = sof_early || line_short || line_long || hblank_short || frame_long;

    // Line pixels, real and virtual
    logic real_pixel;
    logic virtual_pixel;
    logic line_pixel;
    logic line_end;
    logic last_real_end;
    logic frame_done;
    logic abandon;

    assign real_pixel = real_offered && !line_short && !line_long && !hblank_short;
    assign virtual_pixel = state == VIRTUAL_LINES && (running || (period_reached && blank_done));
    assign line_pixel = real_pixel || virtual_pixel;
    assign line_end = line_pixel && last_column;
    assign last_real_end = real_pixel && last_column && last_real_row;
    assign frame_done = virtual_pixel && last_column && last_virtual_row;
    assign abandon = error && (state == REAL_LINES || state == VIRTUAL_LINES || honoured);

    // Frame state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else if (abandon || frame_done) begin
            state <= DRAIN;
        end else if (honoured) begin
            state <= REAL_LINES;
        end else if (last_real_end) begin
            state <= VIRTUAL_LINES;
        end else if (state == DRAIN && drain_count == 5'd1) begin
            state <= IDLE;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= '0;
        end else if (abandon) begin
            drain_count <= DRAIN_ABANDONED;
        end else if (frame_done) begin
            drain_count <= DRAIN_NORMAL;
        end else if (drain_count != 5'd0) begin
            drain_count <= drain_count - 5'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abandoned <= 1'b0;
        end else if (honoured || error) begin
            abandoned <= error;
        end
    end

    // Column, row and pair counters. The compares are registered with the counters;
    // column 0 needs none of them, so the set adopted at a start of frame is used from
    // column 1 on.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column <= '0;
            first_column <= 1'b1;
            last_column <= 1'b0;
            read_ahead <= 1'b1;
        end else if (abandon || line_end) begin
            column <= '0;
            first_column <= 1'b1;
            last_column <= 1'b0;
            read_ahead <= 1'b1;
        end else if (line_pixel) begin
            column <= column + 11'd1;
            first_column <= 1'b0;
            last_column <= column + 11'd2 == cfg_line_width;
            read_ahead <= {1'b0, column} + 12'd5 < {1'b0, cfg_line_width};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row <= '0;
            row_index <= '0;
            last_real_row <= 1'b0;
            last_virtual_row <= 1'b0;
        end else if (abandon || frame_done) begin
            row <= '0;
            row_index <= '0;
            last_real_row <= 1'b0;
            last_virtual_row <= 1'b0;
        end else if (line_end) begin
            row <= row + 11'd1;
            row_index <= row_index == 3'd4 ? 3'd4 : row_index + 3'd1;
            last_real_row <= row + 11'd2 == cfg_frame_height;
            last_virtual_row <= row == cfg_frame_height;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_entry <= '0;
        end else if (abandon || line_end) begin
            pair_entry <= '0;
        end else if (line_pixel && column[0]) begin
            pair_entry <= pair_entry == 2'd2 ? 2'd0 : pair_entry + 2'd1;
        end
    end

    // Virtual line in progress
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (abandon || line_end) begin
            running <= 1'b0;
        end else if (virtual_pixel) begin
            running <= 1'b1;
        end
    end

    // Virtual columns and prefetch after every line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail <= '0;
        end else if (abandon) begin
            tail <= '0;
        end else if (line_end) begin
            tail <= 2'(HALF);
        end else if (tail != 2'd0) begin
            tail <= tail - 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_output <= 1'b0;
        end else if (line_end) begin
            tail_output <= output_row;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch <= '0;
        end else if (abandon) begin
            prefetch <= '0;
        end else if (line_end) begin
            prefetch <= 2'd1;
        end else if (prefetch == 2'd1) begin
            prefetch <= 2'd2;
        end else begin
            prefetch <= 2'd0;
        end
    end

    // Blanking and line period; both compares are made on the next count
    logic [3:0]  gap_next;
    logic [13:0] since_start_next;
    logic [13:0] period_next;

    assign gap_next = line_end ? 4'd1 : gap == 4'd15 ? gap : gap + 4'd1;
    assign since_start_next = line_pixel && first_column ? 14'd1
                            : since_start == PERIOD_LIMIT ? since_start
                            : since_start + 14'd1;
    assign period_next = real_pixel && first_column && row_index != 3'd0 ? since_start : period;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap <= '0;
            blank_done <= 1'b0;
            since_start <= '0;
            period <= '0;
            period_reached <= 1'b0;
        end else begin
            gap <= gap_next;
            blank_done <= gap_next >= GAP_MINIMUM;
            since_start <= since_start_next;
            period <= period_next;
            period_reached <= since_start_next >= period_next;
        end
    end

    // Error events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_events <= '0;
        end else begin
            frame_events <= {frame_long, hblank_short, line_long, line_short, sof_early};
        end
    end

    // Stage 1 slot
    logic prefetching;
    logic [9:0] pair;

    assign prefetching = prefetch != 2'd0;
    assign pair = column[10:1];

    assign slot_pixel = line_pixel;
    assign slot_virtual = virtual_pixel;
    assign slot_repeat = tail != 2'd0;
    assign slot_data = in_data;
    assign slot_first = first_column && tail == 2'd0;
    assign slot_odd = column[0];
    assign slot_entry = pair_entry;
    assign slot_row = row_index;
    assign slot_line_end = line_end;

    assign slot_read = prefetching || (line_pixel && !column[0] && read_ahead);
    assign slot_write = line_pixel && (column[0] || last_column);
    assign slot_pair = prefetching ? {9'd0, prefetch[1]} : column[0] || last_column ? pair : pair + 10'd2;
    assign slot_read_entry = prefetching ? {1'b0, prefetch[1]}
                           : pair_entry == 2'd0 ? 2'd2
                           : pair_entry - 2'd1;

    // Output pixel of the window that this slot completes
    assign slot_out_valid = (line_pixel && output_row && output_column) || (slot_repeat && tail_output);
    assign slot_out_sof = line_pixel && row_index == 3'd2 && column == 11'(HALF);
    assign slot_out_eol = slot_repeat && tail_output && tail == 2'd1;
    assign slot_out_first = line_pixel && output_row && column == 11'(HALF);

endmodule
