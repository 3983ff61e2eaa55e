// Register file on clk_reg with the four-phase register port.
// The port inputs are sampled into flops, and an access is carried out once in the
// cycle after the sampled request rises, with reg_ack and reg_rdata registered.
// A commit write is checked one cycle later, when this write's own fields are in
// place, against the same busy level that the crossing uses to accept it.
module cac_regs #(
    parameter int WINDOW_WIDTH = 3
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        commit,
    output logic        set_enable,
    output logic        set_bypass,
    output logic [10:0] set_line_width,
    output logic [10:0] set_frame_height,
    output logic [7:0]  set_gain_r,
    output logic [7:0]  set_gain_g,
    output logic [7:0]  set_gain_b,
    output logic [11:0] set_vote_margin,
    output logic [11:0] set_vote_hysteresis,
    output logic [15:0] set_brightness_floor,
    input  logic        commit_busy,

    input  logic        status_load,
    input  logic [4:0]  status_events,
    input  logic [7:0]  status_frame_count
);

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CONTROL = 8'h04;
    localparam logic [7:0] ADDR_STATUS = 8'h08;
    localparam logic [7:0] ADDR_LINE_WIDTH = 8'h0C;
    localparam logic [7:0] ADDR_FRAME_HEIGHT = 8'h10;
    localparam logic [7:0] ADDR_GAIN_R = 8'h14;
    localparam logic [7:0] ADDR_GAIN_G = 8'h18;
    localparam logic [7:0] ADDR_GAIN_B = 8'h1C;
    localparam logic [7:0] ADDR_VOTE_MARGIN = 8'h20;
    localparam logic [7:0] ADDR_VOTE_HYSTERESIS = 8'h24;
    localparam logic [7:0] ADDR_BRIGHTNESS_FLOOR = 8'h28;

    localparam logic [3:0] REVISION = 4'd1;
    localparam logic [3:0] WIDTH_CODE = 4'(WINDOW_WIDTH);
    localparam logic [31:0] ID_VALUE = {24'h434143, REVISION, WIDTH_CODE};

    // port registers, only the data bits that some register uses
    logic        req_q;
    logic        write_q;
    logic [7:0]  addr_q;
    logic [20:0] wdata_q;
    logic        wdata_24_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_q <= 1'b0;
            write_q <= 1'b0;
            addr_q <= '0;
            wdata_q <= '0;
            wdata_24_q <= 1'b0;
        end else begin
            req_q <= reg_req;
            write_q <= reg_write;
            addr_q <= reg_addr;
            wdata_q <= reg_wdata[20:0];
            wdata_24_q <= reg_wdata[24];
        end
    end

    // access decode
    logic access;
    logic write_access;
    logic write_control;
    logic write_status;

    assign access = req_q & ~reg_ack;
    assign write_access = access & write_q;
    assign write_control = write_access & (addr_q == ADDR_CONTROL);
    assign write_status = write_access & (addr_q == ADDR_STATUS);

    // setting registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_enable <= 1'b0;
            set_bypass <= 1'b0;
            set_line_width <= 11'd1920;
            set_frame_height <= 11'd1080;
            set_gain_r <= 8'd64;
            set_gain_g <= 8'd64;
            set_gain_b <= 8'd64;
            set_vote_margin <= 12'd32;
            set_vote_hysteresis <= 12'd16;
            set_brightness_floor <= 16'd64;
        end else if (write_access) begin
            case (addr_q)
                ADDR_CONTROL: begin
                    set_enable <= wdata_q[0];
                    set_bypass <= wdata_q[1];
                end
                ADDR_LINE_WIDTH: set_line_width <= wdata_q[10:0];
                ADDR_FRAME_HEIGHT: set_frame_height <= wdata_q[10:0];
                ADDR_GAIN_R: set_gain_r <= wdata_q[7:0];
                ADDR_GAIN_G: set_gain_g <= wdata_q[7:0];
                ADDR_GAIN_B: set_gain_b <= wdata_q[7:0];
                ADDR_VOTE_MARGIN: set_vote_margin <= wdata_q[11:0];
                ADDR_VOTE_HYSTERESIS: set_vote_hysteresis <= wdata_q[11:0];
                ADDR_BRIGHTNESS_FLOOR: set_brightness_floor <= wdata_q[15:0];
                default: ;
            endcase
        end
    end

    // commit check
    logic commit_request;
    logic sizes_in_range;
    logic commit_refused;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_request <= 1'b0;
        end else begin
            commit_request <= write_control & wdata_q[8];
        end
    end

    assign sizes_in_range = (set_line_width >= 11'd16)
                          & (set_line_width <= 11'd1920)
                          & (set_frame_height >= 11'd8)
                          & (set_frame_height <= 11'd1080);

    // The check looks at commit_busy in the very cycle in which the crossing
    // accepts the commit, so a re-offer that the crossing starts on its own
    // between the write and the check turns the commit into a refusal.
    assign commit = commit_request & sizes_in_range & ~commit_busy;
    assign commit_refused = commit_request & ~commit;

    // sticky flags and frame count
    logic [4:0] event_flags;
    logic       refused_flag;
    logic [7:0] frame_count;
    logic [4:0] event_clear;
    logic       refused_clear;

    assign event_clear = write_status ? wdata_q[20:16] : 5'd0;
    assign refused_clear = write_status & wdata_24_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_flags <= '0;
            refused_flag <= 1'b0;
            frame_count <= '0;
        end else begin
            event_flags <= (event_flags & ~event_clear) | (status_load ? status_events : 5'd0);
            refused_flag <= (refused_flag & ~refused_clear) | commit_refused;
            if (status_load) begin
                frame_count <= status_frame_count;
            end
        end
    end

    // read data
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        case (addr_q)
            ADDR_ID: read_value = ID_VALUE;
            ADDR_CONTROL: read_value[1:0] = {set_bypass, set_enable};
            ADDR_STATUS: begin
                read_value[7:0] = frame_count;
                read_value[8] = commit_busy;
                read_value[20:16] = event_flags;
                read_value[24] = refused_flag;
            end
            ADDR_LINE_WIDTH: read_value[10:0] = set_line_width;
            ADDR_FRAME_HEIGHT: read_value[10:0] = set_frame_height;
            ADDR_GAIN_R: read_value[7:0] = set_gain_r;
            ADDR_GAIN_G: read_value[7:0] = set_gain_g;
            ADDR_GAIN_B: read_value[7:0] = set_gain_b;
            ADDR_VOTE_MARGIN: read_value[11:0] = set_vote_margin;
            ADDR_VOTE_HYSTERESIS: read_value[11:0] = set_vote_hysteresis;
            ADDR_BRIGHTNESS_FLOOR: read_value[15:0] = set_brightness_floor;
            default: ;
        endcase
    end

    // acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_ack <= req_q;
            if (access) begin
                reg_rdata <= write_q ? 32'd0 : read_value;
            end
        end
    end

endmodule
