module pair_unit (
    input  logic         clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         por_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         srst_n,
    input  logic         scan_en,

    input  logic         mrec_valid,
    input  logic [1:0]   mrec_kind,
    input  logic [8:0]   mrec_slot,
    input  logic         mrec_claimed,
    input  logic [8:0]   mrec_partner_node,
    input  logic [15:0]  mrec_partner_time,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [78:0]  mrec_cdp,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [2:0]   mrec_free,

    input  logic         wrec_valid,
    output logic         wrec_ready,
    input  logic         wrec_kind,
    input  logic         wrec_drain,
    input  logic [8:0]   wrec_slot,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  wrec_word,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic [511:0] owned,

    output logic         prd_req,
    output logic [8:0]   prd_slot,
    input  logic         prd_ack,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  prd_word,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic         pend_en,
    output logic         pend_we,
    output logic [8:0]   pend_addr,
    output logic [63:0]  pend_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  pend_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic         pkt_valid,
    input  logic         pkt_ready,
    output logic [31:0]  pkt_word,
    output logic         pkt_last,

    input  logic [15:0]  time_wide,
    input  logic         timeout_waiting,
    output logic [9:0]   holders,
    output logic         idle,
    output logic         close_counted,
    output logic [3:0]   reset_joins,

    output logic         cnt_single,
    output logic         cnt_sender,
    output logic         cnt_joined,
    output logic         cnt_timeout,
    output logic         cnt_drained,
    output logic         cnt_crossed,
    output logic         cnt_duplicate,

    input  logic [8:0]   cfg_node,
    input  logic [5:0]   cfg_hold_timeout
);

    localparam logic [2:0] KIND_SENDER = 3'd0;
    localparam logic [2:0] KIND_HOLDER = 3'd1;
    localparam logic [2:0] KIND_JOIN = 3'd2;
    localparam logic [2:0] KIND_TIMEOUT = 3'd3;
    localparam logic [2:0] KIND_CLOSE = 3'd4;

    localparam logic [1:0] ROLE_NONE = 2'd0;
    localparam logic [1:0] ROLE_SENDER = 2'd1;
    localparam logic [1:0] ROLE_HOLDER = 2'd2;
    localparam logic [1:0] ROLE_TIMED_OUT = 2'd3;

    typedef enum logic [2:0] {
        ST_IDLE,
        ST_HISTORY,
        ST_PENDING,
        ST_DECIDE,
        ST_JOIN,
        ST_SEND
    } state_t;

    state_t      state;

    // match records, handled in order
    // data holds the partner's node and time, or the cdp fields below its destination time
    localparam int DEPTH = 8;

    logic [1:0]  match_kind [DEPTH];
    logic        match_claimed [DEPTH];
    logic [8:0]  match_slot [DEPTH];
    logic [62:0] match_data [DEPTH];
    logic [6:0]  match_stamp [DEPTH];
    logic [7:0]  match_valid;
    logic [2:0]  write_index;
    logic [2:0]  read_index;
    logic [3:0]  count;

    // walker records have two places of their own and go ahead of the match records, except
    // those of their own slot that entered before them, so that no time-out or close waits
    // behind a burst of matches
    logic        walker_close [2];
    logic        walker_owned [2];
    logic        walker_drain [2];
    logic [8:0]  walker_slot [2];
    logic [63:0] walker_word [2];
    logic [7:0]  walker_after [2];
    logic        walker_write;
    logic        walker_read;
    logic [1:0]  walker_count;

    logic        wrec_taken;
    logic        dequeue;
    logic        use_walker;
    logic        walker_first;
    logic        current_walker;
    logic        match_dequeue;
    logic        walker_dequeue;
    logic [3:0]  count_next;
    logic [3:0]  free_next;
    logic [7:0]  dequeue_mask;
    logic [7:0]  insert_mask;
    logic [7:0]  same_slot;

    assign wrec_ready = walker_count != 2'd2;
    assign wrec_taken = wrec_valid && wrec_ready;
    assign match_dequeue = dequeue && !use_walker;
    assign walker_dequeue = dequeue && use_walker;
    assign count_next = count + {3'd0, mrec_valid} - {3'd0, match_dequeue};
    assign free_next = 4'd8 - count_next;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            dequeue_mask[i] = match_dequeue && read_index == 3'(i);
            insert_mask[i] = mrec_valid && write_index == 3'(i);
            same_slot[i] = ((match_valid[i] && !dequeue_mask[i]) || insert_mask[i])
                           && (insert_mask[i] ? mrec_slot : match_slot[i]) == wrec_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            write_index <= 3'd0;
            read_index <= 3'd0;
            count <= 4'd0;
            mrec_free <= 3'd7;
            match_valid <= 8'd0;
            walker_write <= 1'b0;
            walker_read <= 1'b0;
            walker_count <= 2'd0;
            current_walker <= 1'b0;
        end else begin
            write_index <= write_index + {2'd0, mrec_valid};
            read_index <= read_index + {2'd0, match_dequeue};
            count <= count_next;
            // the free count reads at most seven on its three bits
            mrec_free <= free_next[3] ? 3'd7 : free_next[2:0];
            match_valid <= (match_valid & ~dequeue_mask) | insert_mask;

            walker_write <= walker_write ^ wrec_taken;
            walker_read <= walker_read ^ walker_dequeue;
            walker_count <= walker_count + {1'b0, wrec_taken} - {1'b0, walker_dequeue};

            if (state == ST_IDLE) begin
                current_walker <= walker_first;
            end
        end
    end

    // record places, a gate for each
    // the stamp is the core time at entry, so that the time-out is decided by the ages at which
    // the event was matched and joined, whenever the records are handled
    for (genvar i = 0; i < DEPTH; i++) begin : match_place
        logic        match_clk;
        logic [1:0]  kind;
        logic        claimed;
        logic [8:0]  slot;
        logic [62:0] data;
        logic [6:0]  stamp;

        clock_gate u_match_gate (
            .clk     (clk),
            .en      (insert_mask[i]),
            .test_en (scan_en),
            .gclk    (match_clk)
        );

        always_ff @(posedge match_clk) begin
            kind <= mrec_kind;
            claimed <= mrec_claimed;
            slot <= mrec_slot;
            stamp <= time_wide[6:0];
            if (mrec_kind == KIND_JOIN[1:0]) begin
                data <= mrec_cdp[62:0];
            end else begin
                data <= {mrec_partner_node, mrec_partner_time, 38'd0};
            end
        end

        assign match_kind[i] = kind;
        assign match_claimed[i] = claimed;
        assign match_slot[i] = slot;
        assign match_data[i] = data;
        assign match_stamp[i] = stamp;
    end

    for (genvar j = 0; j < 2; j++) begin : walker_place
        logic        walker_load;
        logic        walker_clk;
        logic        after_load;
        logic        after_clk;
        logic        close;
        logic        owned_bit;
        logic        drain;
        logic [8:0]  slot;
        logic [63:0] word;
        logic [7:0]  after;

        assign walker_load = wrec_taken && walker_write == 1'(j);

        clock_gate u_walker_gate (
            .clk     (clk),
            .en      (walker_load),
            .test_en (scan_en),
            .gclk    (walker_clk)
        );

        always_ff @(posedge walker_clk) begin
            close <= wrec_kind;
            owned_bit <= owned[wrec_slot];
            drain <= wrec_drain;
            slot <= wrec_slot;
            word <= wrec_word;
        end

        // the mask only clears bits, so it needs the clock only while a bit is set
        assign after_load = walker_load || after != 8'd0 || !srst_n;

        clock_gate u_after_gate (
            .clk     (clk),
            .en      (after_load),
            .test_en (scan_en),
            .gclk    (after_clk)
        );

        always_ff @(posedge after_clk) begin
            if (!srst_n) begin
                after <= 8'd0;
            end else if (walker_load) begin
                after <= same_slot;
            end else begin
                after <= after & ~dequeue_mask;
            end
        end

        assign walker_close[j] = close;
        assign walker_owned[j] = owned_bit;
        assign walker_drain[j] = drain;
        assign walker_slot[j] = slot;
        assign walker_word[j] = word;
        assign walker_after[j] = after;
    end

    // head record, chosen at dispatch and held until it is done
    logic [2:0]  head_kind;
    logic        head_flag;
    logic [8:0]  head_slot;
    logic [62:0] head_data;
    logic [6:0]  head_stamp;
    logic        head_owned;
    logic [63:0] record_word;

    assign walker_first = walker_count != 2'd0 && walker_after[walker_read] == 8'd0;
    assign use_walker = (state == ST_IDLE) ? walker_first : current_walker;

    // a walker record keeps the match state of its slot from its entry, which is final by
    // then, so the close of an unowned event is counted at its dispatch
    logic        close_unowned;

    assign close_unowned = state == ST_IDLE && walker_first && walker_close[walker_read]
                           && !walker_owned[walker_read];

    always_comb begin
        if (use_walker) begin
            head_kind = walker_close[walker_read] ? KIND_CLOSE : KIND_TIMEOUT;
            head_flag = walker_drain[walker_read];
            head_slot = walker_slot[walker_read];
            head_data = 63'd0;
            head_stamp = 7'd0;
        end else begin
            head_kind = {1'b0, match_kind[read_index]};
            head_flag = match_claimed[read_index];
            head_slot = match_slot[read_index];
            head_data = match_data[read_index];
            head_stamp = match_stamp[read_index];
        end
    end

    assign head_owned = walker_owned[walker_read];
    assign record_word = walker_word[walker_read];

    // pending word, captured next to the macro
    logic [34:0] pend_capture;
    logic [1:0]  pend_role;
    logic        pend_joined;
    logic [24:0] pend_partner;
    logic [6:0]  pend_stamp;

    // the macro's output changes only after an access, so the capture is clocked only then
    logic        pend_access;
    logic        pend_capture_clk;

    always_ff @(posedge clk) begin
        pend_access <= pend_en;
    end

    clock_gate u_pend_capture_gate (
        .clk     (clk),
        .en      (pend_access),
        .test_en (scan_en),
        .gclk    (pend_capture_clk)
    );

    always_ff @(posedge pend_capture_clk) begin
        pend_capture <= pend_rdata[63:29];
    end

    assign pend_role = pend_capture[34:33];
    assign pend_joined = pend_capture[32];
    assign pend_partner = pend_capture[31:7];
    assign pend_stamp = pend_capture[6:0];

    // own event: from the time-out record or from the history read
    logic        own_from_record;
    logic [15:0] own_time;
    logic [15:0] own_energy;
    logic [7:0]  own_x;
    logic [7:0]  own_y;
    logic [63:0] own_word;
    logic [15:0] own_birth;
    logic [15:0] own_elapsed;
    logic [5:0]  own_age;

    assign own_from_record = head_kind == KIND_TIMEOUT;
    assign own_word = own_from_record ? record_word : prd_word;
    assign own_time = own_word[63:48];
    assign own_energy = own_word[47:32];
    assign own_x = own_word[31:24];
    assign own_y = own_word[23:16];
    assign own_birth = {own_word[8:0], own_word[9], own_word[15:10]};
    assign own_elapsed = time_wide - own_birth;
    assign own_age = own_elapsed[15:6] != 10'd0 ? 6'd63 : own_elapsed[5:0];

    // ages of the event at the holder's match and at this record's entry, exact on 7 bits
    // because both records entered while the event was live
    logic [6:0]  holder_age;
    logic [6:0]  entry_age;
    logic        holder_early;
    logic        entry_late;

    assign holder_age = pend_stamp - own_birth[6:0];
    assign entry_age = head_stamp - own_birth[6:0];
    assign holder_early = holder_age < {1'b0, cfg_hold_timeout};
    assign entry_late = entry_age >= {1'b0, cfg_hold_timeout};

    // crossing rule: own event earlier than the cdp's source, lower node on equal times
    logic [15:0] time_difference;
    logic        own_earlier;

    assign time_difference = own_time - head_data[53:38];
    assign own_earlier = time_difference[15] || (time_difference == 16'd0 && cfg_node < head_data[62:54]);

    // record handling
    logic [2:0]  word_index;
    logic        send_pair;

    logic        dispatch;
    logic        first_write;
    logic        first_read;
    logic        timeout_fires;
    logic        join_duplicate;
    logic        join_partner;
    logic        join_timed_out;
    logic [1:0]  join_role;
    logic        join_takes;
    logic        packet_done;

    assign dispatch = state == ST_IDLE && (walker_first || count != 4'd0);
    assign first_write = dispatch && (head_kind == KIND_SENDER || head_kind == KIND_HOLDER
                                      || (head_kind == KIND_JOIN && head_flag));
    assign first_read = dispatch && !first_write && head_kind != KIND_HOLDER && !close_unowned;
    assign timeout_fires = state == ST_DECIDE && head_kind == KIND_TIMEOUT && head_owned
                           && pend_role == ROLE_HOLDER && !pend_joined && holder_early;
    assign join_duplicate = pend_joined;

    // an event with a role joins only its own partner's cdp, so a cdp from a node whose
    // match came second can never pair the event twice
    // a holder matched before the time-out age had timed out at that age, so a cdp that enters
    // later meets a timed-out event, whether or not the time-out record has been handled
    assign join_partner = pend_partner == head_data[62:38];
    assign join_timed_out = pend_role == ROLE_HOLDER && holder_early && entry_late;
    assign join_role = join_timed_out ? ROLE_TIMED_OUT : pend_role;
    assign join_takes = state == ST_JOIN && !join_duplicate
                        && (join_role == ROLE_NONE || (join_partner && (join_role == ROLE_HOLDER || own_earlier)));
    assign packet_done = state == ST_SEND && pkt_ready && pkt_last;

    assign dequeue = (dispatch && (head_kind == KIND_HOLDER || close_unowned))
                     || (state == ST_DECIDE && !timeout_fires)
                     || (state == ST_JOIN && !join_takes)
                     || packet_done;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            state <= ST_IDLE;
            word_index <= 3'd0;
            send_pair <= 1'b0;
        end else begin
            case (state)
                ST_IDLE: begin
                    if (dispatch) begin
                        if (head_kind == KIND_SENDER || head_kind == KIND_JOIN) begin
                            state <= ST_HISTORY;
                        end else if (head_kind != KIND_HOLDER && !close_unowned) begin
                            state <= ST_PENDING;
                        end
                    end
                end
                ST_HISTORY: begin
                    if (prd_ack) begin
                        send_pair <= head_kind == KIND_JOIN;
                        if (head_kind == KIND_JOIN && !head_flag) begin
                            state <= ST_JOIN;
                        end else begin
                            state <= ST_SEND;
                        end
                    end
                end
                ST_PENDING: begin
                    state <= ST_DECIDE;
                end
                ST_DECIDE: begin
                    send_pair <= 1'b0;
                    if (timeout_fires) begin
                        state <= ST_SEND;
                    end else begin
                        state <= ST_IDLE;
                    end
                end
                ST_JOIN: begin
                    if (join_takes) begin
                        state <= ST_SEND;
                    end else begin
                        state <= ST_IDLE;
                    end
                end
                default: begin
                    if (pkt_ready) begin
                        if (pkt_last) begin
                            state <= ST_IDLE;
                            word_index <= 3'd0;
                        end else begin
                            word_index <= word_index + 3'd1;
                        end
                    end
                end
            endcase
        end
    end

    // pending-pair macro
    logic [1:0]  write_role;
    logic        write_joined;
    logic [24:0] write_partner;
    logic [6:0]  write_stamp;

    always_comb begin
        if (state == ST_IDLE) begin
            write_joined = head_kind == KIND_JOIN;
            write_partner = head_data[62:38];
            write_stamp = head_stamp;
            if (head_kind == KIND_SENDER) begin
                write_role = ROLE_SENDER;
            end else if (head_kind == KIND_HOLDER) begin
                write_role = ROLE_HOLDER;
            end else begin
                write_role = ROLE_NONE;
            end
        end else if (state == ST_JOIN) begin
            write_role = pend_role;
            write_joined = 1'b1;
            write_partner = pend_partner;
            write_stamp = pend_stamp;
        end else begin
            write_role = ROLE_TIMED_OUT;
            write_joined = pend_joined;
            write_partner = pend_partner;
            write_stamp = pend_stamp;
        end
    end

    assign pend_en = first_write || first_read || timeout_fires || join_takes;
    assign pend_we = first_write || timeout_fires || join_takes;
    assign pend_addr = head_slot;
    assign pend_wdata = {write_role, write_joined, write_partner, write_stamp, 29'd0};

    // history read
    assign prd_req = dispatch && (head_kind == KIND_SENDER || head_kind == KIND_JOIN);
    assign prd_slot = head_slot;

    // packets in pair-fifo format, stamp left for the forwarding unit
    logic [8:0]  destination_node;
    logic [15:0] destination_time;
    logic [5:0]  pair_age;
    logic [5:0]  packet_age;

    assign destination_node = own_from_record ? pend_partner[24:16] : head_data[62:54];
    assign destination_time = own_from_record ? pend_partner[15:0] : head_data[53:38];
    assign pair_age = own_age > head_data[5:0] ? own_age : head_data[5:0];

    // the age is taken a cycle before the first word leaves, off the word path, and follows
    // the time base while that word waits for the port, saturating at 63
    always_ff @(posedge clk) begin
        if (state != ST_SEND || word_index == 3'd0) begin
            packet_age <= head_kind == KIND_JOIN ? pair_age : own_age;
        end
    end

    always_comb begin
        pkt_word = 32'd0;
        if (send_pair) begin
            case (word_index)
                3'd0: pkt_word = {1'b1, 7'd0, cfg_node, head_data[62:54], packet_age};
                3'd1: pkt_word = {own_time, head_data[53:38]};
                3'd2: pkt_word = {own_energy, own_x, own_y};
                3'd3: pkt_word = {head_data[37:22], head_data[21:14], head_data[13:6]};
                default: pkt_word = 32'd0;
            endcase
        end else begin
            case (word_index)
                3'd0: pkt_word = {1'b0, 7'd0, destination_node, cfg_node, packet_age};
                3'd1: pkt_word = {destination_time, own_time};
                3'd2: pkt_word = {own_energy, own_x, own_y};
                default: pkt_word = 32'd0;
            endcase
        end
    end

    assign pkt_valid = state == ST_SEND;
    assign pkt_last = send_pair ? word_index == 3'd5 : word_index == 3'd3;

    // holder entries
    logic        holder_up;
    logic        holder_down;
    logic        close_owned;
    logic        close_holding;

    assign close_owned = state == ST_DECIDE && head_kind == KIND_CLOSE && head_owned;
    assign close_holding = close_owned && pend_role == ROLE_HOLDER && !pend_joined;
    assign holder_up = dispatch && head_kind == KIND_HOLDER;
    assign holder_down = timeout_fires || (join_takes && pend_role == ROLE_HOLDER) || close_holding;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            holders <= 10'd0;
        end else if (holder_up && !holder_down) begin
            holders <= holders + 10'd1;
        end else if (holder_down && !holder_up) begin
            holders <= holders - 10'd1;
        end
    end

    // outcomes and pair counts
    logic        close_free;

    assign close_free = close_unowned || (state == ST_DECIDE && head_kind == KIND_CLOSE
                                          && (!head_owned || (pend_role == ROLE_NONE && !pend_joined)));

    assign cnt_single = close_free && !head_flag;
    assign cnt_drained = (close_free || close_holding) && head_flag;
    assign cnt_sender = close_owned && pend_role == ROLE_SENDER;
    assign cnt_joined = close_owned && (pend_role == ROLE_NONE || pend_role == ROLE_HOLDER) && pend_joined;
    assign cnt_timeout = (close_owned && pend_role == ROLE_TIMED_OUT) || (close_holding && !head_flag);
    assign cnt_crossed = state == ST_JOIN && !join_duplicate && !join_takes;
    assign cnt_duplicate = state == ST_JOIN && join_duplicate;

    assign idle = count == 4'd0 && walker_count == 2'd0 && state == ST_IDLE && !timeout_waiting;

    // the close counted in this cycle, for the history's count of events without an outcome
    assign close_counted = walker_dequeue && walker_close[walker_read];

    // join records that a core reset discards before their outcome is counted, less the one
    // that counts in this cycle. The true pair of a join counts at its commit in ring_fwd, so a
    // join handing over its last word is still held here.
    logic [7:0]  join_held;

    always_comb begin
        reset_joins = 4'd0;
        for (int i = 0; i < DEPTH; i++) begin
            join_held[i] = match_valid[i] && !(dequeue_mask[i] && !packet_done) && match_kind[i] == KIND_JOIN[1:0];
            reset_joins = reset_joins + {3'd0, join_held[i]};
        end
    end

endmodule
