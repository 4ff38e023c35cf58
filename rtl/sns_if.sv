module sns_if (
    input  logic             clk,
    input  logic             por_n,
    input  logic             srst_n,
    input  logic             arst_n,
    input  logic             scan_en,
    input  logic [63:0]      sns_data,
    input  logic             sns_valid,
    input  logic             sns_first,
    output logic             sns_ready,
    output logic             ibuf_en,
    output logic             ibuf_we,
    output logic [7:0]       ibuf_addr,
    output logic [63:0]      ibuf_wdata,
    output logic [5:0]       pub_gray,
    input  logic [5:0]       read_gray,
    output logic [20:0][5:0] slot_wait,
    output logic [20:0]      slot_stale,
    input  logic             acq_active,
    output logic             sns_quiet,
    output logic [2:0][7:0]  cnt_gray
);

    // port flops
    logic [63:0] data_q;
    logic        valid_q;
    logic        first_q;

    always_ff @(posedge clk) begin
        data_q <= sns_data;
        valid_q <= sns_valid;
        first_q <= sns_first;
    end

    // synchronizers
    logic       acq_sync;
    logic [5:0] read_sync;
    logic [5:0] released;

    sync_bit #(.WIDTH(1)) u_acq_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (acq_active),
        .q     (acq_sync)
    );

    sync_bit #(.WIDTH(6)) u_read_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (read_gray),
        .q     (read_sync)
    );

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            released[i] = ^(read_sync >> i);
        end
    end

    // beat decode
    logic       ready_d;
    logic [3:0] beat_count;
    logic       take;
    logic       keep;
    logic       framing;
    logic       complete;
    logic [3:0] beat;
    logic [5:0] slot_base;

    assign take = valid_q & ready_d & srst_n;
    assign keep = take & (first_q | (beat_count != 4'd0));
    assign framing = take & first_q & (beat_count != 4'd0);
    assign beat = first_q ? 4'd0 : beat_count;
    assign complete = keep & (beat == 4'd11);

    // input buffer write
    assign ibuf_en = keep;
    assign ibuf_we = 1'b1;
    assign ibuf_addr = {slot_base, 2'b00} + {4'd0, beat};
    assign ibuf_wdata = data_q;

    // slot accounting
    logic [7:0] accepted;
    logic [5:0] published;
    logic [5:0] outstanding;
    logic [3:0] beat_count_next;
    logic       ready_next;
    logic       quiet_next;

    // the published count is the low six bits of the accepted count
    assign published = accepted[5:0];
    assign outstanding = published + {5'd0, complete} - released;

    always_comb begin
        if (keep) begin
            beat_count_next = complete ? 4'd0 : beat + 4'd1;
        end else begin
            beat_count_next = beat_count;
        end
    end

    // the next ready is decided from the pins of the coming edge, because the port
    // flops show a transfer one cycle too late to keep ready high after a beat 0 or
    // to drop it at once after beat 11. this is the only path from a pin to logic.
    logic port_take;
    logic ready_idle;
    logic ready_none;
    logic ready_data;

    assign port_take = sns_valid & sns_ready;
    assign ready_idle = acq_sync & (outstanding < 6'd21);
    assign ready_none = (beat_count_next != 4'd0) | ready_idle;

    always_comb begin
        if (beat_count_next == 4'd11) begin
            ready_data = acq_sync & (outstanding < 6'd20);
        end else begin
            ready_data = ready_none;
        end
    end

    always_comb begin
        if (!srst_n) begin
            ready_next = 1'b0;
        end else if (!port_take) begin
            ready_next = ready_none;
        end else if (sns_first) begin
            ready_next = 1'b1;
        end else begin
            ready_next = ready_data;
        end
    end

    assign quiet_next = ~srst_n | ((beat_count_next == 4'd0) & ~complete & ~acq_sync & ~sns_ready);

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            sns_ready <= 1'b0;
            sns_quiet <= 1'b1;
        end else begin
            sns_ready <= ready_next;
            sns_quiet <= quiet_next;
        end
    end

    // sensor time base
    logic [4:0] time_phase;
    logic [5:0] time_step;
    logic       tick;

    assign time_step = {1'b0, time_phase} + 6'd5;
    assign tick = time_step[5];

    // port wait from the first offer of beat 0
    logic [5:0] event_wait;
    logic [5:0] wait_final;
    logic       offer_waiting;

    assign wait_final = (tick && event_wait != 6'd63) ? event_wait + 6'd1 : event_wait;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            ready_d <= 1'b0;
            beat_count <= 4'd0;
            event_wait <= 6'd0;
            offer_waiting <= 1'b0;
        end else begin
            ready_d <= sns_ready;
            beat_count <= beat_count_next;
            if (keep && beat == 4'd0) begin
                event_wait <= offer_waiting ? wait_final : 6'd0;
                offer_waiting <= 1'b0;
            end else if (valid_q && first_q && !offer_waiting) begin
                event_wait <= 6'd0;
                offer_waiting <= 1'b1;
            end else if (offer_waiting || beat_count != 4'd0) begin
                event_wait <= wait_final;
            end
        end
    end

    // reset seen since the last edge
    logic reset_seen;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= 1'b0;
        end
    end

    // port wait of each slot. one gate serves the whole table, because a word of
    // six flops is too small for its own. the gate also opens during power-on
    // reset, so that the table is reset at clock edges even where a simulation
    // starts with por_n already low.
    //
    // a slot written at the first edge in reset holds an event whose beat 11 was
    // transferred before the reset, and the clock may have stopped in between, so
    // the slot is marked stale. the mark is the one flop of surviving state fed by
    // a flop that the asynchronous reset sets. a reset asserted close to that edge
    // can leave the mark either way, and either is right, because the clock cannot
    // have stopped before the edge.
    logic wait_clk;

    clock_gate u_wait_gate (
        .clk     (clk),
        .en      (complete | ~por_n),
        .test_en (scan_en),
        .gclk    (wait_clk)
    );

    always_ff @(posedge wait_clk or negedge por_n) begin
        if (!por_n) begin
            slot_wait <= '0;
            slot_stale <= '0;
        end else begin
            for (int slot = 0; slot < 21; slot++) begin
                if (slot_base == 6'(3 * slot)) begin
                    slot_wait[slot] <= wait_final;
                    slot_stale[slot] <= reset_seen;
                end
            end
        end
    end

    // published events and counts
    logic [7:0] accepted_next;
    logic [7:0] cut;
    logic [7:0] framed;
    logic       published_top;

    assign accepted_next = accepted + {7'd0, complete};

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            time_phase <= 5'd0;
            published_top <= 1'b0;
            slot_base <= 6'd0;
            accepted <= 8'd0;
            cut <= 8'd0;
            framed <= 8'd0;
            cnt_gray <= '0;
        end else begin
            time_phase <= time_step[4:0];

            // slot base is slot x 3, in units of four words
            if (complete) begin
                accepted <= accepted_next;
                slot_base <= (slot_base == 6'd60) ? 6'd0 : slot_base + 6'd3;
            end

            // the event is published at the edge of its beat 11 write, so that no
            // accepted event waits unpublished behind a stopped clock. the other
            // gray copies follow their counts one cycle later.
            published_top <= accepted_next[5];
            if (!srst_n && beat_count != 4'd0) begin
                cut <= cut + 8'd1;
            end
            if (framing) begin
                framed <= framed + 8'd1;
            end
            cnt_gray[0] <= accepted_next ^ (accepted_next >> 1);
            cnt_gray[1] <= cut ^ (cut >> 1);
            cnt_gray[2] <= framed ^ (framed >> 1);
        end
    end

    assign pub_gray = {published_top, cnt_gray[0][4:0]};

endmodule
