module ring_rx #(
    parameter bit STOP_INFO = 1'b1,
    parameter int AW = 6
) (
    input  logic             clk,
    input  logic             por_n,
    input  logic             srst_n,
    input  logic             arst_n,
    input  logic             scan_en,
    input  logic [31:0]      rx_data,
    input  logic [3:0]       rx_k,
    output logic [(1<<AW)-1:0][31:0] fifo_words,
    output logic [AW-1:0]    commit_gray,
    input  logic [AW-1:0]    rd_gray,
    output logic             hold,
    output logic             relay_req,
    output logic             relay_stop,
    output logic [8:0]       relay_stop_node,
    output logic [5:0]       relay_stop_hops,
    input  logic             relay_ack,
    output logic [3:0][12:0] cnt_gray,
    input  logic             tx_reset_n,
    input  logic             config_req,
    output logic             config_ack,
    input  logic [7:0]       cfg_hold_lapse,
    input  logic [8:0]       cfg_node
);

    localparam logic [7:0] COMMA = 8'hBC;
    localparam int DEPTH = 1 << AW;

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

    function automatic logic [AW-1:0] gray_to_binary(input logic [AW-1:0] gray);
        logic [AW-1:0] binary;
        binary[AW-1] = gray[AW-1];
        for (int i = AW - 2; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    function automatic logic [AW-1:0] gray_step(input logic [AW-1:0] gray);
        logic [AW-1:0] binary;
        binary = gray_to_binary(gray) + 1'b1;
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [12:0] gray_increment(input logic [12:0] gray);
        logic [12:0] binary;
        binary[12] = gray[12];
        for (int i = 11; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        binary = binary + 1'b1;
        return binary ^ (binary >> 1);
    endfunction

    // pin registers and the word before
    logic [31:0] pin_data;
    logic [3:0]  pin_k;
    logic [31:0] last_data;
    logic [3:0]  last_k;

    always_ff @(posedge clk) begin
        pin_data <= rx_data;
        pin_k <= rx_k;
        last_data <= pin_data;
        last_k <= pin_k;
    end

    // the reset as the receiver uses it, one edge ahead of srst_n, so that no word
    // sampled in reset completes a packet. reset_mark_n falls with the pin through
    // arst_n and is sampled once, so the reset takes effect at the second edge after
    // the pin falls. reset_seen_n is loaded high at the edge at which srst_n rises and
    // at the next, before reset_mark_n has risen, so that the release keeps its edge.
    logic reset_mark_n;
    logic srst_last_n;
    logic reset_seen_n;
    logic rx_srst_n;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            reset_mark_n <= 1'b0;
        end else begin
            reset_mark_n <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            srst_last_n <= 1'b0;
            reset_seen_n <= 1'b1;
        end else begin
            srst_last_n <= srst_n;
            reset_seen_n <= reset_mark_n || !srst_n || !srst_last_n;
        end
    end

    assign rx_srst_n = srst_n && reset_seen_n;

    // packet starts in the newest word
    logic [3:0] raw_start;
    logic       any_start;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            raw_start[j] = pin_k[j] && (pin_data[8*j +: 8] != COMMA);
        end
    end

    assign any_start = |raw_start;

    // alignment
    logic       aligned;
    logic [1:0] lane;
    logic [3:0] other_start;
    logic       realign;
    logic [1:0] start_lane;

    always_comb begin
        other_start = raw_start;
        if (aligned) begin
            other_start[lane] = 1'b0;
        end
    end

    assign realign = |other_start;

    always_comb begin
        if (other_start[3]) begin
            start_lane = 2'd3;
        end else if (other_start[2]) begin
            start_lane = 2'd2;
        end else if (other_start[1]) begin
            start_lane = 2'd1;
        end else begin
            start_lane = 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rx_srst_n) begin
            aligned <= 1'b0;
            lane <= 2'd3;
        end else if (realign) begin
            aligned <= 1'b1;
            lane <= start_lane;
        end
    end

    // aligned word
    logic [31:0] word;
    logic [3:0]  word_k;
    logic        word_valid;

    always_comb begin
        case (lane)
            2'd3: begin
                word = last_data;
                word_k = last_k;
            end
            2'd2: begin
                word = {last_data[23:0], pin_data[31:24]};
                word_k = {last_k[2:0], pin_k[3]};
            end
            2'd1: begin
                word = {last_data[15:0], pin_data[31:16]};
                word_k = {last_k[1:0], pin_k[3:2]};
            end
            default: begin
                word = {last_data[7:0], pin_data[31:8]};
                word_k = {last_k[0], pin_k[3:1]};
            end
        endcase
    end

    // a realignment takes no packet start from the word formed with the old lane, but
    // that word is still judged for errors and may end a packet
    assign word_valid = aligned && !realign;

    // delimiting
    logic        in_packet;
    logic        in_status;
    logic [2:0]  words_left;
    logic [15:0] crc;
    logic        word_start;
    logic        type_known;
    logic [2:0]  type_length;
    logic        type_status;
    logic [15:0] crc_next;
    logic        last_word;
    logic        crc_good;

    assign word_start = word_k[3] && (word[31:24] != COMMA);

    always_comb begin
        type_known = 1'b1;
        type_status = 1'b0;
        case (word[31:24])
            8'h1C: type_length = 3'd2;
            8'h5C: begin
                type_length = 3'd2;
                type_status = 1'b1;
            end
            8'h7C: type_length = 3'd4;
            8'h9C: type_length = 3'd6;
            default: begin
                type_length = 3'd2;
                type_known = 1'b0;
            end
        endcase
    end

    assign crc_next = crc_bits32(crc, word);
    assign last_word = (words_left == 3'd1);
    assign crc_good = (crc_next == 16'h0000);

    // receive storage room, the read pointer crossing in pairs of words
    logic [AW-1:0] read_gray_sync;
    logic [AW:0]   read_pointer;
    logic [AW-1:0] commit_pairs;
    logic [AW-1:0] commit_end;
    logic          commit_pending;
    logic          commit_parity;
    logic          commit_published;
    logic          commit_refused;
    logic [AW-1:0] committed_pairs;
    logic [AW:0]   commit_pointer;
    logic [AW:0]   work_pointer;
    logic [AW:0]   used;
    logic          room;

    sync_bit #(
        .WIDTH (AW)
    ) u_read_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (rd_gray),
        .q     (read_gray_sync)
    );

    assign read_pointer = {gray_to_binary(read_gray_sync), 1'b0};

    assign used = commit_pointer - read_pointer;
    assign room = (32'(used) + 32'(type_length)) <= DEPTH;

    // errors in the cycle of a realignment. The word of the old lane ends where the new
    // start begins, so the K flags at and after it belong to the new packet. A new start
    // in a lower lane skips the bytes between that word and the start, which are judged
    // as the top of the old lane's next word.
    logic [3:0] cut_mask;
    logic [3:0] skip_mask;
    logic       kept_k;
    logic       start_bad;
    logic [1:0] cut_errors;
    logic       cut_open;
    logic [7:0] skip_byte;
    logic       skip_start;
    logic       skip_known;
    logic       skip_k;
    logic       skip_other_k;
    logic [1:0] skip_errors;

    always_comb begin
        cut_mask = 4'b0000;
        skip_mask = 4'b0000;
        if (realign && aligned) begin
            for (int p = 0; p < 4; p++) begin
                if ((start_lane > lane) && (p + 32'(lane) < 32'(start_lane))) begin
                    cut_mask[p] = 1'b1;
                end
                if ((p <= 32'(lane)) && (p > 32'(start_lane))) begin
                    skip_mask[p] = 1'b1;
                end
            end
        end
    end

    assign kept_k = (word_k & ~cut_mask) != 4'b0000;
    assign start_bad = !type_known || ((word_k[2:0] & ~cut_mask[2:0]) != 3'b000);
    assign cut_errors = word_start ? ({1'b0, in_packet} + {1'b0, start_bad}) : {1'b0, in_packet && kept_k};
    assign cut_open = word_start ? !start_bad : (in_packet && !kept_k && !last_word);

    assign skip_byte = pin_data[8*lane +: 8];
    assign skip_start = (raw_start & skip_mask) != 4'b0000;
    assign skip_known = (skip_byte == 8'h1C) || (skip_byte == 8'h5C) || (skip_byte == 8'h7C) || (skip_byte == 8'h9C);
    assign skip_k = (pin_k & skip_mask) != 4'b0000;
    assign skip_other_k = (pin_k & skip_mask & ~(4'b0001 << lane)) != 4'b0000;
    assign skip_errors = skip_start ? ({1'b0, cut_open} + {1'b0, !skip_known || skip_other_k}) : {1'b0, cut_open && skip_k};

    // word handling
    logic start_frame_error;
    logic start_data;
    logic start_status;
    logic start_overflow;
    logic body_word;
    logic body_frame_error;
    logic packet_good;
    logic packet_bad;
    logic write_enable;
    logic [AW-1:0] write_slot;

    assign start_frame_error = word_valid && word_start && start_bad;
    assign start_status = word_valid && word_start && !start_frame_error && type_status;
    assign start_data = word_valid && word_start && !start_frame_error && !type_status && room;
    assign start_overflow = word_valid && word_start && !start_frame_error && !type_status && !room;
    // a word without K flags lies wholly ahead of a new start in a lower lane
    assign body_word = aligned && (!realign || last_word) && !word_start && in_packet && (word_k == 4'b0000);
    assign body_frame_error = word_valid && !word_start && in_packet && (word_k != 4'b0000);
    assign packet_good = body_word && last_word && crc_good;
    assign packet_bad = body_word && last_word && !crc_good;

    assign write_enable = start_data || (body_word && !in_status);
    assign write_slot = start_data ? commit_pointer[AW-1:0] : work_pointer[AW-1:0];

    always_ff @(posedge clk) begin
        if (!rx_srst_n) begin
            in_packet <= 1'b0;
            in_status <= 1'b0;
            words_left <= '0;
        end else if (realign) begin
            in_packet <= 1'b0;
        end else if (word_valid && word_start) begin
            in_packet <= start_data || start_status;
            in_status <= type_status;
            words_left <= type_length - 1'b1;
        end else if (body_word) begin
            in_packet <= !last_word;
            words_left <= words_left - 1'b1;
        end else if (body_frame_error) begin
            in_packet <= 1'b0;
        end
    end

    // packet check, held through a realignment
    logic crc_load;
    logic crc_clk;

    assign crc_load = !rx_srst_n || (word_valid && word_start) || (body_word && !realign);

    clock_gate u_crc_gate (
        .clk     (clk),
        .en      (crc_load),
        .test_en (scan_en),
        .gclk    (crc_clk)
    );

    always_ff @(posedge crc_clk) begin
        if (!rx_srst_n) begin
            crc <= '0;
        end else if (word_valid && word_start) begin
            crc <= crc_bits24(16'hFFFF, word[23:0]);
        end else begin
            crc <= crc_next;
        end
    end

    // storage, written at the tentative pointer, a clock gate per word. The word is
    // held at zero between writes, because a gated flop's open master latch would
    // otherwise draw power on every change of its data input
    logic [DEPTH-1:0] word_load;
    logic [DEPTH-1:0] word_clk;
    logic [31:0]      store_word;

    assign store_word = write_enable ? word : 32'd0;

    generate
        for (genvar i = 0; i < DEPTH; i++) begin : g_word
            assign word_load[i] = write_enable && (write_slot == AW'(i));

            clock_gate u_word_gate (
                .clk     (clk),
                .en      (word_load[i]),
                .test_en (scan_en),
                .gclk    (word_clk[i])
            );

            always_ff @(posedge word_clk[i]) begin
                fifo_words[i] <= store_word;
            end
        end
    endgenerate

    always_ff @(posedge clk) begin
        if (start_data) begin
            work_pointer <= commit_pointer + 1'b1;
        end else if (write_enable) begin
            work_pointer <= work_pointer + 1'b1;
        end
    end

    // commit on a good CRC, published at the same edge as a Gray count of packets, so
    // that no committed packet waits unpublished behind a stopped clock. The first edge
    // after the reset pin falls may follow a clock stop of any length, so reset_mark_n
    // refuses the step there. A fall next to that edge can only leave the one bit that
    // would flip metastable, and the next edge takes the settled count by its parity.
    logic          packet_commit;
    logic          commit_step;
    logic [AW-1:0] commit_flip;

    assign packet_commit = rx_srst_n && packet_good && !in_status;
    assign commit_step = packet_commit && reset_mark_n;
    assign commit_flip = commit_gray ^ gray_step(commit_gray);

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            commit_gray <= '0;
        end else begin
            commit_gray <= commit_gray ^ (commit_flip & {AW{commit_step}});
        end
    end

    // every packet is an even number of words, so the committed pointer is kept in
    // pairs and the last word of a packet is always at an odd pointer
    always_ff @(posedge clk) begin
        if (packet_commit) begin
            commit_parity <= ^commit_gray;
            commit_end <= work_pointer[AW:1] + 1'b1;
        end
    end

    assign commit_published = commit_pending && ((^commit_gray) != commit_parity);
    assign commit_refused = commit_pending && ((^commit_gray) == commit_parity);

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            commit_pending <= 1'b0;
            commit_pairs <= '0;
        end else begin
            commit_pending <= packet_commit;
            if (commit_published) begin
                commit_pairs <= commit_end;
            end
        end
    end

    assign committed_pairs = commit_published ? commit_end : commit_pairs;
    assign commit_pointer = {committed_pairs, 1'b0};

    // status packets
    logic       status_hold;
    logic       status_stop;
    logic [8:0] status_node;
    logic       status_good;

    assign status_good = packet_good && in_status;

    // a status taken at the first edge after the reset pin falls is lost with the hold
    // and the mailbox flags, which arst_n clears, and is counted at the next edge
    logic status_last;

    always_ff @(posedge clk) begin
        if (!rx_srst_n) begin
            status_last <= 1'b0;
        end else begin
            status_last <= status_good;
        end
    end

    always_ff @(posedge clk) begin
        if (start_status) begin
            status_hold <= word[13];
            status_stop <= word[12];
            status_node <= word[11:3];
        end
    end

    // configuration copies, loaded from the core's held values at a change of its
    // request and acknowledged by returning the request
    logic       config_req_sync;
    logic       config_load;
    logic       config_clk;
    logic [7:0] hold_lapse;

    sync_bit #(
        .WIDTH (1)
    ) u_config_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (config_req),
        .q     (config_req_sync)
    );

    assign config_load = config_req_sync != config_ack;

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            config_ack <= 1'b0;
        end else begin
            config_ack <= config_req_sync;
        end
    end

    // open during power-on reset as well, as the configuration bank's gate is
    clock_gate u_config_gate (
        .clk     (clk),
        .en      (config_load || !por_n),
        .test_en (scan_en),
        .gclk    (config_clk)
    );

    always_ff @(posedge config_clk or negedge por_n) begin
        if (!por_n) begin
            hold_lapse <= 8'd205;
        end else begin
            hold_lapse <= cfg_hold_lapse;
        end
    end

    // ticks of 64 ns since the last good status, held once the lapse is reached
    logic [2:0] lapse_prescale;
    logic       lapse_tick;
    logic [7:0] silent_ticks;
    logic       lapsed;

    assign lapse_tick = (lapse_prescale == 3'd4);
    assign lapsed = (silent_ticks >= hold_lapse);

    always_ff @(posedge clk) begin
        if (!rx_srst_n || lapse_tick) begin
            lapse_prescale <= '0;
        end else begin
            lapse_prescale <= lapse_prescale + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rx_srst_n || status_good) begin
            silent_ticks <= '0;
        end else if (lapse_tick && !lapsed) begin
            silent_ticks <= silent_ticks + 1'b1;
        end
    end

    // the hold feeds only a synchronizer in clk_tx, so it clears at once when the
    // lane loses lock and its clock stops, and a removed neighbour holds nothing.
    // A neighbour whose link stays locked but that sends no status is covered by
    // the lapse.
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            hold <= 1'b0;
        end else if (!rx_srst_n) begin
            hold <= 1'b0;
        end else if (status_good) begin
            hold <= status_hold;
        end else if (lapsed) begin
            hold <= 1'b0;
        end
    end

    // relay mailbox to the lanes, fed from one register that the newest status
    // replaces. Only a status that sets, refreshes or clears a stop enters it, so
    // that one the rule ignores never replaces a waiting clear.
    generate
        if (STOP_INFO) begin : g_mailbox
            logic       status_counts;
            logic       tx_reset_sync_n;
            logic       waiting_stop;
            logic [8:0] waiting_node;
            logic [5:0] waiting_hops;
            logic       relay_ack_sync;
            logic       relay_waiting;
            logic       relay_loading;
            logic       relay_transfer;
            logic [8:0] own_node;

            always_ff @(posedge config_clk or negedge por_n) begin
                if (!por_n) begin
                    own_node <= 9'd0;
                end else begin
                    own_node <= cfg_node;
                end
            end

            sync_bit #(
                .WIDTH (1)
            ) u_relay_ack_sync (
                .clk   (clk),
                .rst_n (por_n),
                .d     (relay_ack),
                .q     (relay_ack_sync)
            );

            // the lanes' reset pin, so that no status received while they are
            // in reset is relayed
            sync_bit #(
                .WIDTH (1)
            ) u_tx_reset_sync (
                .clk   (clk),
                .rst_n (por_n),
                .d     (tx_reset_n),
                .q     (tx_reset_sync_n)
            );

            assign status_counts = status_good && (!status_stop || ((word[31:26] != 6'd0) && (status_node != own_node)));
            assign relay_transfer = rx_srst_n && tx_reset_sync_n && relay_waiting && !relay_loading && (relay_ack_sync == relay_req);

            // a waiting or loading status is dropped at once when the lane loses
            // lock, so that the relock never delivers a status from before it
            always_ff @(posedge clk or negedge arst_n) begin
                if (!arst_n) begin
                    relay_waiting <= 1'b0;
                    relay_loading <= 1'b0;
                end else begin
                    // a status that arrives in the lanes' reset is cleared at the
                    // next edge rather than refused, so that one just after the
                    // release, which the synchronizer shows late, is kept
                    if (status_counts) begin
                        relay_waiting <= 1'b1;
                    end else if (relay_transfer || !tx_reset_sync_n) begin
                        relay_waiting <= 1'b0;
                    end
                    relay_loading <= relay_transfer;
                end
            end

            always_ff @(posedge clk) begin
                if (status_counts) begin
                    waiting_stop <= status_stop;
                    waiting_node <= status_node;
                    waiting_hops <= word[31:26];
                end
            end

            // fields settle one cycle ahead of the toggle
            always_ff @(posedge clk or negedge por_n) begin
                if (!por_n) begin
                    relay_req <= 1'b0;
                    relay_stop <= 1'b0;
                    relay_stop_node <= '0;
                    relay_stop_hops <= '0;
                end else begin
                    if (relay_loading) begin
                        relay_req <= !relay_req;
                    end
                    if (relay_transfer) begin
                        relay_stop <= waiting_stop;
                        relay_stop_node <= waiting_node;
                        relay_stop_hops <= waiting_hops;
                    end
                end
            end
        end else begin : g_no_mailbox
            assign relay_req = 1'b0;
            assign relay_stop = 1'b0;
            assign relay_stop_node = '0;
            assign relay_stop_hops = '0;
        end
    endgenerate

    // drop counts, at most one step a cycle
    logic [2:0] crc_events;
    logic [2:0] frame_events;
    logic [2:0] overflow_events;
    logic [2:0] reset_events;

    assign crc_events = {2'b0, rx_srst_n && packet_bad};
    assign overflow_events = {2'b0, rx_srst_n && start_overflow};

    always_comb begin
        if (!rx_srst_n) begin
            frame_events = 3'd0;
        end else if (realign && aligned) begin
            frame_events = 3'd1 + {1'b0, cut_errors} + {1'b0, skip_errors};
        end else if (word_valid && word_start) begin
            frame_events = {2'b0, in_packet} + {2'b0, start_frame_error};
        end else begin
            frame_events = {2'b0, body_frame_error};
        end
    end

    // in the first reset cycle the aligned word may still hold a start that was seen
    // in the pin register but not yet taken
    always_comb begin
        reset_events = 3'd0;
        if (!rx_srst_n) begin
            reset_events = {2'b0, in_packet} + {2'b0, aligned && word_start} + {2'b0, any_start} + {2'b0, status_last};
        end
        reset_events = reset_events + {2'b0, commit_refused};
    end

    logic [3:0][2:0] events;
    logic [3:0][2:0] owed;
    logic [3:0][3:0] pending;

    assign events[0] = crc_events;
    assign events[1] = frame_events;
    assign events[2] = overflow_events;
    assign events[3] = reset_events;

    // events beyond one a cycle are owed to the following cycles
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            pending[c] = {1'b0, events[c]} + {1'b0, owed[c]};
        end
    end

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            cnt_gray <= '0;
            owed <= '0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (pending[c] != 4'd0) begin
                    cnt_gray[c] <= gray_increment(cnt_gray[c]);
                    owed[c] <= (pending[c] > 4'd8) ? 3'd7 : 3'(pending[c] - 4'd1);
                end
            end
        end
    end

endmodule
