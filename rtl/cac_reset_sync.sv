// Reset synchronizer: asserts at once, releases after two clock edges
module cac_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic meta;
    logic synced;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= 1'b0;
            synced <= 1'b0;
        end else begin
            meta <= 1'b1;
            synced <= meta;
        end
    end

    // scan test drives the clear pins straight from the port
    assign rst_sync_n = test_mode ? rst_n : synced;

endmodule
