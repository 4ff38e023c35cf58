module ibuf_reader (
    input  logic             clk,
    input  logic             por_n,
    input  logic             srst_n,
    input  logic             scan_en,
    input  logic [5:0]       pub_gray,
    output logic [5:0]       read_gray,
    output logic             ibuf_en,
    output logic [7:0]       ibuf_addr,
    input  logic [63:0]      ibuf_rdata,
    input  logic [20:0][5:0] slot_wait,
    input  logic [20:0]      slot_stale,
    input  logic [5:0]       core_time,
    output logic             beat_valid,
    output logic [3:0]       beat_index,
    output logic [63:0]      beat_data,
    output logic [6:0]       beat_birth,
    input  logic             ev_valid,
    output logic [4:0]       ibuf_count,
    output logic [2:0]       est_count,
    output logic             cnt_stale
);

    // published count
    logic [5:0] pub_sync;
    logic [5:0] published;

    sync_bit #(.WIDTH(6)) u_pub_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (pub_gray),
        .q     (pub_sync)
    );

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            published[i] = ^(pub_sync >> i);
        end
    end

    // core time with one bit above the time base, extended exactly as in the history, which
    // takes ages against these births. a port wait near 63 and the wait behind it can pass
    // 64 ticks, and a 6-bit birth would then make an old event look young.
    logic       time_top;
    logic       time_high;
    logic [6:0] time_long;

    assign time_long = {time_high ^ (time_top & !core_time[5]), core_time};

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            time_top <= 1'b0;
            time_high <= 1'b0;
        end else begin
            time_top <= core_time[5];
            time_high <= time_long[6];
        end
    end

    // birth of each newly published event
    logic [5:0] seen;
    logic [4:0] seen_slot;
    logic [6:0] birth_table [21];
    logic       birth_clk;

    // one gate serves the whole table, because a word of seven flops is too small for its own
    clock_gate u_birth_gate (
        .clk     (clk),
        .en      (published != seen),
        .test_en (scan_en),
        .gclk    (birth_clk)
    );

    // decoded by slot, so that no slot number beyond the table is ever read. a
    // stale slot's port wait counts as 63, above any retention, so that the
    // history finds the event stale on insertion.
    always_ff @(posedge birth_clk) begin
        for (int slot = 0; slot < 21; slot++) begin
            if (seen_slot == 5'(slot)) begin
                birth_table[slot] <= time_long - {1'b0, slot_wait[slot] | {6{slot_stale[slot]}}};
            end
        end
    end

    // read sequence
    logic [5:0] released;
    logic [5:0] read_base;
    logic       started;
    logic [4:0] stale_left;
    logic [3:0] read_beat;
    logic       stale_pending;
    logic       stale_release;
    logic       read_last;
    logic       release_now;
    logic [5:0] released_next;
    logic [5:0] base_next;
    logic [4:0] read_gray_low;
    logic       start_read;

    assign stale_pending = stale_left != 5'd0;
    assign stale_release = srst_n & stale_pending & (seen != released);
    assign read_last = srst_n & ibuf_en & (read_beat == 4'd11);
    assign release_now = stale_release | read_last;
    assign released_next = released + {5'd0, release_now};

    always_comb begin
        if (!release_now) begin
            base_next = read_base;
        end else if (read_base == 6'd60) begin
            base_next = 6'd0;
        end else begin
            base_next = read_base + 6'd3;
        end
    end

    assign start_read = srst_n & started & ~stale_pending & (~ibuf_en | read_last) & (seen != released_next);

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            seen <= 6'd0;
            seen_slot <= 5'd0;
            released <= 6'd0;
            read_gray_low <= 5'd0;
            read_base <= 6'd0;
        end else begin
            if (published != seen) begin
                seen <= seen + 6'd1;
                seen_slot <= (seen_slot == 5'd20) ? 5'd0 : seen_slot + 5'd1;
            end

            released <= released_next;
            read_gray_low <= released_next[4:0] ^ released_next[5:1];
            read_base <= base_next;
        end
    end

    assign read_gray = {released[5], read_gray_low};

    // events published when the core leaves reset are stale
    logic       stage_valid;
    logic [3:0] stage_beat;
    logic [6:0] stage_birth;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            started <= 1'b0;
            stale_left <= 5'd0;
            ibuf_en <= 1'b0;
            ibuf_addr <= 8'd0;
            read_beat <= 4'd0;
            stage_valid <= 1'b0;
            beat_valid <= 1'b0;
            est_count <= 3'd0;
            ibuf_count <= 5'd0;
            cnt_stale <= 1'b0;
        end else begin
            if (!started) begin
                started <= 1'b1;
                stale_left <= 5'(published - released);
            end else if (stale_release) begin
                stale_left <= stale_left - 5'd1;
            end

            if (start_read) begin
                ibuf_en <= 1'b1;
                ibuf_addr <= {base_next, 2'b00};
                read_beat <= 4'd0;
            end else if (ibuf_en && !read_last) begin
                ibuf_addr <= ibuf_addr + 8'd1;
                read_beat <= read_beat + 4'd1;
            end else begin
                ibuf_en <= 1'b0;
            end

            stage_valid <= ibuf_en;
            beat_valid <= stage_valid;
            est_count <= est_count + {2'd0, read_last} - {2'd0, ev_valid};
            ibuf_count <= 5'(published - released_next);
            cnt_stale <= stale_release;
        end
    end

    // birth of the event being read, whose slot is read_base / 3
    logic [6:0] read_birth;

    always_comb begin
        read_birth = 7'd0;
        for (int slot = 0; slot < 21; slot++) begin
            if (read_base == 6'(3 * slot)) begin
                read_birth = birth_table[slot];
            end
        end
    end

    // read data capture, clocked only for a beat being read
    logic stage_clk;
    logic beat_clk;

    clock_gate u_stage_gate (
        .clk     (clk),
        .en      (ibuf_en),
        .test_en (scan_en),
        .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_beat <= read_beat;
        stage_birth <= read_birth;
    end

    clock_gate u_beat_gate (
        .clk     (clk),
        .en      (stage_valid),
        .test_en (scan_en),
        .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_index <= stage_beat;
        beat_birth <= stage_birth;
        beat_data <= ibuf_rdata;
    end

endmodule
