module drain_ctrl (
    input  logic       clk,
    input  logic       por_n,
    input  logic       srst_n,
    input  logic       arst_n,
    input  logic       pm_stop_req,
    output logic       pm_stop_ack,
    input  logic       sns_quiet,
    input  logic [4:0] ibuf_count,
    input  logic [2:0] est_count,
    input  logic       me_idle,
    input  logic       pu_idle,
    input  logic       fwd_idle,
    input  logic       closed,
    input  logic       sweeping,
    input  logic       rxu_flushing,
    input  logic       rxd_flushing,
    output logic       drain_req,
    output logic       lookup_enable,
    output logic       rxd_enable,
    output logic       fwd_enable,
    output logic       close_all,
    output logic       drain_clean,
    output logic       flush,
    output logic       draining,
    output logic       drained
);

    typedef enum logic [2:0] {
        START,
        RUN,
        QUIET,
        EMPTY,
        STOP_READ,
        CLOSE,
        DONE
    } state_t;

    state_t     state;
    state_t     state_next;
    logic       stop_sync;
    logic       quiet_sync;
    logic [2:0] wait_count;
    logic       wait_done;
    logic       wait_clear;
    logic       counts_zero;
    logic       units_idle;
    logic       flush_next;
    logic       flush_hold;
    logic       reading;

    sync_bit u_stop_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (pm_stop_req),
        .q     (stop_sync)
    );

    sync_bit u_quiet_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (sns_quiet),
        .q     (quiet_sync)
    );

    assign counts_zero = (ibuf_count == 5'd0) & (est_count == 3'd0);
    assign units_idle  = me_idle & pu_idle & fwd_idle;

    // each wait needs its condition on consecutive cycles, so that a record or
    // packet passing between two units is never missed
    always_comb begin
        state_next = state;
        wait_clear = 1'b1;
        flush_next = 1'b0;
        case (state)
            START: begin
                wait_clear = 1'b0;
                if (wait_done) begin
                    state_next = stop_sync ? QUIET : RUN;
                    wait_clear = 1'b1;
                end
            end
            RUN: begin
                if (stop_sync) begin
                    state_next = QUIET;
                end
            end
            QUIET: begin
                if (!stop_sync) begin
                    state_next = RUN;
                end else if (quiet_sync) begin
                    state_next = EMPTY;
                end
            end
            EMPTY: begin
                wait_clear = ~counts_zero;
                if (!stop_sync) begin
                    state_next = RUN;
                end else if (counts_zero && wait_done) begin
                    state_next = STOP_READ;
                    wait_clear = 1'b1;
                end
            end
            STOP_READ: begin
                wait_clear = ~units_idle;
                if (!stop_sync) begin
                    state_next = RUN;
                    flush_next = 1'b1;
                end else if (units_idle && wait_count[1:0] == 2'd3) begin
                    state_next = CLOSE;
                    wait_clear = 1'b1;
                end
            end
            CLOSE: begin
                wait_clear = ~(units_idle & closed & ~sweeping);
                if (!stop_sync) begin
                    state_next = RUN;
                    flush_next = 1'b1;
                end else if (units_idle && closed && !sweeping && wait_count[1:0] == 2'd3) begin
                    state_next = DONE;
                end
            end
            DONE: begin
                if (!stop_sync) begin
                    state_next = RUN;
                    flush_next = 1'b1;
                end
            end
            default: begin
                state_next = START;
            end
        endcase
    end

    assign wait_done = wait_count == 3'd7;

    // flush and drain_req come out of reset high, so the receive FIFOs are
    // flushed and acquisition stays off in the first cycle after a core reset
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            state       <= START;
            wait_count  <= 3'd0;
            flush       <= 1'b1;
            flush_hold  <= 1'b1;
            drain_req   <= 1'b1;
            reading     <= 1'b0;
            fwd_enable  <= 1'b0;
            close_all   <= 1'b0;
            drain_clean <= 1'b0;
            draining    <= 1'b0;
        end else begin
            state       <= state_next;
            wait_count  <= wait_clear ? 3'd0 : wait_count + {2'd0, ~wait_done};
            flush       <= flush_next;
            flush_hold  <= flush;
            drain_req   <= state_next != RUN;
            reading     <= (state_next == RUN) | (state_next == QUIET) | (state_next == EMPTY);
            fwd_enable  <= (state_next != START) & (state_next != CLOSE) & (state_next != DONE);
            close_all   <= (state_next == CLOSE) | (state_next == DONE);
            drain_clean <= (state == CLOSE) & (state_next == DONE);
            draining    <= (state_next != START) & (state_next != RUN) & (state_next != DONE);
        end
    end

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            pm_stop_ack <= 1'b0;
        end else begin
            pm_stop_ack <= (state == DONE) & stop_sync;
        end
    end

    assign drained = pm_stop_ack;

    // receive FIFOs are read also during a sweep, in which every lookup finds an empty index,
    // because a packet's wait in them is not counted in its age
    assign lookup_enable = reading & ~flush & ~flush_hold & ~rxu_flushing & ~rxd_flushing;
    assign rxd_enable    = lookup_enable;

endmodule
