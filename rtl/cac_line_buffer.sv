// The line buffer keeps the four lines above the input row in four rotating line
// stores. The store with the oldest line is read for the window and then overwritten,
// pair by pair, with the line now entering, after which it holds the newest line. Every
// read comes back four edges after its slot into a buffer of three pairs per store,
// from which the pixels of the stage 1 column are taken, ordered by age.
module cac_line_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         slot_pixel,
    input  logic         slot_virtual,
    input  logic [29:0]  slot_data,
    input  logic         slot_odd,
    input  logic [1:0]   slot_entry,
    input  logic         slot_line_end,
    input  logic         slot_read,
    input  logic         slot_write,
    input  logic [9:0]   slot_pair,
    input  logic [1:0]   slot_read_entry,

    output logic [149:0] column_pixels
);

    // Read buffers, three pairs a store
    logic [59:0] buffer [4][3];
    logic [29:0] store_pixel [4];

    for (genvar s = 0; s < 4; s++) begin : g_pick
        logic [59:0] word;

        assign word = slot_entry == 2'd2 ? buffer[s][2] : slot_entry == 2'd1 ? buffer[s][1] : buffer[s][0];
        assign store_pixel[s] = slot_odd ? word[59:30] : word[29:0];
    end

    // Pixels by age. Select a is one-hot on the store whose line is a + 1 lines older
    // than the input row, and rotates at every line end; select 3 marks the oldest
    // store, the one that is written. Being one-hot, each select flop drives a single
    // pixel mux.
    logic [3:0]  age_store [4];
    logic [29:0] age_pixel [4];

    for (genvar a = 0; a < 4; a++) begin : g_age
        logic [3:0] store;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                store <= 4'b1000 >> a;
            end else if (slot_line_end) begin
                store <= {store[2:0], store[3]};
            end
        end

        assign age_store[a] = store;
        assign age_pixel[a] = ({30{store[0]}} & store_pixel[0])
                            | ({30{store[1]}} & store_pixel[1])
                            | ({30{store[2]}} & store_pixel[2])
                            | ({30{store[3]}} & store_pixel[3]);
    end

    // A virtual line repeats the newest line
    logic [29:0] input_pixel;

    assign input_pixel = slot_virtual ? age_pixel[0] : slot_data;

    assign column_pixels[29:0] = input_pixel;
    assign column_pixels[59:30] = age_pixel[0];
    assign column_pixels[89:60] = age_pixel[1];
    assign column_pixels[119:90] = age_pixel[2];
    assign column_pixels[149:120] = age_pixel[3];

    // Even pixel of the pair being filled
    logic [29:0] even_pixel;
    logic        even_clk;

    cac_clock_gate u_even_gate (
        .clk(clk),
        .enable(slot_pixel && !slot_odd),
        .scan_en(scan_en),
        .gated_clk(even_clk)
    );

    always_ff @(posedge even_clk or negedge rst_n) begin
        if (!rst_n) begin
            even_pixel <= '0;
        end else begin
            even_pixel <= input_pixel;
        end
    end

    // The last pair of an odd line is written from its even pixel alone
    logic [59:0] write_word;

    assign write_word = {input_pixel, slot_odd ? even_pixel : input_pixel};

    // Line stores
    logic [59:0] low_data [4];
    logic [59:0] high_data [4];

    for (genvar s = 0; s < 4; s++) begin : g_store
        cac_line_store u_store (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .read(slot_read),
            .write(slot_write && age_store[3][s]),
            .pair(slot_pair),
            .write_data(write_word),
            .low_data(low_data[s]),
            .high_data(high_data[s])
        );
    end

    // Read tags for the address register, the macro and the capture register
    logic [2:0] tag_valid;
    logic [2:0] tag_high;
    logic [1:0] tag_entry [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
            tag_high <= '0;
            tag_entry[0] <= '0;
            tag_entry[1] <= '0;
            tag_entry[2] <= '0;
        end else begin
            tag_valid <= {tag_valid[1:0], slot_read};
            tag_high <= {tag_high[1:0], slot_pair >= 10'd480};
            tag_entry[0] <= slot_read_entry;
            tag_entry[1] <= tag_entry[0];
            tag_entry[2] <= tag_entry[1];
        end
    end

    // Transport from the capture registers into the read buffers
    for (genvar e = 0; e < 3; e++) begin : g_entry
        logic entry_clk;

        cac_clock_gate u_entry_gate (
            .clk(clk),
            .enable(tag_valid[2] && tag_entry[2] == 2'(e)),
            .scan_en(scan_en),
            .gated_clk(entry_clk)
        );

        for (genvar s = 0; s < 4; s++) begin : g_word
            logic [59:0] word;

            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    word <= '0;
                end else begin
                    word <= tag_high[2] ? high_data[s] : low_data[s];
                end
            end

            assign buffer[s][e] = word;
        end
    end

endmodule
