module ring_fwd (
    input  logic        clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        por_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        srst_n,
    input  logic        scan_en,
    input  logic        loc_valid,
    input  logic [15:0] loc_time,
    input  logic [5:0]  loc_age,
    input  logic        fwd_valid,
    input  logic        fwd_look,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] fwd_w0,
    input  logic [31:0] fwd_w1,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] rxd_word0,
    input  logic [31:0] rxd_word1,
    input  logic [6:0]  rxd_avail,
    output logic [1:0]  rxd_pop,
    output logic        rxd_end,
    output logic        join_valid,
    input  logic        join_ready,
    output logic [78:0] join_cdp,
    input  logic        pkt_valid,
    output logic        pkt_ready,
    input  logic [31:0] pkt_word,
    input  logic        pkt_last,
    output logic        coin_wr_valid,
    output logic [31:0] coin_wr_word,
    output logic        coin_wr_commit,
    input  logic [9:0]  coin_room,
    output logic        pair_wr_valid,
    output logic [31:0] pair_wr_word,
    output logic        pair_wr_commit,
    input  logic [8:0]  pair_room,
    input  logic [8:0]  pair_fill,
    input  logic [7:0]  tx_time,
    input  logic        rxd_enable,
    input  logic        fwd_enable,
    input  logic        draining,
    output logic        idle,
    output logic        cnt_co_fwd,
    output logic        cnt_co_fwd_drop,
    output logic        cnt_co_local,
    output logic        cnt_co_local_drop,
    output logic        cnt_pr_fwd,
    output logic [1:0]  cnt_pr_fwd_drop,
    output logic        cnt_cdp_sent,
    output logic        cnt_pair,
    output logic [1:0]  cnt_lookup,
    output logic [1:0]  reset_coins,
    output logic [1:0]  reset_join,
    input  logic [8:0]  cfg_node,
    input  logic [5:0]  cfg_hops
);

    localparam logic [7:0] TYPE_CDP  = 8'h7C;
    localparam logic [7:0] TYPE_PAIR = 8'h9C;

    // own and forwarded coincidence buffers
    logic        own_full;
    logic [15:0] own_time;
    logic [5:0]  own_age;
    logic        fwd_full;
    logic        fwd_looked;
    logic [20:0] fwd_head;
    logic [15:0] fwd_time;
    logic        coin_second;
    logic        coin_forwarded;
    logic        coin_looked;
    logic [15:0] second_time;
    logic        coin_fits;
    logic        own_take;
    logic        fwd_take;
    logic        fwd_write;
    logic        fwd_load;

    // room is registered after each write, so it lacks the word now presented
    assign coin_fits = {1'b0, coin_room} >= 11'd2 + {10'd0, coin_wr_valid};
    assign own_take  = ~coin_second & own_full;
    assign fwd_take  = ~coin_second & ~own_full & fwd_full;
    assign fwd_write = fwd_take & coin_fits & fwd_enable;
    assign fwd_load  = fwd_valid & (~fwd_full | fwd_take);

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            own_full          <= 1'b0;
            fwd_full          <= 1'b0;
            coin_second       <= 1'b0;
            coin_forwarded    <= 1'b0;
            coin_looked       <= 1'b0;
            coin_wr_valid     <= 1'b0;
            coin_wr_commit    <= 1'b0;
            cnt_co_local      <= 1'b0;
            cnt_co_local_drop <= 1'b0;
            cnt_co_fwd        <= 1'b0;
            cnt_co_fwd_drop   <= 1'b0;
            cnt_lookup        <= 2'd0;
        end else begin
            cnt_co_local      <= coin_wr_commit & ~coin_forwarded;
            cnt_co_local_drop <= own_take & ~coin_fits;
            cnt_co_fwd        <= coin_wr_commit & coin_forwarded;
            cnt_co_fwd_drop   <= (fwd_take & ~fwd_write) | (fwd_valid & ~fwd_load);
            cnt_lookup        <= {1'b0, coin_wr_commit & coin_forwarded & coin_looked}
                               + {1'b0, (fwd_take & ~fwd_write & fwd_looked) | (fwd_valid & ~fwd_load & fwd_look)};

            if (own_take) begin
                own_full <= 1'b0;
            end
            if (loc_valid) begin
                own_full <= 1'b1;
            end

            if (fwd_take) begin
                fwd_full <= 1'b0;
            end
            if (fwd_load) begin
                fwd_full <= 1'b1;
            end

            coin_wr_valid  <= 1'b0;
            coin_wr_commit <= 1'b0;
            if (coin_second) begin
                coin_wr_valid  <= 1'b1;
                coin_wr_commit <= 1'b1;
                coin_second    <= 1'b0;
            end else if (own_take && coin_fits) begin
                coin_wr_valid <= 1'b1;
                coin_second   <= 1'b1;
                coin_forwarded <= 1'b0;
            end else if (fwd_write) begin
                coin_wr_valid <= 1'b1;
                coin_second   <= 1'b1;
                coin_forwarded <= 1'b1;
                coin_looked <= fwd_looked;
            end
        end
    end

    // own coincidence
    logic own_load;
    logic own_clk;

    assign own_load = !srst_n || loc_valid;

    clock_gate u_own_gate (
        .clk     (clk),
        .en      (own_load),
        .test_en (scan_en),
        .gclk    (own_clk)
    );

    always_ff @(posedge own_clk) begin
        if (!srst_n) begin
            own_time <= 16'd0;
            own_age  <= 6'd0;
        end else begin
            own_time <= loc_time;
            own_age  <= loc_age;
        end
    end

    // forwarded coincidence
    logic fwd_entry_load;
    logic fwd_entry_clk;

    assign fwd_entry_load = !srst_n || fwd_load;

    clock_gate u_fwd_entry_gate (
        .clk     (clk),
        .en      (fwd_entry_load),
        .test_en (scan_en),
        .gclk    (fwd_entry_clk)
    );

    always_ff @(posedge fwd_entry_clk) begin
        if (!srst_n) begin
            fwd_looked <= 1'b0;
            fwd_head   <= 21'd0;
            fwd_time   <= 16'd0;
        end else begin
            fwd_looked <= fwd_look;
            fwd_head   <= fwd_w0[23:3];
            fwd_time   <= fwd_w1[31:16];
        end
    end

    // coincidence FIFO word and the time of the second word
    logic coin_word_load;
    logic coin_word_clk;
    logic second_load;
    logic second_clk;

    assign coin_word_load = !srst_n || coin_second || (own_take && coin_fits) || fwd_write;
    assign second_load = !srst_n || (own_take && coin_fits) || fwd_write;

    clock_gate u_coin_word_gate (
        .clk     (clk),
        .en      (coin_word_load),
        .test_en (scan_en),
        .gclk    (coin_word_clk)
    );

    clock_gate u_second_gate (
        .clk     (clk),
        .en      (second_load),
        .test_en (scan_en),
        .gclk    (second_clk)
    );

    always_ff @(posedge coin_word_clk) begin
        if (!srst_n) begin
            coin_wr_word <= 32'd0;
        end else if (coin_second) begin
            coin_wr_word <= {second_time, 16'd0};
        end else if (own_take) begin
            coin_wr_word <= {tx_time, cfg_node, cfg_hops, own_age, 3'd0};
        end else begin
            coin_wr_word <= {tx_time, fwd_head, 3'd0};
        end
    end

    always_ff @(posedge second_clk) begin
        if (!srst_n) begin
            second_time <= 16'd0;
        end else if (own_take) begin
            second_time <= own_time;
        end else begin
            second_time <= fwd_time;
        end
    end

    // packets that a core reset discards after they left their receive FIFO, counted in the
    // first cycle of the reset from the state that it clears
    assign reset_coins = {1'b0, fwd_valid} + {1'b0, fwd_full} + {1'b0, coin_forwarded & (coin_second | coin_wr_commit)};

    // rxd head packet
    logic [7:0] head_type;
    logic       head_cdp;
    logic       head_pair;
    logic       head_here;
    logic       head_forward;
    logic [2:0] head_words;
    logic       head_look;
    logic       head_ready;
    logic       rxd_last;
    logic       copy_end;
    logic       drop_end;
    logic       join_end;
    logic       pkt_pair;
    logic       own_commit;

    assign head_type    = rxd_word0[31:24];
    assign head_cdp     = head_type == TYPE_CDP;
    assign head_pair    = head_type == TYPE_PAIR;
    assign head_here    = head_cdp & (rxd_word0[23:15] == cfg_node);
    assign head_forward = (head_cdp & ~head_here) | head_pair;
    assign head_words   = head_pair ? 3'd6 : (head_cdp ? 3'd4 : 3'd2);

    typedef enum logic [1:0] {
        D_IDLE,
        D_JOIN,
        D_COPY,
        D_DROP
    } dispatch_t;

    dispatch_t  dispatch;
    logic [2:0] dispatch_left;
    logic       copy_pair;
    logic       copy_blank;

    // pair FIFO port
    logic pkt_active;
    logic pkt_dropping;
    logic port_free;
    logic pair_fits_head;
    logic pair_fits_pkt;
    logic pair_below;
    logic rxd_copy_start;
    logic rxd_drop_start;
    logic rxd_join_start;
    logic rxd_skip;
    logic rxd_port;
    logic rxd_waiting;
    logic pkt_start;
    logic pkt_drop_start;
    logic pkt_take;
    logic pkt_write;

    // the type is decoded only from a published word, never from empty storage
    assign head_look      = rxd_enable & (dispatch == D_IDLE) & (rxd_avail >= 7'd2);
    assign head_ready     = head_look & ({4'd0, head_words} <= rxd_avail);
    assign port_free      = (dispatch != D_COPY) & ~pkt_active;
    assign pair_fits_head = {1'b0, pair_room} >= {7'd0, head_words} + {9'd0, pair_wr_valid};
    assign pair_fits_pkt  = {1'b0, pair_room} >= (pkt_word[31] ? 10'd6 : 10'd4) + {9'd0, pair_wr_valid};
    assign pair_below     = pair_fill < 9'd205;

    // an rxd packet that had to wait goes first at the next packet boundary. The
    // pair unit's start is decided from registers alone, so that pkt_ready does
    // not depend on the receive FIFO's read mux. Above 80 % its packets wait, so
    // the headroom is kept for the link, except in a drain, which must finish.
    assign pkt_start      = port_free & ~rxd_waiting & pkt_valid & pair_fits_pkt & (pair_below | draining);
    assign pkt_drop_start = port_free & ~rxd_waiting & pkt_valid & ~pair_fits_pkt & draining;
    assign pkt_ready      = pkt_active | pkt_start | pkt_drop_start;

    assign rxd_join_start = head_ready & head_here & ~join_valid;
    assign rxd_port       = head_ready & head_forward & port_free & ~pkt_start & ~pkt_drop_start;
    assign rxd_copy_start = rxd_port & pair_fits_head;
    assign rxd_drop_start = rxd_port & ~pair_fits_head;
    assign rxd_skip       = head_ready & ~head_here & ~head_forward;
    assign pkt_take       = pkt_valid & pkt_ready;
    assign pkt_write      = pkt_start | (pkt_valid & pkt_active & ~pkt_dropping);

    always_comb begin
        rxd_pop = 2'd0;
        case (dispatch)
            D_IDLE: begin
                if (rxd_join_start || rxd_drop_start || rxd_skip) begin
                    rxd_pop = 2'd2;
                end else if (rxd_copy_start) begin
                    rxd_pop = 2'd1;
                end
            end
            D_JOIN: rxd_pop = 2'd2;
            D_COPY: rxd_pop = 2'd1;
            D_DROP: rxd_pop = 2'd2;
            default: rxd_pop = 2'd0;
        endcase
    end

    // a packet leaves the receive FIFO a cycle after its last pop, with the commit of a copy
    assign rxd_last = (dispatch == D_IDLE) ? rxd_skip : ((dispatch == D_JOIN) || (dispatch_left == 3'd1));

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            rxd_end         <= 1'b0;
            copy_end        <= 1'b0;
            drop_end        <= 1'b0;
            join_end        <= 1'b0;
            pkt_pair        <= 1'b0;
            cnt_cdp_sent    <= 1'b0;
            cnt_pair        <= 1'b0;
            dispatch        <= D_IDLE;
            dispatch_left   <= 3'd0;
            copy_pair       <= 1'b0;
            join_valid      <= 1'b0;
            pkt_active      <= 1'b0;
            pkt_dropping    <= 1'b0;
            pair_wr_valid   <= 1'b0;
            pair_wr_commit  <= 1'b0;
            cnt_pr_fwd      <= 1'b0;
            cnt_pr_fwd_drop <= 2'd0;
            rxd_waiting     <= 1'b0;
        end else begin
            rxd_end         <= rxd_last;
            copy_end        <= (dispatch == D_COPY) && (dispatch_left == 3'd1);
            drop_end        <= (dispatch == D_DROP) && (dispatch_left == 3'd1);
            join_end        <= dispatch == D_JOIN;
            cnt_pr_fwd      <= copy_end;
            cnt_pr_fwd_drop <= {1'b0, drop_end} + {1'b0, pkt_take & pkt_last & pkt_active & pkt_dropping};
            cnt_cdp_sent    <= own_commit & ~pkt_pair;
            cnt_pair        <= own_commit & pkt_pair;
            rxd_waiting     <= head_ready & head_forward & ~rxd_port;

            if (join_valid && join_ready) begin
                join_valid <= 1'b0;
            end

            pair_wr_valid  <= 1'b0;
            pair_wr_commit <= 1'b0;

            case (dispatch)
                D_IDLE: begin
                    if (rxd_join_start) begin
                        dispatch      <= D_JOIN;
                    end else if (rxd_copy_start) begin
                        pair_wr_valid <= 1'b1;
                        dispatch      <= D_COPY;
                        dispatch_left <= head_words - 3'd1;
                        copy_pair     <= head_pair;
                    end else if (rxd_drop_start && head_pair) begin
                        dispatch      <= D_DROP;
                        dispatch_left <= 3'd2;
                    end else if (rxd_drop_start) begin
                        dispatch      <= D_DROP;
                        dispatch_left <= 3'd1;
                    end
                end
                D_JOIN: begin
                    join_valid     <= 1'b1;
                    dispatch       <= D_IDLE;
                end
                D_COPY: begin
                    pair_wr_valid  <= 1'b1;
                    pair_wr_commit <= dispatch_left == 3'd1;
                    dispatch_left  <= dispatch_left - 3'd1;
                    if (dispatch_left == 3'd1) begin
                        dispatch <= D_IDLE;
                    end
                end
                D_DROP: begin
                    dispatch_left <= dispatch_left - 3'd1;
                    if (dispatch_left == 3'd1) begin
                        dispatch <= D_IDLE;
                    end
                end
                default: begin
                    dispatch <= D_IDLE;
                end
            endcase

            // pair unit packets, dropped whole during a drain when there is no room
            if (pkt_start || pkt_drop_start) begin
                pkt_active   <= 1'b1;
                pkt_dropping <= pkt_drop_start;
                pkt_pair     <= pkt_word[31];
            end
            if (pkt_take && pkt_last) begin
                pkt_active <= 1'b0;
            end
            if (pkt_write) begin
                pair_wr_valid  <= 1'b1;
                pair_wr_commit <= pkt_last;
            end
        end
    end

    // joined CDP, its first two words at the start and its last two a cycle later
    logic join_head_load;
    logic join_head_clk;
    logic join_tail_load;
    logic join_tail_clk;

    // the gate enables take no term decoded from the receive FIFO's read multiplexer,
    // whose words come from clk_rxd, so they open on every look at a head
    assign join_head_load = !srst_n || (head_look && !join_valid);
    assign join_tail_load = !srst_n || (dispatch == D_JOIN);

    clock_gate u_join_head_gate (
        .clk     (clk),
        .en      (join_head_load),
        .test_en (scan_en),
        .gclk    (join_head_clk)
    );

    clock_gate u_join_tail_gate (
        .clk     (clk),
        .en      (join_tail_load),
        .test_en (scan_en),
        .gclk    (join_tail_clk)
    );

    always_ff @(posedge join_head_clk) begin
        if (!srst_n) begin
            join_cdp[78:38] <= 41'd0;
            join_cdp[5:0]   <= 6'd0;
        end else begin
            join_cdp[78:63] <= rxd_word1[31:16];
            join_cdp[62:54] <= rxd_word0[14:6];
            join_cdp[53:38] <= rxd_word1[15:0];
            join_cdp[5:0]   <= rxd_word0[5:0];
        end
    end

    always_ff @(posedge join_tail_clk) begin
        if (!srst_n) begin
            join_cdp[37:6] <= 32'd0;
        end else begin
            join_cdp[37:6] <= rxd_word0;
        end
    end

    // pair FIFO word
    // the unused bits of a copy go in as zero (CDP W3, true pair W4 and W5), and so does the
    // received CRC, since the lane puts its own in the last word
    logic pair_word_load;
    logic pair_word_clk;

    assign copy_blank = (dispatch_left == 3'd1) || (copy_pair && dispatch_left == 3'd2);

    assign pair_word_load = !srst_n || head_look || (dispatch == D_COPY) || pkt_write;

    clock_gate u_pair_word_gate (
        .clk     (clk),
        .en      (pair_word_load),
        .test_en (scan_en),
        .gclk    (pair_word_clk)
    );

    always_ff @(posedge pair_word_clk) begin
        if (!srst_n) begin
            pair_wr_word <= 32'd0;
        end else if (pkt_write) begin
            pair_wr_word <= pkt_start ? {pkt_word[31], tx_time[6:0], pkt_word[23:0]} : pkt_word;
        end else if (dispatch == D_COPY) begin
            pair_wr_word <= copy_blank ? 32'd0 : rxd_word0;
        end else begin
            pair_wr_word <= {head_pair, tx_time[6:0], rxd_word0[23:0]};
        end
    end

    // the pair unit's packets count at their commit, and a drop of one when its last word is taken
    assign own_commit = pair_wr_valid & pair_wr_commit & ~copy_end;

    // a join whose packet ends in this cycle is still in the receive FIFO and is flushed there,
    // and a true pair in the write port is a join whose outcome is not yet counted
    assign reset_join = {1'b0, join_valid & ~join_end} + {1'b0, own_commit & pkt_pair};

    assign idle = ~own_full & ~fwd_full & ~coin_second & ~coin_wr_valid & (dispatch == D_IDLE)
                & ~join_valid & ~pkt_active & ~pair_wr_valid;

endmodule
