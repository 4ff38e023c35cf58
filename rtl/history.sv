module history (
    input  logic         clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         por_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         srst_n,
    input  logic         scan_en,

    input  logic         ev_valid,
    input  logic [15:0]  ev_time,
    input  logic [6:0]   ev_birth,
    input  logic [15:0]  ev_energy,
    input  logic [7:0]   ev_x,
    input  logic [7:0]   ev_y,

    output logic         ram_en,
    output logic         ram_we,
    output logic [8:0]   ram_addr,
    output logic [63:0]  ram_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  ram_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [511:0] owned,
    input  logic         tag_valid,
    input  logic [8:0]   tag_slot,

    output logic         bop_valid,
    input  logic         bop_ready,
    output logic         bop_clear,
    output logic [9:0]   bop_bin,
    output logic [8:0]   bop_slot,
    output logic [5:0]   bop_fine,
    input  logic         bop_done,

    output logic         wrec_valid,
    input  logic         wrec_ready,
    output logic         wrec_kind,
    output logic         wrec_drain,
    output logic [8:0]   wrec_slot,
    output logic [63:0]  wrec_word,

    input  logic         prd_req,
    input  logic [8:0]   prd_slot,
    output logic         prd_ack,
    output logic [63:0]  prd_word,

    output logic         loc_valid,
    output logic [15:0]  loc_time,
    output logic [5:0]   loc_age,

    input  logic [5:0]   core_time,
    output logic [15:0]  time_wide,
    input  logic         close_all,
    input  logic         close_counted,
    output logic         closed,
    output logic         timeout_waiting,
    output logic [9:0]   live_count,
    output logic         dirty_set,
    output logic         cnt_stale,

    input  logic [5:0]   cfg_retention,
    input  logic [5:0]   cfg_hold_timeout,
    input  logic [5:0]   cfg_hops
);

    localparam logic [1:0] READ_NONE = 2'd0;
    localparam logic [1:0] READ_PAIR = 2'd1;
    localparam logic [1:0] READ_RETIRE = 2'd2;
    localparam logic [1:0] READ_TIMEOUT = 2'd3;

    typedef enum logic [1:0] {
        TIMEOUT_EMPTY,
        TIMEOUT_READ,
        TIMEOUT_LOADED,
        TIMEOUT_OFFER
    } timeout_state_t;

    logic [8:0]  head;
    logic [8:0]  tail;
    logic [8:0]  clear_slot;
    logic [8:0]  timeout_slot;

    logic        insert_pending;
    logic [15:0] insert_time;
    logic [8:0]  insert_slot;

    logic        pair_pending;
    logic [1:0]  read_owner;
    logic [1:0]  capture_owner;
    logic [63:0] capture;
    logic [63:0] pair_word;

    logic           load_valid;
    logic [15:0]    load_time;
    logic [15:0]    load_birth;

    logic [8:0]     settled;
    logic           clear_busy;
    logic [1:0]     settle_delay;
    logic [9:0]     live_total;

    timeout_state_t timeout_state;
    logic [63:0]    timeout_word;

    // core time with one bit above the time base, for the insertion age, which can pass 63
    logic        time_top;
    logic        time_high;
    logic [6:0]  time_long;

    assign time_long = {time_high ^ (time_top & !core_time[5]), core_time};

    // nine more bits above it, so that an age taken from a history word stays exact for 4.19 ms,
    // however late a walker comes or long a record waits for the pair unit
    logic [8:0]  time_upper;
    logic [8:0]  time_upper_now;

    assign time_upper_now = time_upper + {8'd0, time_high & !time_long[6]};
    assign time_wide = {time_upper_now, time_long};

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            time_top <= 1'b0;
            time_high <= 1'b0;
            time_upper <= 9'd0;
        end else begin
            time_top <= core_time[5];
            time_high <= time_long[6];
            time_upper <= time_upper_now;
        end
    end

    // insertion
    logic [6:0]  event_age;
    logic        event_stale;
    logic        insert;

    logic [15:0] birth_wide;

    assign event_age = time_long - ev_birth;
    assign event_stale = event_age >= {1'b0, cfg_retention};
    assign insert = ev_valid && !event_stale;
    assign birth_wide = time_wide - {9'd0, event_age};

    // history port: insertion, pair-unit reads, retirement walker, time-out walker
    logic        pair_grant;
    logic        retire_grant;
    logic        timeout_grant;
    logic        retire_in_flight;
    logic        timeout_in_flight;
    logic        timeout_due;

    assign retire_in_flight = read_owner == READ_RETIRE || capture_owner == READ_RETIRE;
    assign timeout_in_flight = read_owner == READ_TIMEOUT || capture_owner == READ_TIMEOUT;
    assign timeout_due = timeout_slot != head;
    assign pair_grant = pair_pending && !insert;
    assign retire_grant = !load_valid && !retire_in_flight && clear_slot != head && !insert && !pair_grant;
    assign timeout_grant = timeout_state == TIMEOUT_EMPTY && timeout_due && !timeout_in_flight
                           && !insert && !pair_grant && !retire_grant;

    assign ram_en = insert || pair_grant || retire_grant || timeout_grant;
    assign ram_we = insert;
    assign ram_wdata = {ev_time, ev_energy, ev_x, ev_y, birth_wide[5:0], birth_wide[6], birth_wide[15:7]};

    always_comb begin
        if (insert) begin
            ram_addr = head;
        end else if (pair_grant) begin
            ram_addr = prd_slot;
        end else if (retire_grant) begin
            ram_addr = clear_slot;
        end else begin
            ram_addr = timeout_slot;
        end
    end

    // read data capture, nothing between pins and flops
    logic        capture_clk;

    clock_gate u_capture_gate (
        .clk     (clk),
        .en      (read_owner != READ_NONE),
        .test_en (scan_en),
        .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture <= ram_rdata;
    end

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            read_owner <= READ_NONE;
            capture_owner <= READ_NONE;
        end else begin
            capture_owner <= read_owner;
            if (pair_grant) begin
                read_owner <= READ_PAIR;
            end else if (retire_grant) begin
                read_owner <= READ_RETIRE;
            end else if (timeout_grant) begin
                read_owner <= READ_TIMEOUT;
            end else begin
                read_owner <= READ_NONE;
            end
        end
    end

    // pair-unit reads, the word handed over from the capture flops and then held
    assign prd_ack = capture_owner == READ_PAIR;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            pair_pending <= 1'b0;
        end else begin
            if (prd_req) begin
                pair_pending <= 1'b1;
            end else if (pair_grant) begin
                pair_pending <= 1'b0;
            end
        end
    end

    logic        pair_word_clk;

    clock_gate u_pair_word_gate (
        .clk     (clk),
        .en      (capture_owner == READ_PAIR),
        .test_en (scan_en),
        .gclk    (pair_word_clk)
    );

    always_ff @(posedge pair_word_clk) begin
        pair_word <= capture;
    end

    assign prd_word = prd_ack ? capture : pair_word;

    // walker records, time-outs ahead of closes
    // a close follows the settled clears from the tail and never passes the time-out walker,
    // except in a drain, where no time-out is sent and the close pushes the walker on
    logic        timeout_offer;
    logic        retire_offer;
    logic        timeout_taken;
    logic        retire_taken;

    assign timeout_offer = timeout_state == TIMEOUT_OFFER && !close_all;
    assign retire_offer = tail != settled && (timeout_slot != tail || close_all) && !timeout_offer;
    assign timeout_taken = timeout_offer && wrec_ready;
    assign retire_taken = retire_offer && wrec_ready;

    assign wrec_valid = timeout_offer || retire_offer;
    assign wrec_kind = !timeout_offer;
    assign wrec_drain = close_all;
    assign wrec_slot = timeout_offer ? timeout_slot : tail;
    assign wrec_word = timeout_word;

    // slots and events whose outcome is not yet counted
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            head <= 9'd0;
            tail <= 9'd0;
            live_total <= 10'd0;
        end else begin
            if (insert) begin
                head <= head + 9'd1;
            end
            if (retire_taken) begin
                tail <= tail + 9'd1;
            end
            if (insert && !close_counted) begin
                live_total <= live_total + 10'd1;
            end else if (close_counted && !insert) begin
                live_total <= live_total - 10'd1;
            end
        end
    end

    // the close counted in this cycle is left out, so a core reset never counts it twice
    assign live_count = live_total - {9'd0, close_counted};
    assign closed = live_total == 10'd0;

    // the slot is cleared a cycle after its insertion, before its bin can be written
    for (genvar word = 0; word < 32; word++) begin : owned_word
        logic        clear_hit;
        logic        set_hit;
        logic        owned_load;
        logic        owned_clk;
        logic [15:0] bits;

        assign clear_hit = dirty_set && insert_slot[8:4] == 5'(word);
        assign set_hit = tag_valid && tag_slot[8:4] == 5'(word);
        assign owned_load = clear_hit || set_hit || !srst_n;

        clock_gate u_owned_gate (
            .clk     (clk),
            .en      (owned_load),
            .test_en (scan_en),
            .gclk    (owned_clk)
        );

        always_ff @(posedge owned_clk) begin
            if (!srst_n) begin
                bits <= 16'd0;
            end else begin
                for (int i = 0; i < 16; i++) begin
                    if (clear_hit && insert_slot[3:0] == 4'(i)) begin
                        bits[i] <= 1'b0;
                    end
                    if (set_hit && tag_slot[3:0] == 4'(i)) begin
                        bits[i] <= 1'b1;
                    end
                end
            end
        end

        assign owned[16 * word +: 16] = bits;
    end

    // own packet, bin insertion request, counts
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            insert_pending <= 1'b0;
            loc_valid <= 1'b0;
            dirty_set <= 1'b0;
            cnt_stale <= 1'b0;
        end else begin
            loc_valid <= insert && cfg_hops != 6'd0;
            dirty_set <= insert;
            cnt_stale <= ev_valid && event_stale;
            if (insert) begin
                insert_pending <= 1'b1;
            end else if (bop_ready) begin
                insert_pending <= 1'b0;
            end
        end
    end

    logic        insert_clk;

    clock_gate u_insert_gate (
        .clk     (clk),
        .en      (insert),
        .test_en (scan_en),
        .gclk    (insert_clk)
    );

    always_ff @(posedge insert_clk) begin
        insert_time <= ev_time;
        insert_slot <= head;
        loc_age <= event_age[5:0];
    end

    assign loc_time = insert_time;

    // retirement walker
    // a bin is cleared at its retention age whatever the closes wait for. a close waits three
    // edges after the clear's write, so every lookup that read the bin before it has tagged
    // and queued its record.
    logic        load_due;
    logic        clear_request;
    logic        clear_accept;

    assign load_due = close_all || time_wide - load_birth >= {10'd0, cfg_retention};
    assign clear_request = load_valid && load_due;
    assign clear_accept = clear_request && !insert_pending && bop_ready;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            clear_slot <= 9'd0;
            load_valid <= 1'b0;
        end else if (clear_accept) begin
            clear_slot <= clear_slot + 9'd1;
            load_valid <= 1'b0;
        end else if (capture_owner == READ_RETIRE) begin
            load_valid <= 1'b1;
        end
    end

    logic        load_clk;

    clock_gate u_load_gate (
        .clk     (clk),
        .en      (capture_owner == READ_RETIRE),
        .test_en (scan_en),
        .gclk    (load_clk)
    );

    always_ff @(posedge load_clk) begin
        load_time <= capture[63:48];
        load_birth <= {capture[8:0], capture[9], capture[15:10]};
    end

    // bin operations, insertion first
    assign bop_valid = insert_pending || clear_request;
    assign bop_clear = !insert_pending;
    assign bop_bin = insert_pending ? insert_time[15:6] : load_time[15:6];
    assign bop_fine = insert_pending ? insert_time[5:0] : load_time[5:0];
    assign bop_slot = insert_pending ? insert_slot : clear_slot;

    // settled clears, one in flight at a time
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            clear_busy <= 1'b0;
            settle_delay <= 2'd0;
            settled <= 9'd0;
        end else begin
            if (clear_accept) begin
                clear_busy <= 1'b1;
            end else if (bop_done) begin
                clear_busy <= 1'b0;
            end
            settle_delay <= {settle_delay[0], clear_busy && bop_done};
            if (settle_delay[1]) begin
                settled <= settled + 9'd1;
            end
        end
    end

    // time-out walker, pushed on by the closes of a drain
    logic [15:0] timeout_age;
    logic        timeout_owned;
    logic        timeout_pushed;

    assign timeout_age = time_wide - {timeout_word[8:0], timeout_word[9], timeout_word[15:10]};
    assign timeout_owned = owned[timeout_slot];
    assign timeout_pushed = retire_taken && timeout_slot == tail;

    // a slot at its time-out age, or one not yet loaded, keeps a drain from closing the
    // entries, so that a time-out decided before the closes is still sent
    assign timeout_waiting = !close_all && (timeout_state == TIMEOUT_OFFER
                                            || (timeout_state == TIMEOUT_LOADED && timeout_age >= {10'd0, cfg_hold_timeout})
                                            || (timeout_state != TIMEOUT_LOADED && timeout_slot != head));

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            timeout_state <= TIMEOUT_EMPTY;
            timeout_slot <= 9'd0;
        end else if (timeout_pushed) begin
            timeout_state <= TIMEOUT_EMPTY;
            timeout_slot <= tail + 9'd1;
        end else begin
            case (timeout_state)
                TIMEOUT_EMPTY: begin
                    if (timeout_grant) begin
                        timeout_state <= TIMEOUT_READ;
                    end
                end
                TIMEOUT_READ: begin
                    if (capture_owner == READ_TIMEOUT) begin
                        timeout_state <= TIMEOUT_LOADED;
                    end
                end
                TIMEOUT_LOADED: begin
                    if (!close_all && timeout_age >= {10'd0, cfg_hold_timeout}) begin
                        if (timeout_owned) begin
                            timeout_state <= TIMEOUT_OFFER;
                        end else begin
                            timeout_state <= TIMEOUT_EMPTY;
                            timeout_slot <= timeout_slot + 9'd1;
                        end
                    end
                end
                default: begin
                    if (timeout_taken) begin
                        timeout_state <= TIMEOUT_EMPTY;
                        timeout_slot <= timeout_slot + 9'd1;
                    end
                end
            endcase
        end
    end

    logic        timeout_word_clk;

    clock_gate u_timeout_word_gate (
        .clk     (clk),
        .en      (capture_owner == READ_TIMEOUT && timeout_state == TIMEOUT_READ),
        .test_en (scan_en),
        .gclk    (timeout_word_clk)
    );

    always_ff @(posedge timeout_word_clk) begin
        timeout_word <= capture;
    end

endmodule
