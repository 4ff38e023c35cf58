module ring_tx (
    input  logic            clk,
    input  logic            por_n,
    input  logic            srst_n,
    input  logic            arst_n,
    input  logic            scan_en,
    output logic [31:0]     txd_data,
    output logic [3:0]      txd_k,
    output logic [31:0]     txu_data,
    output logic [3:0]      txu_k,
    output logic            coin_en,
    output logic [8:0]      coin_addr,
    input  logic [31:0]     coin_rdata,
    output logic            pair_en,
    output logic [7:0]      pair_addr,
    input  logic [31:0]     pair_rdata,
    input  logic [9:0]      coin_wr_gray,
    output logic [9:0]      coin_rd_gray,
    input  logic [8:0]      pair_wr_gray,
    output logic [8:0]      pair_rd_gray,
    input  logic            hold_rxu,
    input  logic            hold_rxd,
    input  logic            stop_req,
    input  logic            stop_flag,
    input  logic [8:0]      stop_node,
    output logic            stop_ack,
    input  logic            lane_req,
    input  logic            lane_collection,
    input  logic [5:0]      lane_match_limit,
    input  logic [5:0]      lane_retention,
    input  logic [3:0]      lane_link_allow,
    output logic            lane_ack,
    input  logic            core_alive,
    input  logic            core_arst_n,
    input  logic            relay_req,
    input  logic            relay_stop,
    input  logic [8:0]      relay_stop_node,
    input  logic [5:0]      relay_stop_hops,
    output logic            relay_ack,
    output logic            ring_view_req,
    output logic            ring_view_stop,
    output logic [8:0]      ring_view_node,
    input  logic            ring_view_ack,
    input  logic            coin_high,
    input  logic            coin_low,
    input  logic            pair_high,
    input  logic            pair_low,
    output logic [7:0]      tx_time_gray,
    output logic            txd_held,
    output logic            txu_held,
    output logic [100:0]    cnt_gray
);

    localparam logic [31:0] IDLE_WORD = 32'hBCBCBCBC;
    localparam logic [3:0]  IDLE_K = 4'b1111;
    localparam logic [3:0]  START_K = 4'b1000;
    localparam logic [3:0]  DATA_K = 4'b0000;

    function automatic logic [15:0] crc_bits16(input logic [15:0] crc, input logic [15:0] data);
        logic [15:0] value;
        value = crc;
        for (int i = 15; i >= 0; i--) begin
            value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
        end
        return value;
    endfunction

    function automatic logic [15:0] crc_bits24(input logic [15:0] crc, input logic [23:0] data);
        logic [15:0] value;
        value = crc;
        for (int i = 23; i >= 0; i--) begin
            value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
        end
        return value;
    endfunction

    function automatic logic [15:0] crc_bits32(input logic [15:0] crc, input logic [31:0] data);
        logic [15:0] value;
        value = crc;
        for (int i = 31; i >= 0; i--) begin
            value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
        end
        return value;
    endfunction

    // a count of the given width, its upper bits held at zero
    function automatic logic [12:0] count_increment(input logic [12:0] gray, input int bits);
        logic [12:0] binary;
        binary[12] = gray[12];
        for (int i = 11; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        binary = (binary + 1'b1) & 13'((1 << bits) - 1);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [9:0] gray_to_binary10(input logic [9:0] gray);
        logic [9:0] binary;
        binary[9] = gray[9];
        for (int i = 8; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    function automatic logic [8:0] gray_to_binary9(input logic [8:0] gray);
        logic [8:0] binary;
        binary[8] = gray[8];
        for (int i = 7; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    // age after residence and link allowance, saturating at 63
    function automatic logic [5:0] built_age(input logic [5:0] age, input logic [7:0] residence,
                                             input logic [3:0] allowance);
        logic [5:0] waited;
        logic [7:0] sum;
        waited = (residence[7:6] != 2'b00) ? 6'd63 : residence[5:0];
        sum = {2'b0, age} + {2'b0, waited} + {4'b0, allowance};
        return (sum > 8'd63) ? 6'd63 : sum[5:0];
    endfunction

    // a mark lies beyond a FIFO position by at most the FIFO depth
    function automatic logic ahead(input logic [8:0] mark, input logic [8:0] position);
        logic [8:0] distance;
        distance = mark - position;
        return (distance != 9'd0) && (distance <= 9'd256);
    endfunction

    function automatic logic [7:0] saturated_residence(input logic [6:0] waited, input logic [8:0] position,
                                                       input logic [8:0] recent, input logic [8:0] older,
                                                       input logic [5:0] phase);
        logic wrapped;
        wrapped = ahead(older, position) || (ahead(recent, position) && (waited < {1'b0, phase}));
        return wrapped ? 8'd128 : {1'b0, waited};
    endfunction

    // tx time base, one tick every 5 cycles
    logic [2:0] prescale;
    logic       tick;
    logic [7:0] tx_time;
    logic [7:0] tx_time_next;

    assign tick = (prescale == 3'd4);
    assign tx_time_next = tick ? tx_time + 1'b1 : tx_time;

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            prescale <= '0;
            tx_time <= '0;
            tx_time_gray <= '0;
        end else begin
            prescale <= tick ? 3'd0 : prescale + 1'b1;
            tx_time <= tx_time_next;
            tx_time_gray <= tx_time_next ^ (tx_time_next >> 1);
        end
    end

    // configuration from the core, the only copy that the lanes use
    logic       lane_req_sync;
    logic       lane_capture;
    logic       collection;
    logic [5:0] match_limit;
    logic [5:0] retention;
    logic [3:0] link_allow;

    sync_bit #(
        .WIDTH (1)
    ) u_lane_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (lane_req),
        .q     (lane_req_sync)
    );

    assign lane_capture = (lane_req_sync != lane_ack);

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            lane_ack <= 1'b0;
            collection <= 1'b0;
            match_limit <= 6'd54;
            retention <= 6'd54;
            link_allow <= 4'd1;
        end else if (lane_capture) begin
            lane_ack <= lane_req_sync;
            collection <= lane_collection;
            match_limit <= lane_match_limit;
            retention <= lane_retention;
            link_allow <= lane_link_allow;
        end
    end

    // neighbour holds
    logic hold_rxu_sync;
    logic hold_rxd_sync;
    logic txu_hold;

    sync_bit #(
        .WIDTH (2)
    ) u_hold_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     ({hold_rxu, hold_rxd}),
        .q     ({hold_rxu_sync, hold_rxd_sync})
    );

    assign txd_held = hold_rxd_sync;
    assign txu_hold = hold_rxu_sync && !collection;

    // registered for STATUS, so that a single flop crosses into the core
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            txu_held <= 1'b0;
        end else begin
            txu_held <= txu_hold;
        end
    end

    // write pointers from the core
    logic [9:0] coin_write_sync;
    logic [8:0] pair_write_sync;
    logic [9:0] coin_write_decoded;
    logic [8:0] pair_write_decoded;
    logic [9:0] coin_written;
    logic [8:0] pair_written;

    sync_bit #(
        .WIDTH (10)
    ) u_coin_write_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (coin_wr_gray),
        .q     (coin_write_sync)
    );

    sync_bit #(
        .WIDTH (9)
    ) u_pair_write_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (pair_wr_gray),
        .q     (pair_write_sync)
    );

    assign coin_write_decoded = gray_to_binary10(coin_write_sync);
    assign pair_write_decoded = gray_to_binary9(pair_write_sync);

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            coin_written <= '0;
            pair_written <= '0;
        end else begin
            coin_written <= coin_write_decoded;
            pair_written <= pair_write_decoded;
        end
    end

    // committed read pointers and fills
    logic [9:0] coin_commit;
    logic [8:0] pair_commit;
    logic [9:0] coin_fill;
    logic [8:0] pair_fill;

    always_ff @(posedge clk) begin
        coin_fill <= coin_written - coin_commit;
        pair_fill <= pair_written - pair_commit;
    end

    // thresholds, judged by the core on its own fills, which never trail the
    // writes as the fills above do. A change starts a status at once at a packet
    // boundary, without waiting for the due flag, to keep within the link budget.
    logic [3:0] core_level;
    logic [3:0] level;
    logic [3:0] level_last;
    logic       level_change;
    logic       coin_lane_low;
    logic       pair_lane_low;

    sync_bit #(
        .WIDTH (4)
    ) u_level_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     ({pair_low, pair_high, coin_low, coin_high}),
        .q     (core_level)
    );

    // the core's levels stay as they were while clk_core is stopped, so a FIFO that
    // the lane's own count shows at or below 10 % is low and holds nothing. The
    // lane's count never exceeds the core's, so the hold bits are unchanged while
    // the core runs.
    always_ff @(posedge clk) begin
        coin_lane_low <= (coin_fill <= 10'd51);
        pair_lane_low <= (pair_fill <= 9'd25);
    end

    assign level[0] = core_level[0] && !coin_lane_low;
    assign level[1] = core_level[1] || coin_lane_low;
    assign level[2] = core_level[2] && !pair_lane_low;
    assign level[3] = core_level[3] || pair_lane_low;

    always_ff @(posedge clk) begin
        level_last <= level;
    end

    assign level_change = (level != level_last);

    // the core is down while in reset, or after 8 cycles in which its square
    // wave did not change
    logic       alive_sync;
    logic       core_arst_sync_n;
    logic       alive_last;
    logic [3:0] alive_quiet;
    logic       core_down;

    sync_bit #(
        .WIDTH (2)
    ) u_core_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     ({core_alive, core_arst_n}),
        .q     ({alive_sync, core_arst_sync_n})
    );

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            alive_last <= 1'b0;
            alive_quiet <= '0;
        end else begin
            alive_last <= alive_sync;
            if (alive_sync != alive_last) begin
                alive_quiet <= '0;
            end else if (!alive_quiet[3]) begin
                alive_quiet <= alive_quiet + 1'b1;
            end
        end
    end

    assign core_down = alive_quiet[3] || !core_arst_sync_n;

    // local stop and node number from the core. A core that is down writes
    // nothing and holds nothing, so its stop ends when both FIFOs drain.
    logic       stop_req_sync;
    logic       stop_capture;
    logic       local_stop;
    logic [8:0] local_node;

    sync_bit #(
        .WIDTH (1)
    ) u_stop_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (stop_req),
        .q     (stop_req_sync)
    );

    assign stop_capture = (stop_req_sync != stop_ack);

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            stop_ack <= 1'b0;
            local_stop <= 1'b0;
            local_node <= '0;
        end else if (stop_capture) begin
            stop_ack <= stop_req_sync;
            local_stop <= stop_flag;
            local_node <= stop_node;
        end else if (core_down && coin_lane_low && pair_lane_low) begin
            local_stop <= 1'b0;
        end
    end

    // first cycle after a reset
    logic was_reset;

    always_ff @(posedge clk) begin
        was_reset <= !srst_n;
    end

    // FIFO marks, taken in a reset and in the cycle after it
    logic mark_load;
    logic mark_clk;

    assign mark_load = !srst_n || was_reset;

    clock_gate u_mark_gate (
        .clk     (clk),
        .en      (mark_load),
        .test_en (scan_en),
        .gclk    (mark_clk)
    );

    // relayed stop from the rxu status packets, lapsing at the 205th tick
    // without a refresh. An item still pending when a reset ends may have waited
    // through a clock stop, so it is acknowledged and not applied, and arst_n
    // clears relay_open because the reset can fall after the clock has stopped.
    logic       relay_req_sync;
    logic       relay_new;
    logic       relay_open;
    logic       relay_take;
    logic       ring_stop;
    logic [8:0] ring_stop_node;
    logic [5:0] ring_stop_hops;
    logic [7:0] ring_stop_lapse;

    sync_bit #(
        .WIDTH (1)
    ) u_relay_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (relay_req),
        .q     (relay_req_sync)
    );

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            relay_open <= 1'b0;
        end else begin
            relay_open <= 1'b1;
        end
    end

    assign relay_new = (relay_req_sync != relay_ack);
    assign relay_take = relay_new && relay_open;

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            relay_ack <= 1'b0;
        end else if (relay_new) begin
            relay_ack <= relay_req_sync;
        end
    end

    // A reset loses the refreshes, so a stop in force is kept with 1 hop, which
    // is sent as 0 and neither sets, refreshes nor clears a stop downstream.
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            ring_stop <= 1'b0;
            ring_stop_node <= '0;
            ring_stop_hops <= '0;
            ring_stop_lapse <= '0;
        end else begin
            if (relay_take && relay_stop) begin
                ring_stop <= 1'b1;
                ring_stop_node <= relay_stop_node;
                ring_stop_hops <= relay_stop_hops;
                ring_stop_lapse <= '0;
            end else if (relay_take) begin
                ring_stop <= 1'b0;
            end else if (ring_stop && tick) begin
                if (ring_stop_lapse == 8'd204) begin
                    ring_stop <= 1'b0;
                end
                ring_stop_lapse <= ring_stop_lapse + 1'b1;
            end
            if (!srst_n) begin
                ring_stop_hops <= 6'd1;
            end
        end
    end

    // relayed stop for the core, the flag and the node in one mailbox so that STATUS
    // never pairs them from different stops. Fields settle one cycle before the toggle.
    logic view_ack_sync;
    logic view_load;
    logic view_idle;
    logic view_changed;

    sync_bit #(
        .WIDTH (1)
    ) u_ring_view_ack_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (ring_view_ack),
        .q     (view_ack_sync)
    );

    assign view_idle = (view_ack_sync == ring_view_req) && !view_load;
    assign view_changed = {ring_stop, ring_stop ? ring_stop_node : 9'd0} != {ring_view_stop, ring_view_node};

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            ring_view_req <= 1'b0;
            ring_view_stop <= 1'b0;
            ring_view_node <= '0;
            view_load <= 1'b0;
        end else begin
            view_load <= view_idle && view_changed;
            if (view_idle && view_changed) begin
                ring_view_stop <= ring_stop;
                ring_view_node <= ring_stop ? ring_stop_node : 9'd0;
            end
            if (view_load) begin
                ring_view_req <= !ring_view_req;
            end
        end
    end

    // stop fields sent, changed only between status packets
    logic       stop_busy;
    logic       want_stop;
    logic [8:0] want_node;
    logic [5:0] want_hops;
    logic       stop_update;
    logic       sent_stop;
    logic [8:0] sent_stop_node;
    logic [5:0] sent_stop_hops;

    always_comb begin
        want_stop = 1'b0;
        want_node = '0;
        want_hops = '0;
        if (local_stop) begin
            want_stop = 1'b1;
            want_node = local_node;
            want_hops = 6'd63;
        end else if (ring_stop) begin
            want_stop = 1'b1;
            want_node = ring_stop_node;
            want_hops = ring_stop_hops - 1'b1;
        end
    end

    assign stop_update = !stop_busy && ({want_stop, want_node, want_hops} != {sent_stop, sent_stop_node, sent_stop_hops});

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            sent_stop <= 1'b0;
            sent_stop_node <= '0;
            sent_stop_hops <= '0;
        end else if (stop_update) begin
            sent_stop <= want_stop;
            sent_stop_node <= want_node;
            sent_stop_hops <= want_hops;
        end
    end

    // coincidence lane, txd
    logic [9:0]       coin_read_pointer;
    logic             coin_issued;
    logic             coin_captured;
    logic [31:3]      coin_capture;
    logic [3:0][31:3] coin_queue;
    logic [2:0]       coin_queue_head;
    logic [2:0]       coin_queue_tail;
    logic [2:0]       coin_count;
    logic [31:9]      coin_entry;
    logic [1:0]       coin_behind;
    logic [31:3]      coin_head_word;
    logic [7:0]       coin_behind_stamp;
    logic [5:0]       coin_behind_field;
    logic [5:0]       coin_head_age;
    logic [5:0]       coin_behind_age;
    logic [5:0]       coin_next_age;
    logic             coin_checked;
    logic [9:0]       coin_head;
    logic [9:0]       coin_stage1;
    logic [9:0]       coin_stage2;
    logic [1:0]       coin_event0;
    logic [1:0]       coin_event1;
    logic [1:0]       coin_event2;
    logic             coin_drop_old;
    logic [9:0]       coin_mark;
    logic [9:0]       coin_mark_distance;
    logic             coin_old;
    logic [5:0]       coin_age;
    logic             coin_expired;
    logic             coin_present;
    logic             coin_published;
    logic             coin_ready;
    logic             coin_drop;
    logic             coin_send;
    logic             coin_pop;
    logic             coin_issue;
    logic [2:0]       coin_space;
    logic             txd_second;
    logic             txd_status_second;
    logic             txd_status_due;
    logic [7:0]       txd_since_status;
    logic             txd_boundary;
    logic             txd_status_start;
    logic [15:0]      txd_crc;
    logic [23:0]      txd_start_bits;
    logic [23:0]      txd_status_bits;

    assign coin_count = coin_queue_tail - coin_queue_head;
    assign coin_entry = coin_head_word[31:9];

    // checks of the next head word, registered. The word behind the head is
    // taken only after the last word of a packet.
    assign coin_behind = coin_queue_head[1:0] + 2'd1;
    assign coin_head_word = coin_queue[coin_queue_head[1:0]];
    assign coin_behind_stamp = coin_queue[coin_behind][31:24];
    assign coin_behind_field = coin_queue[coin_behind][8:3];
    assign coin_head_age = built_age(coin_head_word[8:3], tx_time_next - coin_head_word[31:24], link_allow);
    assign coin_behind_age = built_age(coin_behind_field, tx_time_next - coin_behind_stamp, link_allow);
    assign coin_next_age = txd_second ? coin_behind_age : coin_head_age;

    always_ff @(posedge clk) begin
        if (!srst_n || coin_drop) begin
            coin_checked <= 1'b0;
        end else begin
            coin_checked <= (coin_count > {2'b0, txd_second});
        end
    end

    always_ff @(posedge clk) begin
        coin_age <= coin_next_age;
        coin_expired <= (coin_next_age > match_limit);
    end

    assign coin_mark_distance = coin_mark - coin_head;
    assign coin_old = coin_drop_old && (coin_mark_distance != 10'd0) && (coin_mark_distance <= 10'd512);
    assign coin_present = srst_n && !txd_second && coin_checked;
    assign coin_published = ((coin_written - coin_head) >= 10'd2);
    assign coin_ready = ((coin_count + {2'b0, coin_captured}) >= 3'd2);
    assign coin_drop = coin_present && coin_published && (coin_old || coin_expired);

    assign txd_boundary = !txd_second && !txd_status_second;
    assign txd_status_start = srst_n && txd_boundary && (txd_status_due || level_change || (txd_since_status >= 8'd248));
    assign coin_send = txd_boundary && !txd_status_start && !txd_held && coin_present && coin_published
                       && !coin_old && !coin_expired && coin_ready;
    assign coin_pop = coin_send || txd_second;

    // prefetch from the macro, rewound when a packet is dropped
    assign coin_space = coin_count - {2'b0, coin_pop} + {2'b0, coin_captured} + {2'b0, coin_issued};
    assign coin_issue = srst_n && !coin_drop && (coin_read_pointer != coin_written) && (coin_space <= 3'd3);
    assign coin_en = coin_issue;
    assign coin_addr = coin_read_pointer[8:0];

    // read data taken only in the cycle after a read
    logic coin_capture_clk;

    clock_gate u_coin_capture_gate (
        .clk     (clk),
        .en      (coin_issued),
        .test_en (scan_en),
        .gclk    (coin_capture_clk)
    );

    always_ff @(posedge coin_capture_clk) begin
        coin_capture <= coin_rdata[31:3];
    end

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            coin_read_pointer <= coin_commit;
            coin_issued <= 1'b0;
            coin_captured <= 1'b0;
            coin_queue_head <= '0;
            coin_queue_tail <= '0;
        end else if (coin_drop) begin
            coin_read_pointer <= coin_head + 10'd2;
            coin_issued <= 1'b0;
            coin_captured <= 1'b0;
            coin_queue_head <= coin_queue_tail;
        end else begin
            if (coin_issue) begin
                coin_read_pointer <= coin_read_pointer + 1'b1;
            end
            coin_issued <= coin_issue;
            coin_captured <= coin_issued;
            if (coin_captured) begin
                coin_queue_tail <= coin_queue_tail + 1'b1;
            end
            if (coin_pop) begin
                coin_queue_head <= coin_queue_head + 1'b1;
            end
        end
    end

    // queue words, a clock gate per word
    logic [3:0] coin_queue_load;
    logic [3:0] coin_queue_clk;

    generate
        for (genvar i = 0; i < 4; i++) begin : g_coin_queue
            assign coin_queue_load[i] = coin_captured && (coin_queue_tail[1:0] == 2'(i));

            clock_gate u_coin_queue_gate (
                .clk     (clk),
                .en      (coin_queue_load[i]),
                .test_en (scan_en),
                .gclk    (coin_queue_clk[i])
            );

            always_ff @(posedge coin_queue_clk[i]) begin
                coin_queue[i] <= coin_capture;
            end
        end
    endgenerate

    // framing and status
    assign txd_start_bits = {coin_entry[23:9], coin_age, 3'b000};
    assign txd_status_bits = {1'b0, pair_fill, level[2], sent_stop, sent_stop_node, 3'b000};

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            txd_second <= 1'b0;
            txd_status_second <= 1'b0;
            txd_status_due <= 1'b1;
            txd_since_status <= '0;
        end else begin
            txd_second <= coin_send;
            txd_status_second <= txd_status_start;
            if (txd_status_start) begin
                txd_status_due <= 1'b0;
            end else if (stop_update || level_change) begin
                txd_status_due <= 1'b1;
            end
            if (txd_status_start) begin
                txd_since_status <= 8'd1;
            end else if (txd_since_status != 8'd255) begin
                txd_since_status <= txd_since_status + 1'b1;
            end
        end
    end

    logic txd_crc_load;
    logic txd_crc_clk;

    assign txd_crc_load = txd_status_start || coin_send;

    clock_gate u_txd_crc_gate (
        .clk     (clk),
        .en      (txd_crc_load),
        .test_en (scan_en),
        .gclk    (txd_crc_clk)
    );

    always_ff @(posedge txd_crc_clk) begin
        if (txd_status_start) begin
            txd_crc <= crc_bits24(16'hFFFF, txd_status_bits);
        end else begin
            txd_crc <= crc_bits24(16'hFFFF, txd_start_bits);
        end
    end

    // pins, idle from the moment of reset
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            txd_data <= IDLE_WORD;
            txd_k <= IDLE_K;
        end else if (txd_status_second) begin
            txd_data <= {sent_stop_hops, 10'b0, crc_bits16(txd_crc, {sent_stop_hops, 10'b0})};
            txd_k <= DATA_K;
        end else if (txd_second) begin
            txd_data <= {coin_entry[31:16], crc_bits16(txd_crc, coin_entry[31:16])};
            txd_k <= DATA_K;
        end else if (txd_status_start) begin
            txd_data <= {8'h5C, txd_status_bits};
            txd_k <= START_K;
        end else if (coin_send) begin
            txd_data <= {8'h1C, txd_start_bits};
            txd_k <= START_K;
        end else begin
            txd_data <= IDLE_WORD;
            txd_k <= IDLE_K;
        end
    end

    // commit three edges after the last word, so that a packet whose last word
    // was forced to idle by an asynchronous reset is never committed
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            coin_head <= coin_commit;
            coin_stage1 <= coin_commit;
            coin_stage2 <= coin_commit;
            coin_event0 <= '0;
            coin_event1 <= '0;
            coin_event2 <= '0;
        end else begin
            if (coin_drop || txd_second) begin
                coin_head <= coin_head + 10'd2;
            end
            coin_event0 <= {coin_drop && coin_old, coin_drop && !coin_old};
            coin_stage1 <= coin_head;
            coin_stage2 <= coin_stage1;
            coin_event1 <= coin_event0;
            coin_event2 <= coin_event1;
        end
    end

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            coin_commit <= '0;
        end else if (srst_n) begin
            coin_commit <= coin_stage2;
        end
    end

    gray_stepper #(
        .WIDTH (10)
    ) u_coin_publish (
        .clk    (clk),
        .rst_n  (por_n),
        .target (coin_commit),
        .gray   (coin_rd_gray),
        .value  ()
    );

    // packets present when a reset ends are dropped
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            coin_drop_old <= 1'b0;
        end else if (was_reset) begin
            coin_drop_old <= 1'b1;
        end else if (!coin_old) begin
            coin_drop_old <= 1'b0;
        end
    end

    always_ff @(posedge mark_clk) begin
        if (!srst_n) begin
            coin_mark <= coin_commit;
        end else begin
            coin_mark <= coin_written;
        end
    end

    // pair lane, txu
    logic [8:0]       pair_read_pointer;
    logic             pair_issued;
    logic             pair_captured;
    logic [31:0]      pair_capture;
    logic [3:0][31:0] pair_queue;
    logic [2:0]       pair_queue_head;
    logic [2:0]       pair_queue_tail;
    logic [2:0]       pair_count;
    logic [31:0]      pair_entry;
    logic [1:0]       pair_behind;
    logic             pair_behind_type;
    logic [6:0]       pair_behind_stamp;
    logic [5:0]       pair_behind_field;
    logic [6:0]       pair_head_waited;
    logic [6:0]       pair_behind_waited;
    logic [5:0]       pair_head_age;
    logic [5:0]       pair_behind_age;
    logic [7:0]       pair_head_residence;
    logic [7:0]       pair_behind_residence;
    logic             period_start;
    logic [5:0]       period_phase;
    logic [8:0]       pair_recent_mark;
    logic [8:0]       pair_older_mark;
    logic [8:0]       pair_recent_next;
    logic [8:0]       pair_older_next;
    logic [8:0]       pair_behind_position;
    logic             pair_next_type;
    logic [5:0]       pair_next_age;
    logic             pair_checked;
    logic [8:0]       pair_head;
    logic [8:0]       pair_stage1;
    logic [8:0]       pair_stage2;
    logic [2:0]       pair_event0;
    logic [2:0]       pair_event1;
    logic [2:0]       pair_event2;
    logic             pair_drop_old;
    logic [8:0]       pair_mark;
    logic [8:0]       pair_mark_distance;
    logic             pair_old;
    logic [8:0]       pair_resend_end;
    logic [8:0]       pair_resend_distance;
    logic             pair_repeat;
    logic             pair_resending;
    logic             pair_true;
    logic [8:0]       pair_length;
    logic [5:0]       pair_age;
    logic             pair_expired;
    logic             pair_present;
    logic             pair_published;
    logic             pair_ready;
    logic             pair_drop;
    logic             pair_send;
    logic             pair_pop;
    logic             pair_issue;
    logic [2:0]       pair_space;
    logic [2:0]       txu_left;
    logic             txu_busy;
    logic             txu_last;
    logic             txu_long;
    logic             txu_status_second;
    logic             txu_status_due;
    logic [7:0]       txu_since_status;
    logic             txu_boundary;
    logic             txu_status_start;
    logic [15:0]      txu_crc;
    logic [23:0]      txu_start_bits;
    logic [23:0]      txu_status_bits;

    assign pair_count = pair_queue_tail - pair_queue_head;
    assign pair_entry = pair_queue[pair_queue_head[1:0]];
    assign txu_busy = (txu_left != 3'd0);
    assign txu_last = (txu_left == 3'd1);

    // checks of the next head word as on txd, where true pairs never expire
    assign pair_behind = pair_queue_head[1:0] + 2'd1;
    assign pair_behind_type = pair_queue[pair_behind][31];
    assign pair_behind_stamp = pair_queue[pair_behind][30:24];
    assign pair_behind_field = pair_queue[pair_behind][5:0];
    assign pair_head_waited = tx_time_next[6:0] - pair_entry[30:24];
    assign pair_behind_waited = tx_time_next[6:0] - pair_behind_stamp;
    assign pair_head_age = built_age(pair_entry[5:0], pair_head_residence, link_allow);
    assign pair_behind_age = built_age(pair_behind_field, pair_behind_residence, link_allow);
    assign pair_next_age = txu_last ? pair_behind_age : pair_head_age;
    assign pair_next_type = txu_last ? pair_behind_type : pair_entry[31];

    // the stamp gives the residence modulo 128 ticks, so the write pointer is marked
    // at the start of every 64-tick period. A packet ahead of the older mark has waited
    // 64 ticks or more, and one between the marks whose stamp lies in the current period
    // has waited 128 or more. Both saturate, so a CDP held that long expires.
    assign period_start = tick && (tx_time_next[5:0] == 6'd0);
    assign period_phase = tx_time_next[5:0];
    assign pair_recent_next = period_start ? pair_written : pair_recent_mark;
    assign pair_older_next = period_start ? pair_recent_mark : pair_older_mark;
    assign pair_behind_position = pair_head + (txu_long ? 9'd6 : 9'd4);
    assign pair_head_residence = saturated_residence(pair_head_waited, pair_head, pair_recent_next,
                                                     pair_older_next, period_phase);
    assign pair_behind_residence = saturated_residence(pair_behind_waited, pair_behind_position,
                                                       pair_recent_next, pair_older_next, period_phase);

    // A mark that the committed pointer has passed follows it, so it never aliases.
    // Following the head instead would leave a packet sent again after a reset, which
    // returns the head to the committed pointer, behind a mark, and saturate its age.
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            pair_recent_mark <= '0;
            pair_older_mark <= '0;
        end else begin
            pair_recent_mark <= ahead(pair_recent_next, pair_commit) ? pair_recent_next : pair_commit;
            pair_older_mark <= ahead(pair_older_next, pair_commit) ? pair_older_next : pair_commit;
        end
    end

    always_ff @(posedge clk) begin
        if (!srst_n || pair_drop) begin
            pair_checked <= 1'b0;
        end else begin
            pair_checked <= (pair_count > {2'b0, txu_last});
        end
    end

    always_ff @(posedge clk) begin
        pair_age <= pair_next_age;
        pair_true <= pair_next_type;
        pair_expired <= !pair_next_type && (pair_next_age > retention);
    end

    assign pair_length = pair_true ? 9'd6 : 9'd4;
    assign pair_mark_distance = pair_mark - pair_head;
    assign pair_old = pair_drop_old && (pair_mark_distance != 9'd0) && (pair_mark_distance <= 9'd256);
    assign pair_resend_distance = pair_resend_end - pair_head;
    assign pair_repeat = (pair_resend_distance != 9'd0) && (pair_resend_distance <= 9'd256);
    assign pair_present = srst_n && !txu_busy && pair_checked;
    assign pair_published = ((pair_written - pair_head) >= pair_length);
    assign pair_ready = ((pair_count + {2'b0, pair_captured}) >= 3'd2)
                        && ((pair_count + {2'b0, pair_captured} + {2'b0, pair_issued}) >= 3'd3);
    assign pair_drop = pair_present && pair_published && !pair_true && (pair_old || pair_expired);

    assign txu_boundary = !txu_busy && !txu_status_second;
    assign txu_status_start = srst_n && txu_boundary && (txu_status_due || level_change || (txu_since_status >= 8'd248));
    assign pair_send = txu_boundary && !txu_status_start && !txu_hold && pair_present && pair_published
                       && !pair_drop && pair_ready;
    assign pair_pop = pair_send || txu_busy;

    // prefetch from the macro, rewound when a packet is dropped
    assign pair_space = pair_count - {2'b0, pair_pop} + {2'b0, pair_captured} + {2'b0, pair_issued};
    assign pair_issue = srst_n && !pair_drop && (pair_read_pointer != pair_written) && (pair_space <= 3'd3);
    assign pair_en = pair_issue;
    assign pair_addr = pair_read_pointer[7:0];

    logic pair_capture_clk;

    clock_gate u_pair_capture_gate (
        .clk     (clk),
        .en      (pair_issued),
        .test_en (scan_en),
        .gclk    (pair_capture_clk)
    );

    always_ff @(posedge pair_capture_clk) begin
        pair_capture <= pair_rdata;
    end

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            pair_read_pointer <= pair_commit;
            pair_issued <= 1'b0;
            pair_captured <= 1'b0;
            pair_queue_head <= '0;
            pair_queue_tail <= '0;
        end else if (pair_drop) begin
            pair_read_pointer <= pair_head + pair_length;
            pair_issued <= 1'b0;
            pair_captured <= 1'b0;
            pair_queue_head <= pair_queue_tail;
        end else begin
            if (pair_issue) begin
                pair_read_pointer <= pair_read_pointer + 1'b1;
            end
            pair_issued <= pair_issue;
            pair_captured <= pair_issued;
            if (pair_captured) begin
                pair_queue_tail <= pair_queue_tail + 1'b1;
            end
            if (pair_pop) begin
                pair_queue_head <= pair_queue_head + 1'b1;
            end
        end
    end

    logic [3:0] pair_queue_load;
    logic [3:0] pair_queue_clk;

    generate
        for (genvar i = 0; i < 4; i++) begin : g_pair_queue
            assign pair_queue_load[i] = pair_captured && (pair_queue_tail[1:0] == 2'(i));

            clock_gate u_pair_queue_gate (
                .clk     (clk),
                .en      (pair_queue_load[i]),
                .test_en (scan_en),
                .gclk    (pair_queue_clk[i])
            );

            always_ff @(posedge pair_queue_clk[i]) begin
                pair_queue[i] <= pair_capture;
            end
        end
    endgenerate

    // framing and status
    assign txu_start_bits = {pair_entry[23:6], pair_age};
    assign txu_status_bits = {coin_fill, level[0], sent_stop, sent_stop_node, 3'b000};

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            txu_left <= '0;
            txu_long <= 1'b0;
            txu_status_second <= 1'b0;
            txu_status_due <= 1'b1;
            txu_since_status <= '0;
        end else begin
            if (pair_send) begin
                txu_left <= pair_true ? 3'd5 : 3'd3;
                txu_long <= pair_true;
            end else if (txu_busy) begin
                txu_left <= txu_left - 1'b1;
            end
            txu_status_second <= txu_status_start;
            if (txu_status_start) begin
                txu_status_due <= 1'b0;
            end else if (stop_update || level_change) begin
                txu_status_due <= 1'b1;
            end
            if (txu_status_start) begin
                txu_since_status <= 8'd1;
            end else if (txu_since_status != 8'd255) begin
                txu_since_status <= txu_since_status + 1'b1;
            end
        end
    end

    logic txu_crc_load;
    logic txu_crc_clk;

    assign txu_crc_load = txu_status_start || pair_send || txu_busy;

    clock_gate u_txu_crc_gate (
        .clk     (clk),
        .en      (txu_crc_load),
        .test_en (scan_en),
        .gclk    (txu_crc_clk)
    );

    always_ff @(posedge txu_crc_clk) begin
        if (txu_status_start) begin
            txu_crc <= crc_bits24(16'hFFFF, txu_status_bits);
        end else if (pair_send) begin
            txu_crc <= crc_bits24(16'hFFFF, txu_start_bits);
        end else begin
            txu_crc <= crc_bits32(txu_crc, pair_entry);
        end
    end

    // pins, idle from the moment of reset
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            txu_data <= IDLE_WORD;
            txu_k <= IDLE_K;
        end else if (txu_status_second) begin
            txu_data <= {sent_stop_hops, 10'b0, crc_bits16(txu_crc, {sent_stop_hops, 10'b0})};
            txu_k <= DATA_K;
        end else if (txu_last) begin
            txu_data <= {pair_entry[31:16], crc_bits16(txu_crc, pair_entry[31:16])};
            txu_k <= DATA_K;
        end else if (txu_busy) begin
            txu_data <= pair_entry;
            txu_k <= DATA_K;
        end else if (txu_status_start) begin
            txu_data <= {8'h5C, txu_status_bits};
            txu_k <= START_K;
        end else if (pair_send) begin
            txu_data <= {pair_true ? 8'h9C : 8'h7C, txu_start_bits};
            txu_k <= START_K;
        end else begin
            txu_data <= IDLE_WORD;
            txu_k <= IDLE_K;
        end
    end

    // commit three edges after the last word, as on txd
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            pair_head <= pair_commit;
            pair_stage1 <= pair_commit;
            pair_stage2 <= pair_commit;
            pair_resending <= 1'b0;
            pair_event0 <= '0;
            pair_event1 <= '0;
            pair_event2 <= '0;
        end else begin
            if (pair_drop) begin
                pair_head <= pair_head + pair_length;
            end else if (txu_last) begin
                pair_head <= pair_head + (txu_long ? 9'd6 : 9'd4);
            end
            if (pair_send) begin
                pair_resending <= pair_repeat;
            end
            pair_event0 <= {txu_last && pair_resending, pair_drop && pair_old, pair_drop && !pair_old};
            pair_stage1 <= pair_head;
            pair_stage2 <= pair_stage1;
            pair_event1 <= pair_event0;
            pair_event2 <= pair_event1;
        end
    end

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            pair_commit <= '0;
        end else if (srst_n) begin
            pair_commit <= pair_stage2;
        end
    end

    gray_stepper #(
        .WIDTH (9)
    ) u_pair_publish (
        .clk    (clk),
        .rst_n  (por_n),
        .target (pair_commit),
        .gray   (pair_rd_gray),
        .value  ()
    );

    // CDPs present when a reset ends are dropped and true pairs are sent
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            pair_drop_old <= 1'b0;
        end else if (was_reset) begin
            pair_drop_old <= 1'b1;
        end else if (!pair_old) begin
            pair_drop_old <= 1'b0;
        end
    end

    always_ff @(posedge mark_clk) begin
        if (!srst_n) begin
            pair_mark <= pair_commit;
        end else begin
            pair_mark <= pair_written;
        end
    end

    // end of what has gone out once, to recognize a packet sent again. A sent packet is
    // taken three edges after its start, because only then does srst_n show that no reset
    // was asserted before its first word had been on the pins for a whole cycle.
    logic pair_first_out;
    logic resend_load;
    logic resend_clk;

    assign pair_first_out = srst_n && (txu_left == (txu_long ? 3'd3 : 3'd1));
    assign resend_load = !por_n || ((pair_drop || pair_first_out) && !pair_repeat);

    // the gate also opens during power-on reset, so that a simulation that starts
    // with por_n already low still resets the register at a clock edge
    clock_gate u_resend_gate (
        .clk     (clk),
        .en      (resend_load),
        .test_en (scan_en),
        .gclk    (resend_clk)
    );

    always_ff @(posedge resend_clk or negedge por_n) begin
        if (!por_n) begin
            pair_resend_end <= '0;
        end else if (pair_drop) begin
            pair_resend_end <= pair_head + pair_length;
        end else begin
            pair_resend_end <= pair_head + (txu_long ? 9'd6 : 9'd4);
        end
    end

    // a status counts as sent three edges after its start, as a true pair does above
    logic [1:0] txd_status_out;
    logic [1:0] txu_status_out;

    always_ff @(posedge clk) begin
        txd_status_out <= {txd_status_out[0], txd_status_second};
        txu_status_out <= {txu_status_out[0], txu_status_second};
    end

    // status packets hold the stop fields still
    assign stop_busy = txd_status_start || txd_status_second || txu_status_start || txu_status_second;

    // counts, each as wide as it can step during the longest core stop of the
    // specification, packed from bit 0 in count order. The expiry and reset drops
    // of one stop are bounded by the packets in the FIFO.
    localparam int COUNT_BITS [10] = '{10, 8, 10, 8, 12, 12, 11, 11, 8, 11};
    localparam int COUNT_BASE [10] = '{0, 10, 18, 28, 36, 48, 60, 71, 82, 90};

    logic [9:0] count_event;

    assign count_event[0] = srst_n && coin_event2[0];
    assign count_event[1] = srst_n && pair_event2[0];
    assign count_event[2] = srst_n && coin_event2[1];
    assign count_event[3] = srst_n && pair_event2[1];
    assign count_event[4] = srst_n && txd_status_out[1];
    assign count_event[5] = srst_n && txu_status_out[1];
    assign count_event[6] = tick && txd_held;
    assign count_event[7] = tick && txu_hold;
    assign count_event[8] = 1'b0;
    assign count_event[9] = srst_n && pair_event2[2];

    logic [100:0] count_next;

    always_comb begin
        logic [12:0] field;
        logic [100:0] mask;
        count_next = cnt_gray;
        for (int c = 0; c < 10; c++) begin
            mask = 101'((1 << COUNT_BITS[c]) - 1) << COUNT_BASE[c];
            field = 13'((cnt_gray & mask) >> COUNT_BASE[c]);
            if (count_event[c]) begin
                count_next = (count_next & ~mask) | (101'(count_increment(field, COUNT_BITS[c])) << COUNT_BASE[c]);
            end
        end
    end

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            cnt_gray <= '0;
        end else begin
            cnt_gray <= count_next;
        end
    end

endmodule
