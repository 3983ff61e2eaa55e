// Crossing of the setting set to clk_pix and of events and frame count to clk_reg.
// The register side holds a committed set and offers it with a four-phase handshake,
// and the pixel side takes it at once when it holds no set, else at its next start
// of frame. Events and the frame count come back under a second four-phase handshake
// whose data the pixel side keeps steady while the register side can sample them.
module cac_cfg_sync (
    input  logic        clk_pix,
    input  logic        rst_pix_n,
    input  logic        clk_reg,
    input  logic        rst_reg_n,

    input  logic        commit,
    input  logic        set_enable,
    input  logic        set_bypass,
    input  logic [10:0] set_line_width,
    input  logic [10:0] set_frame_height,
    input  logic [7:0]  set_gain_r,
    input  logic [7:0]  set_gain_g,
    input  logic [7:0]  set_gain_b,
    input  logic [11:0] set_vote_margin,
    input  logic [11:0] set_vote_hysteresis,
    input  logic [15:0] set_brightness_floor,
    output logic        commit_busy,
    output logic        status_load,
    output logic [4:0]  status_events,
    output logic [7:0]  status_frame_count,

    input  logic        frame_start,
    input  logic [4:0]  frame_events,
    output logic        set_valid,
    output logic        start_enable,
    output logic [10:0] cfg_line_width,
    output logic [10:0] cfg_frame_height,
    output logic        cfg_bypass,
    output logic [7:0]  cfg_gain_r,
    output logic [7:0]  cfg_gain_g,
    output logic [7:0]  cfg_gain_b,
    output logic [11:0] cfg_vote_margin,
    output logic [11:0] cfg_vote_hysteresis,
    output logic [15:0] cfg_brightness_floor
);

    // settings, register side

    logic        offer;
    logic        held_valid;
    logic        take_synced;
    logic        need_synced;
    logic        settings_idle;
    logic        take;
    logic        need;

    logic        held_enable;
    logic        held_bypass;
    logic [10:0] held_line_width;
    logic [10:0] held_frame_height;
    logic [7:0]  held_gain_r;
    logic [7:0]  held_gain_g;
    logic [7:0]  held_gain_b;
    logic [11:0] held_vote_margin;
    logic [11:0] held_vote_hysteresis;
    logic [15:0] held_brightness_floor;

    cac_sync u_take_sync (
        .clk(clk_reg),
        .rst_n(rst_reg_n),
        .d(take),
        .q(take_synced)
    );

    cac_sync u_need_sync (
        .clk(clk_reg),
        .rst_n(rst_reg_n),
        .d(need),
        .q(need_synced)
    );

    assign settings_idle = ~offer & ~take_synced;
    assign commit_busy = ~settings_idle;

    // The held set has no reset, so a register reset cannot change it while
    // the pixel side captures it. Only a commit loads it, and a commit comes
    // only while the handshake is idle.
    always_ff @(posedge clk_reg) begin
        if (commit) begin
            held_enable <= set_enable;
            held_bypass <= set_bypass;
            held_line_width <= set_line_width;
            held_frame_height <= set_frame_height;
            held_gain_r <= set_gain_r;
            held_gain_g <= set_gain_g;
            held_gain_b <= set_gain_b;
            held_vote_margin <= set_vote_margin;
            held_vote_hysteresis <= set_vote_hysteresis;
            held_brightness_floor <= set_brightness_floor;
        end
    end

    // offer, and re-offer after a pixel reset
    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            offer <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            if (commit) begin
                held_valid <= 1'b1;
            end

            if (commit) begin
                offer <= 1'b1;
            end else if (offer & take_synced) begin
                offer <= 1'b0;
            end else if (settings_idle & need_synced & held_valid) begin
                offer <= 1'b1;
            end
        end
    end

    // settings, pixel side

    logic offer_synced;
    logic offer_seen;
    logic offer_waiting;
    logic offered_enable;
    logic active_enable;
    logic capture;

    cac_sync u_offer_sync (
        .clk(clk_pix),
        .rst_n(rst_pix_n),
        .d(offer),
        .q(offer_synced)
    );

    // The offer is used one cycle after its synchronizer, so the held set and
    // the copy of its ENABLE below have had a whole pixel clock more than the
    // bounded crossing delay to settle when they are first read.
    always_ff @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            offer_seen <= 1'b0;
        end else begin
            offer_seen <= offer_synced;
        end
    end

    // ENABLE is copied only under the synchronized offer, while the held set is steady
    always_ff @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            offered_enable <= 1'b0;
        end else if (offer_synced) begin
            offered_enable <= held_enable;
        end
    end

    assign offer_waiting = offer_seen & ~take;
    assign capture = offer_waiting & (~set_valid | frame_start);
    assign start_enable = offer_waiting ? offered_enable : active_enable;

    // handshake
    always_ff @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            take <= 1'b0;
            set_valid <= 1'b0;
            need <= 1'b0;
        end else begin
            // The request for the held set rises only after the reset, so the
            // register side stays idle during a pixel reset and accepts a commit.
            need <= ~set_valid & ~capture;

            if (capture) begin
                take <= 1'b1;
            end else if (~offer_seen) begin
                take <= 1'b0;
            end

            if (capture) begin
                set_valid <= 1'b1;
            end
        end
    end

    // active set
    always_ff @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            active_enable <= 1'b0;
            cfg_bypass <= 1'b0;
            cfg_line_width <= '0;
            cfg_frame_height <= '0;
            cfg_gain_r <= '0;
            cfg_gain_g <= '0;
            cfg_gain_b <= '0;
            cfg_vote_margin <= '0;
            cfg_vote_hysteresis <= '0;
            cfg_brightness_floor <= '0;
        end else if (capture) begin
            active_enable <= held_enable;
            cfg_bypass <= held_bypass;
            cfg_line_width <= held_line_width;
            cfg_frame_height <= held_frame_height;
            cfg_gain_r <= held_gain_r;
            cfg_gain_g <= held_gain_g;
            cfg_gain_b <= held_gain_b;
            cfg_vote_margin <= held_vote_margin;
            cfg_vote_hysteresis <= held_vote_hysteresis;
            cfg_brightness_floor <= held_brightness_floor;
        end
    end

    // status, pixel side

    logic       status_request;
    logic       status_ack;
    logic       ack_synced;
    logic       status_idle;
    logic       send;
    logic       send_ready;
    logic       report_reset;
    logic [4:0] pending_events;
    logic [7:0] frame_count;
    logic [4:0] transfer_events;
    logic [7:0] transfer_count;

    cac_sync u_ack_sync (
        .clk(clk_pix),
        .rst_n(rst_pix_n),
        .d(status_ack),
        .q(ack_synced)
    );

    assign status_idle = ~status_request & ~ack_synced;

    // A pixel reset drops the request at once, while the register side may still
    // sample the data for a few clk_reg cycles. So nothing is sent during the reset
    // or in its first cycle after the release, and the transfer registers have no
    // reset. After a pixel reset one transfer goes out even with nothing new, so
    // the register side learns that the frame count restarted at 0.
    always_ff @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            send_ready <= 1'b0;
        end else begin
            send_ready <= 1'b1;
        end
    end

    assign send = send_ready & status_idle & ((pending_events != 5'd0) | (frame_count != transfer_count) | report_reset);

    // frame count
    always_ff @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            frame_count <= '0;
        end else if (frame_start & start_enable) begin
            frame_count <= frame_count + 8'd1;
        end
    end

    // pending events, a new event wins over the clear
    always_ff @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            pending_events <= '0;
        end else if (send) begin
            pending_events <= frame_events;
        end else begin
            pending_events <= pending_events | frame_events;
        end
    end

    // request
    always_ff @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            status_request <= 1'b0;
            report_reset <= 1'b1;
        end else begin
            if (send) begin
                status_request <= 1'b1;
            end else if (ack_synced) begin
                status_request <= 1'b0;
            end

            if (send) begin
                report_reset <= 1'b0;
            end
        end
    end

    // transfer registers
    always_ff @(posedge clk_pix) begin
        if (send) begin
            transfer_events <= pending_events;
            transfer_count <= frame_count;
        end
    end

    // status, register side

    logic request_synced;

    cac_sync u_request_sync (
        .clk(clk_reg),
        .rst_n(rst_reg_n),
        .d(status_request),
        .q(request_synced)
    );

    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            status_ack <= 1'b0;
            status_load <= 1'b0;
            status_events <= '0;
            status_frame_count <= '0;
        end else begin
            status_load <= request_synced & ~status_ack;

            if (request_synced & ~status_ack) begin
                status_ack <= 1'b1;
                status_events <= transfer_events;
                status_frame_count <= transfer_count;
            end else if (~request_synced) begin
                status_ack <= 1'b0;
            end
        end
    end

endmodule
