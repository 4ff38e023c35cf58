module match_engine (
    input  logic         clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         por_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         srst_n,
    input  logic         scan_en,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  rxu_word0,
    input  logic [31:0]  rxu_word1,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [6:0]   rxu_avail,
    output logic [1:0]   rxu_pop,
    output logic         rxu_end,

    input  logic         join_valid,
    output logic         join_ready,
    input  logic [78:0]  join_cdp,

    output logic         lk_valid,
    output logic [8:0]   lk_even_addr,
    output logic [8:0]   lk_odd_addr,
    input  logic [15:0]  lk_even_word,
    input  logic [15:0]  lk_odd_word,

    input  logic [511:0] owned,
    output logic         tag_valid,
    output logic [8:0]   tag_slot,

    output logic         mrec_valid,
    output logic [1:0]   mrec_kind,
    output logic [8:0]   mrec_slot,
    output logic         mrec_claimed,
    output logic [8:0]   mrec_partner_node,
    output logic [15:0]  mrec_partner_time,
    output logic [78:0]  mrec_cdp,
    input  logic [2:0]   mrec_free,

    output logic         fwd_valid,
    output logic         fwd_look,
    output logic [31:0]  fwd_w0,
    output logic [31:0]  fwd_w1,

    input  logic         lookup_enable,
    output logic         idle,
    output logic [1:0]   reset_joins,

    output logic         cnt_lookup,
    output logic         cnt_match,
    output logic         cnt_multiple,
    output logic         cnt_busy,
    output logic         cnt_returned,
    output logic         cnt_no_event,

    input  logic [8:0]   cfg_node,
    input  logic [5:0]   cfg_fov_min,
    input  logic [5:0]   cfg_fov_max,
    input  logic [5:0]   cfg_hops,
    input  logic [5:0]   cfg_window
);

    localparam logic [7:0] TYPE_COINCIDENCE = 8'h1C;
    localparam logic [7:0] TYPE_CDP = 8'h7C;
    localparam logic [7:0] TYPE_PAIR = 8'h9C;

    localparam logic [1:0] KIND_SENDER = 2'd0;
    localparam logic [1:0] KIND_HOLDER = 2'd1;
    localparam logic [1:0] KIND_JOIN = 2'd2;

    logic        e0_valid;
    logic        e0_join;
    logic [15:0] e0_time;
    logic [8:0]  e0_node;
    logic [5:0]  e0_hops;
    logic [5:0]  e0_age;

    logic        e1_valid;
    logic        e1_join;
    logic        e1_look;
    logic        e1_forward;
    logic        e1_returned;
    logic        e1_low_odd;
    logic [5:0]  e1_offset;
    logic [15:0] e1_time;
    logic [8:0]  e1_node;
    logic [5:0]  e1_hops;
    logic [5:0]  e1_age;

    logic        e2_valid;
    logic        e2_join;
    logic        e2_look;
    logic        e2_forward;
    logic        e2_low_even;
    logic [7:0]  e2_even_base;
    logic [7:0]  e2_odd_base;
    logic [15:0] e2_time;
    logic [8:0]  e2_node;

    logic        e3_valid;
    logic        e3_record;
    logic        e3_tag;
    logic [1:0]  e3_kind;
    logic [8:0]  e3_slot;
    logic        e3_claimed;
    logic [15:0] e3_time;
    logic [8:0]  e3_node;
    logic        e3_lookup;
    logic        e3_match;
    logic        e3_multiple;
    logic        e3_busy;
    logic        e3_no_event;

    logic [78:0] join_hold;
    logic [1:0]  skip_pairs;

    // intake
    logic [7:0]  head_type;
    logic        head_ready;
    logic        take_join;
    logic        take_coincidence;
    logic        take_other;
    logic        join_in_flight;

    assign head_type = rxu_word0[31:24];

    // the join fields wait in one register until E4, so a join waits only for the one ahead
    assign join_in_flight = (e0_valid && e0_join) || (e1_valid && e1_join) || (e2_valid && e2_join);
    assign join_ready = !join_in_flight;
    assign take_join = join_valid && join_ready;

    assign head_ready = lookup_enable && rxu_avail >= 7'd2 && !join_valid;
    assign take_coincidence = head_ready && skip_pairs == 2'd0 && head_type == TYPE_COINCIDENCE;
    assign take_other = head_ready && (skip_pairs != 2'd0 || head_type != TYPE_COINCIDENCE);
    assign rxu_pop = (take_coincidence || take_other) ? 2'd2 : 2'd0;

    // packets of other types are passed over two words at a time
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            skip_pairs <= 2'd0;
        end else if (take_other) begin
            if (skip_pairs != 2'd0) begin
                skip_pairs <= skip_pairs - 2'd1;
            end else if (head_type == TYPE_CDP) begin
                skip_pairs <= 2'd1;
            end else if (head_type == TYPE_PAIR) begin
                skip_pairs <= 2'd2;
            end
        end
    end

    // a packet leaves the receive FIFO a cycle after its last pop
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            rxu_end <= 1'b0;
        end else begin
            rxu_end <= take_coincidence || (take_other && skip_pairs == 2'd1)
                || (take_other && skip_pairs == 2'd0 && head_type != TYPE_CDP && head_type != TYPE_PAIR);
        end
    end

    // E0
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            e0_valid <= 1'b0;
            e0_join <= 1'b0;
        end else begin
            e0_valid <= take_join || take_coincidence;
            e0_join <= take_join;
        end
    end

    // a join and a coincidence are never taken together
    logic        join_hold_clk;
    logic        e0_time_clk;
    logic        e0_packet_clk;

    clock_gate u_join_hold_gate (
        .clk     (clk),
        .en      (take_join),
        .test_en (scan_en),
        .gclk    (join_hold_clk)
    );

    always_ff @(posedge join_hold_clk) begin
        join_hold <= join_cdp;
    end

    // the entry gates open on every look at a head, because the packet type comes
    // from the receive FIFO's read multiplexer over clk_rxu storage
    clock_gate u_e0_time_gate (
        .clk     (clk),
        .en      (take_join || head_ready),
        .test_en (scan_en),
        .gclk    (e0_time_clk)
    );

    always_ff @(posedge e0_time_clk) begin
        if (take_join) begin
            e0_time <= join_cdp[78:63];
        end else begin
            e0_time <= rxu_word1[31:16];
        end
    end

    clock_gate u_e0_packet_gate (
        .clk     (clk),
        .en      (head_ready),
        .test_en (scan_en),
        .gclk    (e0_packet_clk)
    );

    always_ff @(posedge e0_packet_clk) begin
        e0_node <= rxu_word0[23:15];
        e0_hops <= rxu_word0[14:9];
        e0_age <= rxu_word0[8:3];
    end

    // self, forwarding and field of view
    logic        self;
    logic [7:0]  distance;
    logic        in_view;
    logic        look;

    assign self = !e0_join && e0_node == cfg_node;
    assign distance = {2'b00, cfg_hops} + 8'd1 - {2'b00, e0_hops};
    assign in_view = !distance[7] && distance >= {2'b00, cfg_fov_min} && distance <= {2'b00, cfg_fov_max};
    assign look = e0_valid && (e0_join || (!self && in_view));

    // bins of time - 32 and time + 32, one even and one odd
    logic [9:0]  bin;
    logic        low_odd;

    assign bin = e0_time[15:6];
    assign low_odd = !(e0_time[5] ^ bin[0]);
    assign lk_valid = look;
    assign lk_even_addr = (e0_time[5] && bin[0]) ? bin[9:1] + 9'd1 : bin[9:1];
    assign lk_odd_addr = (!e0_time[5] && !bin[0]) ? bin[9:1] - 9'd1 : bin[9:1];

    // E1
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            e1_valid <= 1'b0;
            e1_join <= 1'b0;
            e1_look <= 1'b0;
            e1_forward <= 1'b0;
            e1_returned <= 1'b0;
        end else begin
            e1_valid <= e0_valid;
            e1_join <= e0_join;
            e1_look <= look;
            e1_forward <= e0_valid && !e0_join && !self && e0_hops > 6'd1;
            e1_returned <= e0_valid && self;
        end
    end

    // stage data is read only with its valid, so each stage is clocked only by the valid it takes
    logic        e1_clk;

    clock_gate u_e1_gate (
        .clk     (clk),
        .en      (e0_valid),
        .test_en (scan_en),
        .gclk    (e1_clk)
    );

    always_ff @(posedge e1_clk) begin
        e1_low_odd <= low_odd;
        e1_offset <= {!e0_time[5], e0_time[4:0]};
        e1_time <= e0_time;
        e1_node <= e0_node;
        e1_hops <= e0_hops - 6'd1;
        e1_age <= e0_age;
    end

    assign fwd_valid = e1_forward;
    assign fwd_look = e1_look;
    assign fwd_w0 = {TYPE_COINCIDENCE, e1_node, e1_hops, e1_age, 3'b000};
    assign fwd_w1 = {e1_time, 16'd0};
    assign cnt_returned = e1_returned;

    // own time less packet time is fine time plus a base per bank
    logic [7:0]  low_base;
    logic [7:0]  high_base;

    assign low_base = 8'd224 - {2'b00, e1_offset};
    assign high_base = 8'd32 - {2'b00, e1_offset};

    // E2
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            e2_valid <= 1'b0;
            e2_join <= 1'b0;
            e2_look <= 1'b0;
            e2_forward <= 1'b0;
        end else begin
            e2_valid <= e1_valid;
            e2_join <= e1_join;
            e2_look <= e1_look;
            e2_forward <= e1_forward;
        end
    end

    logic        e2_clk;

    clock_gate u_e2_gate (
        .clk     (clk),
        .en      (e1_valid),
        .test_en (scan_en),
        .gclk    (e2_clk)
    );

    always_ff @(posedge e2_clk) begin
        e2_low_even <= !e1_low_odd;
        e2_even_base <= e1_low_odd ? high_base : low_base;
        e2_odd_base <= e1_low_odd ? low_base : high_base;
        e2_time <= e1_time;
        e2_node <= e1_node;
    end

    // compare
    logic signed [7:0] window;
    logic signed [7:0] even_distance;
    logic signed [7:0] odd_distance;
    logic signed [8:0] distance_sum;
    logic              even_candidate;
    logic              odd_candidate;

    assign window = e2_join ? 8'sd0 : {2'b00, cfg_window};
    assign even_distance = {2'b00, lk_even_word[5:0]} + e2_even_base;
    assign odd_distance = {2'b00, lk_odd_word[5:0]} + e2_odd_base;
    assign distance_sum = 9'(even_distance) + 9'(odd_distance);

    assign even_candidate = e2_look && lk_even_word[15] && even_distance <= window && even_distance >= -window;
    assign odd_candidate = e2_look && lk_odd_word[15] && odd_distance <= window && odd_distance >= -window;

    // nearest, the earlier on a tie
    logic        pick_even;
    logic        found;
    logic [8:0]  even_slot;
    logic [8:0]  odd_slot;
    logic [8:0]  pick_slot;
    logic signed [7:0] pick_distance;

    assign pick_even = even_candidate && (!odd_candidate || (e2_low_even ^ (distance_sum < 0)));
    assign found = even_candidate || odd_candidate;
    assign even_slot = lk_even_word[14:6];
    assign odd_slot = lk_odd_word[14:6];
    assign pick_slot = pick_even ? even_slot : odd_slot;
    assign pick_distance = pick_even ? even_distance : odd_distance;

    // match state, with the tag landing at this cycle's edge
    logic        even_owned;
    logic        odd_owned;
    logic        pick_owned;

    assign even_owned = owned[even_slot] || (e3_tag && e3_slot == even_slot);
    assign odd_owned = owned[odd_slot] || (e3_tag && e3_slot == odd_slot);
    assign pick_owned = pick_even ? even_owned : odd_owned;

    // role and tag decision
    // a first match or join without a place in the pair queue counts busy and changes nothing
    logic        room;
    logic        first;
    logic        earlier;
    logic        wanted;
    logic        record;
    logic        tag;

    assign room = mrec_free > {2'b00, e3_record};
    assign first = found && !pick_owned;
    assign earlier = pick_distance < 0 || (pick_distance == 0 && cfg_node < e2_node);
    assign wanted = e2_join ? found : first;
    assign record = wanted && room;
    assign tag = first && room;

    // E3
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            e3_valid <= 1'b0;
            e3_record <= 1'b0;
            e3_tag <= 1'b0;
            e3_lookup <= 1'b0;
            e3_match <= 1'b0;
            e3_multiple <= 1'b0;
            e3_busy <= 1'b0;
            e3_no_event <= 1'b0;
        end else begin
            e3_valid <= e2_valid;
            e3_record <= record;
            e3_tag <= tag;
            // the lookup of a forwarded packet is counted with its forwarding outcome
            e3_lookup <= e2_look && !e2_join && !e2_forward;
            e3_match <= !e2_join && first && room;
            e3_multiple <= !e2_join && found && pick_owned;
            e3_busy <= wanted && !room;
            e3_no_event <= e2_look && e2_join && !found;
        end
    end

    logic        e3_clk;

    clock_gate u_e3_gate (
        .clk     (clk),
        .en      (e2_valid),
        .test_en (scan_en),
        .gclk    (e3_clk)
    );

    always_ff @(posedge e3_clk) begin
        e3_slot <= pick_slot;
        e3_claimed <= !pick_owned;
        e3_time <= e2_time;
        e3_node <= e2_node;
        if (e2_join) begin
            e3_kind <= KIND_JOIN;
        end else if (earlier) begin
            e3_kind <= KIND_SENDER;
        end else begin
            e3_kind <= KIND_HOLDER;
        end
    end

    // E4
    assign tag_valid = e3_tag;
    assign tag_slot = e3_slot;
    assign mrec_valid = e3_record;
    assign mrec_kind = e3_kind;
    assign mrec_slot = e3_slot;
    assign mrec_claimed = e3_claimed;
    assign mrec_partner_node = e3_node;
    assign mrec_partner_time = e3_time;
    assign mrec_cdp = join_hold;

    assign cnt_lookup = e3_lookup;
    assign cnt_match = e3_match;
    assign cnt_multiple = e3_multiple;
    assign cnt_busy = e3_busy;
    assign cnt_no_event = e3_no_event;

    assign idle = !(e0_valid || e1_valid || e2_valid || e3_valid);

    // joins that a core reset discards before their outcome is counted, one in E0 to E2 and
    // one whose record enters the pair queue at this edge
    assign reset_joins = {1'b0, join_in_flight} + {1'b0, e3_record && e3_kind == KIND_JOIN};

endmodule
