module est_time (
    input  logic              clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic              por_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic              srst_n,
    input  logic              scan_en,
    input  logic              beat_valid,
    input  logic [3:0]        beat_index,
    input  logic [63:0]       beat_data,
    input  logic [6:0]        beat_birth,
    input  logic [15:0][15:0] cfg_skew,
    output logic              ev_valid,
    output logic [15:0]       ev_time,
    output logic [6:0]        ev_birth
);

    function automatic logic [4:0] popcount(input logic [15:0] bits);
        logic [1:0] pair [8];
        logic [2:0] quad [4];
        logic [3:0] octet [2];
        for (int i = 0; i < 8; i++) begin
            pair[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
        end
        for (int i = 0; i < 4; i++) begin
            quad[i] = {1'b0, pair[2 * i]} + {1'b0, pair[2 * i + 1]};
        end
        for (int i = 0; i < 2; i++) begin
            octet[i] = {1'b0, quad[2 * i]} + {1'b0, quad[2 * i + 1]};
        end
        return {1'b0, octet[0]} + {1'b0, octet[1]};
    endfunction

    // beat position one cycle on
    logic       phase_valid;
    logic [3:0] phase_index;
    logic       load;
    logic       scan;

    assign load = phase_valid & (phase_index[3:2] == 2'd0);
    assign scan = phase_valid & (phase_index[3:2] != 2'd0);

    // skew correction, four stamps per beat
    logic [3:0][15:0] corrected;
    logic [3:0][15:0] corrected_q;
    logic [15:0]      reference;
    logic [6:0]       birth_first;
    logic             corrected_clk;
    logic             reference_clk;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            corrected[lane] = beat_data[16 * lane +: 16] - cfg_skew[{beat_index[1:0], 2'(lane)}];
        end
    end

    // only beats 0 to 3 are loaded into the offsets
    clock_gate u_corrected_gate (
        .clk     (clk),
        .en      (beat_valid && beat_index[3:2] == 2'd0),
        .test_en (scan_en),
        .gclk    (corrected_clk)
    );

    always_ff @(posedge corrected_clk) begin
        corrected_q <= corrected;
    end

    always_ff @(posedge clk) begin
        phase_index <= beat_index;
    end

    clock_gate u_reference_gate (
        .clk     (clk),
        .en      (beat_valid && beat_index == 4'd0),
        .test_en (scan_en),
        .gclk    (reference_clk)
    );

    always_ff @(posedge reference_clk) begin
        reference <= corrected[0];
        birth_first <= beat_birth;
    end

    // offsets from stamp 0 with the sign bit inverted, so that they order as
    // unsigned numbers. the scan shifts two bits out of every offset per cycle.
    // the offsets and the select state are clocked only by the beats of an
    // event, so every edge that is not a load is a scan step.
    logic [15:0][15:0] offset;
    logic              select_clk;

    clock_gate u_select_gate (
        .clk     (clk),
        .en      (phase_valid),
        .test_en (scan_en),
        .gclk    (select_clk)
    );

    always_ff @(posedge select_clk) begin
        if (load) begin
            offset[15:4] <= offset[11:0];
            for (int lane = 0; lane < 4; lane++) begin
                offset[lane] <= (corrected_q[lane] - reference) ^ 16'h8000;
            end
        end else begin
            for (int i = 0; i < 16; i++) begin
                offset[i] <= {offset[i][13:0], 2'b00};
            end
        end
    end

    // radix select of the eighth smallest offset, two bits per cycle. below
    // marks offsets known to be smaller, equal those matching the prefix found
    // so far, and need counts the offsets still to be taken from equal.
    logic [15:0] upper;
    logic [15:0] lower;
    logic [15:0] below;
    logic [15:0] equal;
    logic [3:0]  need;
    logic [4:0]  count_a;
    logic [4:0]  count_b;
    logic [4:0]  count_c;
    // fewer than eight offsets are ever below, so the top bits stay zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0]  count_e;
    logic [4:0]  count_l1;
    logic [4:0]  count_l2;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        bit_high;
    logic        bit_low;
    logic [3:0]  need_high;
    logic [3:0]  need_next;
    logic [15:0] below_next;
    logic [15:0] equal_next;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            upper[i] = offset[i][15];
            lower[i] = offset[i][14];
        end
    end

    assign count_a = popcount(equal & ~upper);
    assign count_b = popcount(equal & ~(upper & lower));
    assign count_c = popcount(equal & ~upper & ~lower);
    assign count_e = popcount(equal & ~upper & lower);
    assign count_l1 = popcount(below & upper);
    assign count_l2 = popcount(below & lower);

    assign bit_high = count_a < {1'b0, need};
    assign bit_low = bit_high ? (count_b < {1'b0, need}) : (count_c < {1'b0, need});
    assign need_high = need - count_a[3:0];

    always_comb begin
        case ({bit_high, bit_low})
            2'b11:   need_next = need - count_b[3:0];
            2'b10:   need_next = need_high;
            2'b01:   need_next = need - count_c[3:0];
            default: need_next = need;
        endcase
    end

    assign below_next = below | (equal & ((~upper & {16{bit_high}}) | (~(upper ^ {16{bit_high}}) & ~lower & {16{bit_low}})));
    assign equal_next = equal & ~(upper ^ {16{bit_high}}) & ~(lower ^ {16{bit_low}});

    // the eight selected offsets have n_high ones in the upper bit of the pair
    // and n_low in the lower bit. their terms are added in the next cycle.
    logic       term_valid;
    logic [3:0] term_index;
    logic [3:0] term_high;
    logic [3:0] term_cross;
    logic [2:0] term_l1;
    logic [2:0] term_l2;
    logic       term_low;
    logic       term_clk;

    always_ff @(posedge select_clk) begin
        if (load) begin
            below <= '0;
            equal <= '1;
            need <= 4'd8;
        end else begin
            below <= below_next;
            equal <= equal_next;
            need <= need_next;
        end
    end

    clock_gate u_term_gate (
        .clk     (clk),
        .en      (scan),
        .test_en (scan_en),
        .gclk    (term_clk)
    );

    always_ff @(posedge term_clk) begin
        term_index <= phase_index;
        term_high <= bit_high ? need_high : 4'd0;
        term_cross <= bit_high ? count_e[3:0] : 4'd0;
        term_l1 <= count_l1[2:0];
        term_l2 <= count_l2[2:0];
        term_low <= bit_low;
    end

    // sum of the eight smallest offsets, with 8 * (stamp 0 - 0x8000) folded in
    // two steps before the end while stamp 0 of this event is still held
    logic [3:0]  n_high;
    logic [3:0]  n_low;
    logic [4:0]  increment;
    logic [18:0] fold;
    logic [16:0] sum;
    logic [18:0] sum_next;

    assign n_high = {1'b0, term_l1} + term_high;
    assign n_low = {1'b0, term_l2} + term_cross + (term_low ? need : 4'd0);
    assign increment = {n_high, 1'b0} + {1'b0, n_low};
    assign fold = (term_index == 4'd10) ? {2'b00, reference ^ 16'h8000, 1'b0} : 19'd0;
    assign sum_next = ((term_index == 4'd4) ? 19'd0 : {sum, 2'b00}) + {14'd0, increment} + fold;

    // result held until its record slot
    logic [15:0] hold_time;
    logic [6:0]  hold_birth;
    logic [3:0]  out_count;
    logic [3:0]  valid_count;
    logic        out_load;
    logic        sum_clk;
    logic        hold_clk;
    logic        out_clk;

    assign out_load = (out_count == 4'd1);

    clock_gate u_sum_gate (
        .clk     (clk),
        .en      (term_valid),
        .test_en (scan_en),
        .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum <= sum_next[16:0];
    end

    clock_gate u_hold_gate (
        .clk     (clk),
        .en      (term_valid && term_index == 4'd11),
        .test_en (scan_en),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_time <= sum_next[18:3];
    end

    always_ff @(posedge clk) begin
        if (beat_valid && beat_index == 4'd11) begin
            hold_birth <= birth_first;
        end
    end

    clock_gate u_out_gate (
        .clk     (clk),
        .en      (out_load),
        .test_en (scan_en),
        .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
        ev_time <= hold_time;
        ev_birth <= hold_birth;
    end

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            phase_valid <= 1'b0;
            term_valid <= 1'b0;
            out_count <= 4'd0;
            valid_count <= 4'd0;
            ev_valid <= 1'b0;
        end else begin
            phase_valid <= beat_valid;
            term_valid <= scan;
            if (beat_valid && beat_index == 4'd11) begin
                out_count <= 4'd9;
            end else if (out_count != 4'd0) begin
                out_count <= out_count - 4'd1;
            end
            if (out_load) begin
                valid_count <= 4'd11;
            end else if (valid_count != 4'd0) begin
                valid_count <= valid_count - 4'd1;
            end
            ev_valid <= (valid_count == 4'd1);
        end
    end

endmodule
