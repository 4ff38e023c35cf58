module flow_ctrl (
    input  logic       clk,
    input  logic       por_n,
    input  logic       srst_n,
    input  logic       arst_n,
    output logic [5:0] core_time,
    output logic       core_tick,
    output logic       core_alive,
    input  logic [7:0] tx_time_gray,
    output logic [7:0] tx_time,
    input  logic       ring_view_req,
    input  logic       ring_view_stop,
    input  logic [8:0] ring_view_node,
    output logic       ring_view_ack,
    input  logic [9:0] coin_fill,
    input  logic [8:0] pair_fill,
    input  logic [9:0] holders,
    input  logic       cfg_acq_enable,
    input  logic       drain_req,
    input  logic       sweeping,
    output logic       acq_active,
    output logic       stop_req,
    output logic       stop_flag,
    output logic [8:0] stop_node,
    input  logic       stop_ack,
    output logic       lane_req,
    output logic       lane_collection,
    output logic [5:0] lane_match_limit,
    output logic [5:0] lane_retention,
    output logic [3:0] lane_link_allow,
    input  logic       lane_ack,
    output logic       local_stop,
    output logic       ring_stop,
    output logic [8:0] ring_stop_node,
    output logic       coin_high,
    output logic       coin_low,
    output logic       pair_high,
    output logic       pair_low,
    output logic       cnt_stop_ticks,
    input  logic [8:0] cfg_node,
    input  logic       cfg_collection,
    input  logic [5:0] cfg_match_limit,
    input  logic [5:0] cfg_retention,
    input  logic [3:0] cfg_link_allow
);

    // core time base, 25/3 ns per cycle against 64 ns per tick
    logic [7:0] phase;
    logic [7:0] phase_sum;
    logic       phase_wrap;

    assign phase_sum  = phase + 8'd25;
    assign phase_wrap = phase_sum >= 8'd192;

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            phase     <= 8'd0;
            core_time <= 6'd0;
            core_tick <= 1'b0;
        end else begin
            phase     <= phase_wrap ? phase_sum - 8'd192 : phase_sum;
            core_time <= core_time + {5'd0, phase_wrap};
            core_tick <= phase_wrap;
        end
    end

    // a square wave of four cycles, which the lanes watch to see the clock stop
    logic alive_half;

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            alive_half <= 1'b0;
            core_alive <= 1'b0;
        end else begin
            alive_half <= !alive_half;
            if (alive_half) begin
                core_alive <= !core_alive;
            end
        end
    end

    // tx time base
    logic [7:0] tx_gray_sync;
    logic [7:0] tx_binary;

    sync_bit #(.WIDTH(8)) u_tx_time_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (tx_time_gray),
        .q     (tx_gray_sync)
    );

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            tx_binary[i] = ^(tx_gray_sync >> i);
        end
    end

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            tx_time <= 8'd0;
        end else begin
            tx_time <= tx_binary;
        end
    end

    // relayed stop that the lanes hold, with its node, taken whatever the state
    // of the core
    logic view_req_sync;
    logic view_new;

    sync_bit u_ring_view_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (ring_view_req),
        .q     (view_req_sync)
    );

    assign view_new = view_req_sync ^ ring_view_ack;

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            ring_view_ack  <= 1'b0;
            ring_stop      <= 1'b0;
            ring_stop_node <= 9'd0;
        end else if (view_new) begin
            ring_view_ack  <= view_req_sync;
            ring_stop      <= ring_view_stop;
            ring_stop_node <= ring_view_node;
        end
    end

    // local stop at 80 %, cleared below 10 %
    logic fifos_high;
    logic fifos_low;
    logic fill_high;
    logic fill_low;

    assign fifos_high = (coin_fill >= 10'd410) | (pair_fill >= 9'd205);
    assign fifos_low  = (coin_fill <= 10'd51) & (pair_fill <= 9'd25);
    assign fill_high  = fifos_high | (holders >= 10'd410);
    assign fill_low   = fifos_low & (holders <= 10'd51);

    // a reset loses the holders, so the stop then follows the TX FIFOs alone, by
    // fills that only por_n clears
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            local_stop <= 1'b0;
        end else if (!srst_n) begin
            if (fifos_high) begin
                local_stop <= 1'b1;
            end else if (fifos_low) begin
                local_stop <= 1'b0;
            end
        end else if (fill_high) begin
            local_stop <= 1'b1;
        end else if (fill_low) begin
            local_stop <= 1'b0;
        end
    end

    // threshold levels for the status packets. They feed only synchronizers in
    // clk_tx, so a core reset clears them at once, and the lanes then see both
    // FIFOs low, as the fills read during the reset.
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            coin_high <= 1'b0;
            coin_low  <= 1'b1;
            pair_high <= 1'b0;
            pair_low  <= 1'b1;
        end else begin
            coin_high <= coin_fill >= 10'd410;
            coin_low  <= coin_fill <= 10'd51;
            pair_high <= pair_fill >= 9'd205;
            pair_low  <= pair_fill <= 9'd25;
        end
    end

    // local stop and node number to the transmit lanes
    logic stop_ack_sync;
    logic stop_load;
    logic stop_idle;
    logic stop_changed;

    sync_bit u_stop_ack_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (stop_ack),
        .q     (stop_ack_sync)
    );

    assign stop_idle    = (stop_ack_sync == stop_req) & ~stop_load;
    assign stop_changed = {local_stop, cfg_node} != {stop_flag, stop_node};

    // fields settle one cycle before the request toggles
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            stop_flag <= 1'b0;
            stop_node <= 9'd0;
            stop_load <= 1'b0;
            stop_req  <= 1'b0;
        end else begin
            stop_load <= stop_idle & stop_changed;
            if (stop_idle && stop_changed) begin
                stop_flag <= local_stop;
                stop_node <= cfg_node;
            end
            if (stop_load) begin
                stop_req <= ~stop_req;
            end
        end
    end

    // configuration of the transmit lanes, the four values in one item
    logic lane_ack_sync;
    logic lane_load;
    logic lane_idle;
    logic lane_changed;

    sync_bit u_lane_ack_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (lane_ack),
        .q     (lane_ack_sync)
    );

    assign lane_idle    = (lane_ack_sync == lane_req) & ~lane_load;
    assign lane_changed = {cfg_collection, cfg_match_limit, cfg_retention, cfg_link_allow}
                          != {lane_collection, lane_match_limit, lane_retention, lane_link_allow};

    // fields settle one cycle before the request toggles
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            lane_collection  <= 1'b0;
            lane_match_limit <= 6'd54;
            lane_retention   <= 6'd54;
            lane_link_allow  <= 4'd1;
            lane_load        <= 1'b0;
            lane_req         <= 1'b0;
        end else begin
            lane_load <= lane_idle & lane_changed;
            if (lane_idle && lane_changed) begin
                lane_collection  <= cfg_collection;
                lane_match_limit <= cfg_match_limit;
                lane_retention   <= cfg_retention;
                lane_link_allow  <= cfg_link_allow;
            end
            if (lane_load) begin
                lane_req <= ~lane_req;
            end
        end
    end

    // acquisition
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            acq_active <= 1'b0;
        end else begin
            acq_active <= cfg_acq_enable & ~local_stop & ~ring_stop & ~drain_req & ~sweeping;
        end
    end

    assign cnt_stop_ticks = core_tick & (local_stop | ring_stop);

endmodule
