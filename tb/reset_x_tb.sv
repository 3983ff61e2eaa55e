`timescale 1ns/1ps
// Four-state reset check of cac: no control output is unknown once the resets have acted
module reset_x_tb;

    localparam real PIX_HALF = 4.255;
    localparam real REG_HALF = 10.0;
    localparam int LINE_WIDTH = 16;
    localparam int FRAME_HEIGHT = 8;
    localparam int FRAMES = 3;

    logic        clk_pix = 1'b0;
    logic        clk_reg = 1'b0;
    logic        rst_pix_n = 1'b0;
    logic        rst_reg_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 'x;
    logic [7:0]  scan_out;
    logic        pix_in_valid = 'x;
    logic        pix_in_sof = 'x;
    logic        pix_in_eol = 'x;
    logic [29:0] pix_in_data = 'x;
    logic        pix_out_valid;
    logic        pix_out_sof;
    logic        pix_out_eol;
    logic [29:0] pix_out_data;
    logic        reg_req = 'x;
    logic        reg_write = 'x;
    logic [7:0]  reg_addr = 'x;
    logic [31:0] reg_wdata = 'x;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    always #(PIX_HALF) clk_pix = ~clk_pix;
    always #(REG_HALF) clk_reg = ~clk_reg;

    cac dut (.*);

    // Checking
    // Sampling starts at the second clk_reg edge, by which both resets have
    // acted even where the clear waits for a clock edge.
    bit checking = 1'b0;
    bit check_scan_out = 1'b1;
    int pix_samples = 0;
    int reg_samples = 0;
    int valid_cycles = 0;
    int unknowns = 0;

    task automatic report_unknown(string name, logic value);
        if ($isunknown(value)) begin
            unknowns++;
            if (unknowns <= 10) begin
                $display("RESET-X FAIL %s is %b at %0t", name, value, $time);
            end
        end
    endtask

    always @(posedge clk_pix) begin
        if (checking) begin
            pix_samples++;
            report_unknown("pix_out_valid", pix_out_valid);
            report_unknown("pix_out_sof", pix_out_sof);
            report_unknown("pix_out_eol", pix_out_eol);
            for (int chain = 0; chain < 8 && check_scan_out; chain++) begin
                report_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain]);
            end
            if (pix_out_valid === 1'b1) begin
                valid_cycles++;
            end
        end
    end

    always @(posedge clk_reg) begin
        if (checking) begin
            reg_samples++;
            report_unknown("reg_ack", reg_ack);
        end
    end

    // Register port
    task automatic register_write(logic [7:0] address, logic [31:0] data);
        @(negedge clk_reg);
        reg_write = 1'b1;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        wait (reg_ack === 1'b1);
        @(negedge clk_reg);
        reg_req = 1'b0;
        wait (reg_ack === 1'b0);
    endtask

    task automatic configure();
        register_write(8'h0C, LINE_WIDTH);
        register_write(8'h10, FRAME_HEIGHT);
        register_write(8'h04, 32'h0000_0101);
    endtask

    // Pixel stream
    // Data stays unknown throughout, so only the control inputs carry values.
    task automatic pixel(bit sof, bit eol);
        while ($urandom_range(3) == 0) begin
            @(negedge clk_pix);
            pix_in_valid = 1'b0;
            pix_in_sof = $urandom_range(1);
            pix_in_eol = $urandom_range(1);
        end
        @(negedge clk_pix);
        pix_in_valid = 1'b1;
        pix_in_sof = sof;
        pix_in_eol = eol;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) begin
            @(negedge clk_pix);
            pix_in_valid = 1'b0;
            pix_in_sof = $urandom_range(1);
            pix_in_eol = $urandom_range(1);
        end
    endtask

    task automatic frame();
        for (int row = 0; row < FRAME_HEIGHT; row++) begin
            for (int column = 0; column < LINE_WIDTH; column++) begin
                pixel(row == 0 && column == 0, column == LINE_WIDTH - 1);
            end
            idle(12);
        end
        idle(4 * LINE_WIDTH + 120);
    endtask

    // Sequence
    initial begin
        $timeformat(-9, 2, " ns", 0);
        // In a stitched netlist scan_out is the last flop of a chain, which
        // holds pixel data in functional mode, so +netlist leaves it out.
        check_scan_out = !$test$plusargs("netlist");
        repeat (2) @(posedge clk_reg);
        checking = 1'b1;
        repeat (30) @(posedge clk_pix);

        // Release, with the control inputs known from here on
        pix_in_valid = 1'b0;
        reg_req = 1'b0;
        #3.1 rst_reg_n = 1'b1;
        #7.7 rst_pix_n = 1'b1;
        repeat (20) @(posedge clk_pix);

        configure();
        repeat (FRAMES) frame();

        // Pixel reset in the middle of a frame
        fork
            frame();
            begin
                repeat (5 * LINE_WIDTH) @(posedge clk_pix);
                #1.3 rst_pix_n = 1'b0;
                repeat (30) @(posedge clk_pix);
                #2.9 rst_pix_n = 1'b1;
            end
        join
        repeat (FRAMES) frame();

        $display("RESET-X checked %0d clk_pix and %0d clk_reg edges, pix_out_valid high in %0d",
                 pix_samples, reg_samples, valid_cycles);
        if (unknowns > 0) begin
            $error("RESET-X FAIL %0d unknown control outputs", unknowns);
        end else if (valid_cycles == 0) begin
            $error("RESET-X FAIL no pixel left the block, so the outputs were never exercised");
        end else begin
            $display("RESET-X PASS");
        end
        $finish;
    end

    initial begin
        #2ms;
        $error("RESET-X FAIL watchdog");
        $finish;
    end

endmodule
