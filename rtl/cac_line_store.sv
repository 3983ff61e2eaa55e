// One line store: pairs 0 to 479 in the low macro and 480 to 959 in the high macro.
// Each macro has its own address, write-data and enable registers in front and a
// capture register at its data output, so that the macro's slow clock-to-output gets a
// cycle of its own and the long wire to the window gets the next one.
module cac_line_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        read,
    input  logic        write,
    input  logic [9:0]  pair,
    input  logic [59:0] write_data,
    output logic [59:0] low_data,
    output logic [59:0] high_data
);

    localparam logic [9:0] HIGH_FIRST = 10'd480;

    logic       high;
    logic [8:0] address;

    assign high = pair >= HIGH_FIRST;
    assign address = high ? 9'(pair - HIGH_FIRST) : pair[8:0];

    logic [59:0] captured [2];
    logic [3:0]  unused_bits [2];

    for (genvar m = 0; m < 2; m++) begin : g_macro
        logic        selected;
        logic        read_q;
        logic        write_q;
        logic        capture;
        logic [8:0]  address_q;
        logic [59:0] write_data_q;
        logic [63:0] read_data;
        logic [59:0] captured_q;
        logic        write_clk;
        logic        capture_clk;

        assign selected = m == 1 ? high : !high;

        // Macro control
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_q <= 1'b0;
                write_q <= 1'b0;
                capture <= 1'b0;
            end else begin
                read_q <= read && selected;
                write_q <= write && selected;
                capture <= read_q;
            end
        end

        // The address follows the pair in every cycle; the pair moves only with a
        // pixel or a prefetch, so it needs no enable
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                address_q <= '0;
            end else begin
                address_q <= address;
            end
        end

        // Write data
        cac_clock_gate u_write_gate (
            .clk(clk),
            .enable(write && selected),
            .scan_en(scan_en),
            .gated_clk(write_clk)
        );

        always_ff @(posedge write_clk or negedge rst_n) begin
            if (!rst_n) begin
                write_data_q <= '0;
            end else begin
                write_data_q <= write_data;
            end
        end

        cac_sram u_sram (
            .clk(clk),
            .read(read_q),
            .write(write_q),
            .address(address_q),
            .write_data({4'd0, write_data_q}),
            .read_data(read_data)
        );

        // Capture at the macro pins; bits 63:60 are always written 0
        cac_clock_gate u_capture_gate (
            .clk(clk),
            .enable(capture),
            .scan_en(scan_en),
            .gated_clk(capture_clk)
        );

        always_ff @(posedge capture_clk or negedge rst_n) begin
            if (!rst_n) begin
                captured_q <= '0;
            end else begin
                captured_q <= read_data[59:0];
            end
        end

        assign captured[m] = captured_q;
        assign unused_bits[m] = read_data[63:60];
    end

    assign low_data = captured[0];
    assign high_data = captured[1];

endmodule
