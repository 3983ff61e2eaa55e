`timescale 1ns/1ps
// Scan shift through all eight chains of a stitched cac netlist
module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int PATTERN = 96;
    localparam int MAX_LENGTH = 4096;
    localparam real PIX_HALF = 20.0;
    localparam real REG_HALF = 20.0;
    localparam real REG_PHASE = 7.0;

    logic        clk_pix = 1'b0;
    logic        clk_reg = 1'b0;
    logic        rst_pix_n = 1'b1;
    logic        rst_reg_n = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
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

    cac dut (.*);

    // Chain lengths
    // Each length comes as +length<k>=N, read from the stitching report.
    int length [CHAINS];
    bit pattern [CHAINS][MAX_LENGTH + PATTERN];
    int errors [CHAINS];
    int compared [CHAINS];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $fatal(1, "SCAN FAIL no +length%0d given", chain);
            end
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $fatal(1, "SCAN FAIL length %0d of chain %0d is out of range", length[chain], chain);
            end
            // Both transitions come first, then random bits.
            pattern[chain][0] = 1'b0;
            pattern[chain][1] = 1'b1;
            pattern[chain][2] = 1'b1;
            pattern[chain][3] = 1'b0;
            for (int bit_index = 4; bit_index < MAX_LENGTH + PATTERN; bit_index++) begin
                pattern[chain][bit_index] = $urandom_range(1);
            end
        end
    end

    // Clocks at the shift period, clk_reg out of phase
    initial begin
        #(PIX_HALF);
        forever #(PIX_HALF) clk_pix = ~clk_pix;
    end

    initial begin
        #(PIX_HALF + REG_PHASE);
        forever #(REG_HALF) clk_reg = ~clk_reg;
    end

    // Shift and compare
    // Bit j is driven before rising edge j + 1, so after rising edge n the
    // last flop of a chain of length L holds bit n - L. Every chain is
    // compared over PATTERN edges after it has filled.
    task automatic shift(int chain);
        int edges = 0;
        scan_in[chain] = pattern[chain][0];
        while (edges < length[chain] + PATTERN - 1) begin
            if (chain == CHAINS - 1) begin
                @(negedge clk_reg);
            end else begin
                @(negedge clk_pix);
            end
            edges++;
            if (edges >= length[chain]) begin
                compared[chain]++;
                if (scan_out[chain] !== pattern[chain][edges - length[chain]]) begin
                    errors[chain]++;
                    if (errors[chain] <= 3) begin
                        $display("SCAN FAIL chain %0d: scan_out is %b after edge %0d, bit %0d (%b) expected",
                                 chain, scan_out[chain], edges, edges - length[chain],
                                 pattern[chain][edges - length[chain]]);
                    end
                end
            end
            scan_in[chain] = pattern[chain][edges];
        end
    endtask

    initial begin
        automatic int failed = 0;
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int index = chain;
            fork
                shift(index);
            join_none
        end
        wait fork;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SCAN chain %0d: length %0d, %0d bits compared, %0d wrong",
                     chain, length[chain], compared[chain], errors[chain]);
            if (errors[chain] > 0) begin
                failed++;
            end
        end
        if (failed > 0) begin
            $error("SCAN FAIL %0d of %0d chains do not shift as stitched", failed, CHAINS);
        end else begin
            $display("SCAN PASS %0d chains shift their patterns in exactly their lengths", CHAINS);
        end
        $finish;
    end

    initial begin
        #(2.0 * PIX_HALF * (MAX_LENGTH + PATTERN + 16));
        $error("SCAN FAIL watchdog");
        $finish;
    end

endmodule
