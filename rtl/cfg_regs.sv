module cfg_regs (
    input  logic             clk,
    input  logic             por_n,
    input  logic             srst_n,
    input  logic             arst_n,
    input  logic             cfg_req,
    input  logic             cfg_we,
    input  logic [15:0]      cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]      cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic             cfg_ack,
    output logic [31:0]      cfg_rdata,
    input  logic             scan_en,
    output logic             cfg_acq_enable,
    output logic             cfg_collection,
    output logic [8:0]       cfg_node,
    output logic [5:0]       cfg_fov_min,
    output logic [5:0]       cfg_fov_max,
    output logic [5:0]       cfg_hops,
    output logic [5:0]       cfg_window,
    output logic [5:0]       cfg_match_limit,
    output logic [5:0]       cfg_retention,
    output logic [5:0]       cfg_hold_timeout,
    output logic [3:0]       cfg_link_allow,
    output logic [15:0][15:0] cfg_skew,
    output logic             rxu_config_req,
    input  logic             rxu_config_ack,
    output logic [8:0]       rxu_node,
    output logic [7:0]       rxu_hold_lapse,
    output logic             rxd_config_req,
    input  logic             rxd_config_ack,
    output logic [7:0]       rxd_hold_lapse,
    output logic             sweep_start,
    input  logic             cnt_single,
    input  logic             cnt_sender,
    input  logic             cnt_joined,
    input  logic             cnt_timeout,
    input  logic             cnt_drained,
    input  logic             cnt_stale_ibuf,
    input  logic             cnt_stale_history,
    input  logic             cnt_multiple,
    input  logic             cnt_pair,
    input  logic             cnt_no_event,
    input  logic             cnt_duplicate,
    input  logic             cnt_returned,
    input  logic             cnt_co_fwd_drop,
    input  logic             cnt_co_local_drop,
    input  logic [1:0]       cnt_pr_fwd_drop,
    input  logic             cnt_rxu_flush,
    input  logic             cnt_rxd_flush,
    input  logic             cnt_lookup,
    input  logic [1:0]       cnt_fwd_lookup,
    input  logic             cnt_match,
    input  logic             cnt_busy,
    input  logic             cnt_cdp_sent,
    input  logic             cnt_crossed,
    input  logic             cnt_replaced,
    input  logic             cnt_co_local,
    input  logic             cnt_co_fwd,
    input  logic             cnt_pr_fwd,
    input  logic             cnt_stop_ticks,
    input  logic [2:0][7:0]  sns_cnt_gray,
    input  logic [100:0]     tx_cnt_gray,
    input  logic [3:0][12:0] rxu_cnt_gray,
    input  logic [3:0][12:0] rxd_cnt_gray,
    input  logic             acq_active,
    input  logic             local_stop,
    input  logic             ring_stop,
    input  logic [8:0]       ring_stop_node,
    input  logic             index_dirty,
    input  logic             sweeping,
    input  logic             draining,
    input  logic             drained,
    input  logic             txd_hold,
    input  logic             txu_hold,
    input  logic [4:0]       ibuf_count,
    input  logic [2:0]       est_count,
    input  logic [9:0]       live_count,
    input  logic [1:0]       reset_coins,
    input  logic [1:0]       reset_join_fwd,
    input  logic [1:0]       reset_joins_match,
    input  logic [3:0]       reset_joins_pair,
    input  logic [9:0]       coin_fill,
    input  logic [8:0]       pair_fill,
    input  logic [9:0]       holders
);

    localparam int COUNTERS = 48;
    localparam int REMOTES  = 21;

    // word index of each remote count, in the order sns, tx 0 to 3, rxu, rxd, tx 4 to 9
    localparam int REMOTE_SLOT [REMOTES] = '{
        0, 1, 2,
        20, 21, 22, 23,
        24, 25, 26, 27,
        28, 29, 30, 31,
        41, 42, 43, 44, 45, 46
    };

    // tx counts packed from bit 0, and the width of each remote count
    localparam int TX_BASE [10] = '{0, 10, 18, 28, 36, 48, 60, 71, 82, 90};

    localparam int REMOTE_BITS [REMOTES] = '{
        8, 8, 8,
        10, 8, 10, 8,
        13, 13, 13, 13,
        13, 13, 13, 13,
        12, 12, 11, 11, 8, 11
    };

    // port registers
    logic        req_sync;
    logic        we_q;
    logic [15:0] addr_q;
    logic [15:0] wdata_q;
    logic        busy;
    logic        access;
    logic        write_strobe;

    sync_bit u_req_sync (
        .clk   (clk),
        .rst_n (arst_n),
        .d     (cfg_req),
        .q     (req_sync)
    );

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            we_q    <= 1'b0;
            addr_q  <= 16'd0;
            wdata_q <= 16'd0;
        end else begin
            we_q    <= cfg_we;
            addr_q  <= cfg_addr;
            wdata_q <= cfg_wdata[15:0];
        end
    end

    // handshake
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= req_sync;
        end
    end

    assign access       = req_sync & ~busy;
    assign write_strobe = access & we_q;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            cfg_ack <= 1'b0;
        end else begin
            cfg_ack <= busy & req_sync;
        end
    end

    // address decode
    logic       mapped;
    logic [6:0] word;

    assign mapped = (addr_q[15:9] == 7'd0) & (addr_q[1:0] == 2'd0);
    assign word   = addr_q[8:2];

    // configuration bank, clocked only by writes
    logic       cfg_clk;
    logic [5:0] window;
    logic [5:0] match_limit;
    logic [5:0] retention;
    logic [7:0] cfg_hold_lapse;

    // the gate also opens during power-on reset, so that the bank is reset at
    // clock edges even where a simulation starts with por_n already low
    clock_gate u_cfg_gate (
        .clk     (clk),
        .en      (write_strobe | ~por_n),
        .test_en (scan_en),
        .gclk    (cfg_clk)
    );

    always_ff @(posedge cfg_clk or negedge por_n) begin
        if (!por_n) begin
            cfg_acq_enable   <= 1'b0;
            cfg_collection   <= 1'b0;
            cfg_node         <= 9'd0;
            cfg_fov_min      <= 6'd0;
            cfg_fov_max      <= 6'd0;
            cfg_hops         <= 6'd0;
            window           <= 6'd32;
            match_limit      <= 6'd54;
            retention        <= 6'd54;
            cfg_hold_timeout <= 6'd24;
            cfg_link_allow   <= 4'd1;
            cfg_hold_lapse   <= 8'd205;
            cfg_skew         <= '0;
        end else if (mapped) begin
            case (word)
                7'd1: begin
                    cfg_acq_enable <= wdata_q[0];
                    cfg_collection <= wdata_q[1];
                end
                7'd2: cfg_node <= wdata_q[8:0];
                7'd3: begin
                    cfg_fov_min <= wdata_q[5:0];
                    cfg_fov_max <= wdata_q[13:8];
                end
                7'd4: cfg_hops <= wdata_q[5:0];
                7'd5: window <= wdata_q[5:0];
                7'd6: match_limit <= wdata_q[5:0];
                7'd7: retention <= wdata_q[5:0];
                7'd8: cfg_hold_timeout <= wdata_q[5:0];
                7'd9: cfg_link_allow <= wdata_q[3:0];
                7'd10: cfg_hold_lapse <= wdata_q[7:0];
                default: begin
                    if (word[6:4] == 3'b001) begin
                        cfg_skew[word[3:0]] <= wdata_q[15:0];
                    end
                end
            endcase
        end
    end

    // NODE and HOLD_LAPSE for the receive domains. Each receiver copies the values held
    // here at a change of its request and returns the request as its acknowledge. The
    // held values change only while no copy is in flight, and a write in the meantime is
    // sent once the acknowledge is back.
    logic config_write;
    logic rxu_ack_sync;
    logic rxu_pending;
    logic rxu_launch;
    logic rxu_held_clk;
    logic rxd_ack_sync;
    logic rxd_pending;
    logic rxd_launch;
    logic rxd_held_clk;

    assign config_write = write_strobe & mapped & ((word == 7'd2) | (word == 7'd10));

    sync_bit u_rxu_ack_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (rxu_config_ack),
        .q     (rxu_ack_sync)
    );

    sync_bit u_rxd_ack_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (rxd_config_ack),
        .q     (rxd_ack_sync)
    );

    assign rxu_launch = rxu_pending & (rxu_ack_sync == rxu_config_req);
    assign rxd_launch = rxd_pending & (rxd_ack_sync == rxd_config_req);

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            rxu_pending <= 1'b0;
            rxu_config_req <= 1'b0;
            rxd_pending <= 1'b0;
            rxd_config_req <= 1'b0;
        end else begin
            rxu_pending <= config_write | (rxu_pending & ~rxu_launch);
            rxd_pending <= config_write | (rxd_pending & ~rxd_launch);
            if (rxu_launch) begin
                rxu_config_req <= ~rxu_config_req;
            end
            if (rxd_launch) begin
                rxd_config_req <= ~rxd_config_req;
            end
        end
    end

    clock_gate u_rxu_held_gate (
        .clk     (clk),
        .en      (rxu_launch | ~por_n),
        .test_en (scan_en),
        .gclk    (rxu_held_clk)
    );

    always_ff @(posedge rxu_held_clk or negedge por_n) begin
        if (!por_n) begin
            rxu_node <= 9'd0;
            rxu_hold_lapse <= 8'd205;
        end else begin
            rxu_node <= cfg_node;
            rxu_hold_lapse <= cfg_hold_lapse;
        end
    end

    clock_gate u_rxd_held_gate (
        .clk     (clk),
        .en      (rxd_launch | ~por_n),
        .test_en (scan_en),
        .gclk    (rxd_held_clk)
    );

    always_ff @(posedge rxd_held_clk or negedge por_n) begin
        if (!por_n) begin
            rxd_hold_lapse <= 8'd205;
        end else begin
            rxd_hold_lapse <= cfg_hold_lapse;
        end
    end

    // written values are kept, the acting values are limited
    assign cfg_window      = (window > 6'd32) ? 6'd32 : window;
    assign cfg_match_limit = (match_limit > 6'd54) ? 6'd54 : match_limit;
    assign cfg_retention   = (retention > 6'd54) ? 6'd54 : retention;

    // index clear
    logic pipeline_empty;

    assign pipeline_empty = ~acq_active & (ibuf_count == 5'd0) & (est_count == 3'd0);

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            sweep_start <= 1'b0;
        end else begin
            sweep_start <= write_strobe & mapped & (word == 7'd1) & wdata_q[2] & pipeline_empty;
        end
    end

    // remote counts
    logic [2:0][7:0]  sns_gray_sync;
    logic [100:0]     tx_gray_sync;
    logic [3:0][12:0] rxu_gray_sync;
    logic [3:0][12:0] rxd_gray_sync;
    logic [12:0]      remote_gray [REMOTES];

    sync_bit #(.WIDTH(24)) u_sns_cnt_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (sns_cnt_gray),
        .q     (sns_gray_sync)
    );

    sync_bit #(.WIDTH(101)) u_tx_cnt_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (tx_cnt_gray),
        .q     (tx_gray_sync)
    );

    sync_bit #(.WIDTH(52)) u_rxu_cnt_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (rxu_cnt_gray),
        .q     (rxu_gray_sync)
    );

    sync_bit #(.WIDTH(52)) u_rxd_cnt_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (rxd_cnt_gray),
        .q     (rxd_gray_sync)
    );

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            remote_gray[i] = {5'd0, sns_gray_sync[i]};
        end
        for (int i = 0; i < 4; i++) begin
            remote_gray[3 + i]  = 13'(tx_gray_sync >> TX_BASE[i]) & 13'((1 << REMOTE_BITS[3 + i]) - 1);
            remote_gray[7 + i]  = rxu_gray_sync[i];
            remote_gray[11 + i] = rxd_gray_sync[i];
        end
        for (int i = 0; i < 6; i++) begin
            remote_gray[15 + i] = 13'(tx_gray_sync >> TX_BASE[4 + i]) & 13'((1 << REMOTE_BITS[15 + i]) - 1);
        end
    end

    // local count increments, by word index from 0x100
    logic [10:0] increment [COUNTERS];
    logic        in_reset;
    logic        reset_first;
    logic [10:0] reset_lost;
    logic [1:0]  reset_rxu;
    logic [4:0]  reset_rxd;

    // work that a core reset discards is counted at its first edge: events in the estimator,
    // the history and the walker places, and packets that left a receive FIFO uncounted
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            in_reset <= 1'b1;
        end else begin
            in_reset <= ~srst_n;
        end
    end

    assign reset_first = !srst_n && !in_reset;
    assign reset_lost  = reset_first ? {8'd0, est_count} + {1'b0, live_count} : 11'd0;
    assign reset_rxu   = reset_first ? reset_coins : 2'd0;
    assign reset_rxd   = reset_first ? {3'd0, reset_join_fwd} + {3'd0, reset_joins_match} + {1'b0, reset_joins_pair} : 5'd0;

    always_comb begin
        for (int i = 0; i < COUNTERS; i++) begin
            increment[i] = 11'd0;
        end
        increment[3]  = {10'd0, cnt_single};
        increment[4]  = {10'd0, cnt_sender};
        increment[5]  = {10'd0, cnt_joined};
        increment[6]  = {10'd0, cnt_timeout};
        increment[7]  = {10'd0, cnt_drained};
        increment[8]  = {10'd0, cnt_stale_ibuf} + {10'd0, cnt_stale_history};
        increment[9]  = reset_lost;
        increment[10] = {10'd0, cnt_multiple};
        increment[11] = {10'd0, cnt_pair};
        increment[12] = {10'd0, cnt_no_event};
        increment[13] = {10'd0, cnt_duplicate};
        increment[14] = {10'd0, cnt_returned};
        increment[15] = {10'd0, cnt_co_fwd_drop};
        increment[16] = {10'd0, cnt_co_local_drop};
        increment[17] = {9'd0, cnt_pr_fwd_drop};
        increment[18] = {10'd0, cnt_rxu_flush} + {9'd0, reset_rxu};
        increment[19] = {10'd0, cnt_rxd_flush} + {6'd0, reset_rxd};
        increment[32] = {10'd0, cnt_lookup} + {9'd0, cnt_fwd_lookup};
        increment[33] = {10'd0, cnt_match};
        increment[34] = {10'd0, cnt_busy};
        increment[35] = {10'd0, cnt_cdp_sent};
        increment[36] = {10'd0, cnt_crossed};
        increment[37] = {10'd0, cnt_replaced};
        increment[38] = {10'd0, cnt_co_local};
        increment[39] = {10'd0, cnt_co_fwd};
        increment[40] = {10'd0, cnt_pr_fwd};
        increment[47] = {10'd0, cnt_stop_ticks};
    end

    // counters
    logic [31:0] counter      [COUNTERS];
    logic [31:0] counter_next [COUNTERS];

    function automatic logic [12:0] gray_to_binary(input logic [12:0] gray);
        logic [12:0] binary;
        for (int i = 0; i < 13; i++) begin
            binary[i] = ^(gray >> i);
        end
        return binary;
    endfunction

    // the low bits of a remote counter always equal the remote count, so the
    // difference is added by taking the new count and carrying on a wrap. A count
    // moves by less than half its range between two core edges, so it has wrapped
    // exactly when its top bit, the same in Gray and binary, falls.
    always_comb begin
        logic [31:0] binary;
        logic [31:0] mask;
        logic [31:0] kept;
        logic [31:0] carried;
        for (int i = 0; i < COUNTERS; i++) begin
            counter_next[i] = counter[i] + {21'd0, increment[i]};
        end
        for (int r = 0; r < REMOTES; r++) begin
            mask = 32'((64'd1 << REMOTE_BITS[r]) - 64'd1);
            binary = {19'd0, gray_to_binary(remote_gray[r])} & mask;
            kept = counter[REMOTE_SLOT[r]] & ~mask;
            carried = kept + mask + 32'd1;
            if (counter[REMOTE_SLOT[r]][REMOTE_BITS[r] - 1] && !remote_gray[r][REMOTE_BITS[r] - 1]) begin
                counter_next[REMOTE_SLOT[r]] = carried | binary;
            end else begin
                counter_next[REMOTE_SLOT[r]] = kept | binary;
            end
        end
    end

    // counter loads
    // the low bits of a remote counter hold the last count it took, and the counter
    // changes only when the synchronized Gray count differs from their Gray form
    logic [COUNTERS-1:0] counter_load;

    always_comb begin
        logic [12:0] present;
        logic [12:0] gray_mask;
        counter_load     = '0;
        counter_load[3]  = cnt_single;
        counter_load[4]  = cnt_sender;
        counter_load[5]  = cnt_joined;
        counter_load[6]  = cnt_timeout;
        counter_load[7]  = cnt_drained;
        counter_load[8]  = cnt_stale_ibuf | cnt_stale_history;
        counter_load[9]  = reset_first;
        counter_load[10] = cnt_multiple;
        counter_load[11] = cnt_pair;
        counter_load[12] = cnt_no_event;
        counter_load[13] = cnt_duplicate;
        counter_load[14] = cnt_returned;
        counter_load[15] = cnt_co_fwd_drop;
        counter_load[16] = cnt_co_local_drop;
        counter_load[17] = |cnt_pr_fwd_drop;
        counter_load[18] = cnt_rxu_flush | reset_first;
        counter_load[19] = cnt_rxd_flush | reset_first;
        counter_load[32] = cnt_lookup | (|cnt_fwd_lookup);
        counter_load[33] = cnt_match;
        counter_load[34] = cnt_busy;
        counter_load[35] = cnt_cdp_sent;
        counter_load[36] = cnt_crossed;
        counter_load[37] = cnt_replaced;
        counter_load[38] = cnt_co_local;
        counter_load[39] = cnt_co_fwd;
        counter_load[40] = cnt_pr_fwd;
        counter_load[47] = cnt_stop_ticks;
        for (int r = 0; r < REMOTES; r++) begin
            gray_mask = 13'((14'd1 << REMOTE_BITS[r]) - 14'd1);
            present = counter[REMOTE_SLOT[r]][12:0] & gray_mask;
            counter_load[REMOTE_SLOT[r]] = (present ^ (present >> 1)) != (remote_gray[r] & gray_mask);
        end
    end

    // a gate per counter, also open during power-on reset like the configuration bank's
    for (genvar i = 0; i < COUNTERS; i++) begin : counter_slot
        logic counter_clk;

        clock_gate u_counter_gate (
            .clk     (clk),
            .en      (counter_load[i] | ~por_n),
            .test_en (scan_en),
            .gclk    (counter_clk)
        );

        always_ff @(posedge counter_clk or negedge por_n) begin
            if (!por_n) begin
                counter[i] <= 32'd0;
            end else begin
                counter[i] <= counter_next[i];
            end
        end
    end

    // state registers
    logic [1:0] hold_sync;
    logic [31:0] status;
    logic [31:0] inflight;
    logic [31:0] fills;

    sync_bit #(.WIDTH(2)) u_hold_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     ({txu_hold, txd_hold}),
        .q     (hold_sync)
    );

    assign status   = {7'd0, ring_stop_node, 7'd0, hold_sync, drained, draining, sweeping, index_dirty, ring_stop, local_stop, acq_active};
    assign inflight = {6'd0, live_count, 5'd0, est_count, 3'd0, ibuf_count};
    assign fills    = {7'd0, pair_fill, 6'd0, coin_fill};

    // read data
    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        if (mapped) begin
            if (word[6]) begin
                if (word[5:0] < 6'd48) begin
                    read_value = counter[word[5:0]];
                end else begin
                    case (word[5:0])
                        6'd48: read_value = status;
                        6'd49: read_value = inflight;
                        6'd50: read_value = fills;
                        6'd51: read_value = {22'd0, holders};
                        default: read_value = 32'd0;
                    endcase
                end
            end else if (word[6:4] == 3'b001) begin
                read_value = {16'd0, cfg_skew[word[3:0]]};
            end else if (word[6:4] == 3'b000) begin
                case (word[3:0])
                    4'd0: read_value = 32'h4D430001;
                    4'd1: read_value = {30'd0, cfg_collection, cfg_acq_enable};
                    4'd2: read_value = {23'd0, cfg_node};
                    4'd3: read_value = {18'd0, cfg_fov_max, 2'd0, cfg_fov_min};
                    4'd4: read_value = {26'd0, cfg_hops};
                    4'd5: read_value = {26'd0, window};
                    4'd6: read_value = {26'd0, match_limit};
                    4'd7: read_value = {26'd0, retention};
                    4'd8: read_value = {26'd0, cfg_hold_timeout};
                    4'd9: read_value = {28'd0, cfg_link_allow};
                    4'd10: read_value = {24'd0, cfg_hold_lapse};
                    default: read_value = 32'd0;
                endcase
            end
        end
    end

    logic rdata_clk;

    clock_gate u_rdata_gate (
        .clk     (clk),
        .en      ((access & ~we_q) | ~por_n),
        .test_en (scan_en),
        .gclk    (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge por_n) begin
        if (!por_n) begin
            cfg_rdata <= 32'd0;
        end else begin
            cfg_rdata <= read_value;
        end
    end

endmodule
