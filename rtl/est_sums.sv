module est_sums #(
    parameter int COUNTS_PER_CYCLE = 16
) (
    input  logic        clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        por_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        srst_n,
    input  logic        scan_en,
    input  logic        beat_valid,
    input  logic [3:0]  beat_index,
    input  logic [63:0] beat_data,
    output logic        div_valid,
    output logic [21:0] div_x_num,
    output logic [21:0] div_y_num,
    output logic [15:0] div_den,
    output logic [15:0] ev_energy
);

    // beats summed in one cycle, a divisor of the eight count beats
    localparam int GROUP = COUNTS_PER_CYCLE / 8;
    localparam logic [1:0] LAST_POSITION = 2'(GROUP - 1);

    if (GROUP != 1 && GROUP != 2 && GROUP != 4) begin : group_check
        $error("COUNTS_PER_CYCLE must be 8, 16 or 32");
    end

    logic count_beat;
    logic fire;
    logic first_group;
    logic last_group;

    assign count_beat = beat_valid & (beat_index[3:2] != 2'd0);
    assign fire = count_beat & ((beat_index[1:0] & LAST_POSITION) == LAST_POSITION);
    assign first_group = beat_index == 4'(3 + GROUP);
    assign last_group = beat_index == 4'd11;

    // earlier beats of a group are held
    logic [GROUP-1:0][63:0] operand;

    for (genvar position = 0; position < GROUP; position++) begin : group_beat
        if (position == GROUP - 1) begin : current
            assign operand[position] = beat_data;
        end else begin : held
            logic [63:0] hold;
            logic        hold_clk;

            clock_gate u_hold_gate (
                .clk     (clk),
                .en      (count_beat && (beat_index[1:0] & LAST_POSITION) == 2'(position)),
                .test_en (scan_en),
                .gclk    (hold_clk)
            );

            always_ff @(posedge hold_clk) begin
                hold <= beat_data;
            end

            assign operand[position] = hold;
        end
    end

    // row energy and column moment of each beat
    logic [GROUP-1:0][10:0] row_sum;
    logic [GROUP-1:0][9:0]  column_one;
    logic [GROUP-1:0][9:0]  column_two;
    logic [GROUP-1:0][9:0]  column_four;
    logic [GROUP-1:0][12:0] column_sum;

    always_comb begin
        for (int position = 0; position < GROUP; position++) begin
            row_sum[position] = 11'(operand[position][7:0]) + 11'(operand[position][15:8])
                              + 11'(operand[position][23:16]) + 11'(operand[position][31:24])
                              + 11'(operand[position][39:32]) + 11'(operand[position][47:40])
                              + 11'(operand[position][55:48]) + 11'(operand[position][63:56]);
            column_one[position] = 10'(operand[position][15:8]) + 10'(operand[position][31:24])
                                 + 10'(operand[position][47:40]) + 10'(operand[position][63:56]);
            column_two[position] = 10'(operand[position][23:16]) + 10'(operand[position][31:24])
                                 + 10'(operand[position][55:48]) + 10'(operand[position][63:56]);
            column_four[position] = 10'(operand[position][39:32]) + 10'(operand[position][47:40])
                                  + 10'(operand[position][55:48]) + 10'(operand[position][63:56]);
            column_sum[position] = 13'(column_one[position]) + 13'({column_two[position], 1'b0})
                                 + 13'({column_four[position], 2'b00});
        end
    end

    logic                   sum_valid;
    logic                   sum_first;
    logic                   sum_last;
    logic [GROUP-1:0][10:0] row_q;
    logic [GROUP-1:0][12:0] column_q;
    logic                   term_clk;

    clock_gate u_term_gate (
        .clk     (clk),
        .en      (fire),
        .test_en (scan_en),
        .gclk    (term_clk)
    );

    always_ff @(posedge term_clk) begin
        row_q <= row_sum;
        column_q <= column_sum;
    end

    always_ff @(posedge clk) begin
        sum_first <= first_group;
        sum_last <= last_group;
    end

    // rows are accumulated as running energies, so that the row moment is
    // 8 * energy less the sum of the energy after each row. the row moment is
    // below 2^16, so the sums are kept modulo 2^16.
    logic [13:0] energy;
    logic [15:0] column_moment;
    logic [15:0] running;
    logic [13:0] energy_next;
    logic [15:0] column_next;
    logic [15:0] running_next;
    logic        accumulate_clk;

    always_comb begin
        energy_next = sum_first ? 14'd0 : energy;
        column_next = sum_first ? 16'd0 : column_moment;
        running_next = sum_first ? 16'd0 : running + 16'(energy) * 16'(GROUP);
        for (int position = 0; position < GROUP; position++) begin
            energy_next = energy_next + 14'(row_q[position]);
            column_next = column_next + 16'(column_q[position]);
            running_next = running_next + 16'(row_q[position]) * 16'(GROUP - position);
        end
    end

    clock_gate u_accumulate_gate (
        .clk     (clk),
        .en      (sum_valid),
        .test_en (scan_en),
        .gclk    (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        energy <= energy_next;
        column_moment <= column_next;
        running <= running_next;
    end

    // divider operands and energy record
    logic        sums_done;
    logic [3:0]  divide_count;
    logic [15:0] row_moment;
    logic [15:0] column_out;
    logic [15:0] row_out;
    logic [13:0] energy_out;
    logic [13:0] energy_record;
    logic        operand_clk;
    logic        record_clk;

    assign row_moment = {energy[12:0], 3'b000} - running;

    clock_gate u_operand_gate (
        .clk     (clk),
        .en      (sums_done),
        .test_en (scan_en),
        .gclk    (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        column_out <= column_moment;
        row_out <= row_moment;
        energy_out <= energy;
    end

    clock_gate u_record_gate (
        .clk     (clk),
        .en      (div_valid),
        .test_en (scan_en),
        .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
        energy_record <= energy_out;
    end

    assign div_x_num = {1'b0, column_out, 5'd0};
    assign div_y_num = {1'b0, row_out, 5'd0};
    assign div_den = {2'b00, energy_out};
    assign ev_energy = {2'b00, energy_record};

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            sum_valid <= 1'b0;
            sums_done <= 1'b0;
            divide_count <= 4'd0;
            div_valid <= 1'b0;
        end else begin
            sum_valid <= fire;
            sums_done <= sum_valid & sum_last;
            if (sums_done) begin
                divide_count <= 4'd9;
            end else if (divide_count != 4'd0) begin
                divide_count <= divide_count - 4'd1;
            end
            div_valid <= (divide_count == 4'd1);
        end
    end

endmodule
