module divider (
    input  logic        clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        por_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        srst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [21:0] dividend,
    input  logic [15:0] divisor,
    output logic        out_valid,
    output logic [7:0]  quotient
);

    // input register
    logic        valid_in_q;
    logic [21:0] dividend_q;
    logic [15:0] divisor_q;
    logic        operand_clk;

    clock_gate u_operand_gate (
        .clk     (clk),
        .en      (in_valid),
        .test_en (scan_en),
        .gclk    (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        dividend_q <= dividend;
        divisor_q <= divisor;
    end

    // stage k forms quotient bit k. the quotient is below 256, so before stage k
    // the remainder is below divisor * 2^(k+1) and fits in 17 + k bits. every
    // stage is clocked only when it takes a valid division, so the quotient is
    // new in the out_valid cycle and not before.
    logic [8:1][21:0] remainder;
    logic [8:1][15:0] stage_divisor;
    logic [7:1][7:0]  partial;
    logic [8:1]       stage_valid;

    assign remainder[8] = dividend_q;
    assign stage_divisor[8] = divisor_q;
    assign stage_valid[8] = valid_in_q;

    for (genvar k = 7; k >= 1; k--) begin : stage
        localparam int WIDTH_IN = (17 + k < 22) ? 17 + k : 22;
        localparam int WIDTH_OUT = (16 + k < 22) ? 16 + k : 22;

        logic [16:0]          difference;
        logic [WIDTH_OUT-1:0] remainder_q;
        logic [15:0]          divisor_hold;
        logic [7:k]           quotient_q;
        logic                 valid_q;
        logic                 stage_clk;

        clock_gate u_stage_gate (
            .clk     (clk),
            .en      (stage_valid[k + 1]),
            .test_en (scan_en),
            .gclk    (stage_clk)
        );

        assign difference = 17'(remainder[k + 1][WIDTH_IN-1:k]) - 17'(stage_divisor[k + 1]);

        always_ff @(posedge stage_clk) begin
            if (difference[16]) begin
                remainder_q <= remainder[k + 1][WIDTH_OUT-1:0];
            end else begin
                remainder_q <= WIDTH_OUT'({difference[15:0], remainder[k + 1][k-1:0]});
            end
            divisor_hold <= stage_divisor[k + 1];
        end

        if (k == 7) begin : first
            always_ff @(posedge stage_clk) begin
                quotient_q <= ~difference[16];
            end
        end else begin : later
            always_ff @(posedge stage_clk) begin
                quotient_q <= {partial[k + 1][7:k + 1], ~difference[16]};
            end
        end

        always_ff @(posedge clk) begin
            if (!srst_n) begin
                valid_q <= 1'b0;
            end else begin
                valid_q <= stage_valid[k + 1];
            end
        end

        assign remainder[k] = 22'(remainder_q);
        assign stage_divisor[k] = divisor_hold;
        assign partial[k] = {quotient_q, k'(0)};
        assign stage_valid[k] = valid_q;
    end

    // last stage and zero divisor
    logic last_bit;
    logic quotient_clk;

    assign last_bit = remainder[1][16:0] >= 17'(stage_divisor[1]);

    clock_gate u_quotient_gate (
        .clk     (clk),
        .en      (stage_valid[1]),
        .test_en (scan_en),
        .gclk    (quotient_clk)
    );

    always_ff @(posedge quotient_clk) begin
        if (stage_divisor[1] == 16'd0) begin
            quotient <= 8'd0;
        end else begin
            quotient <= {partial[1][7:1], last_bit};
        end
    end

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            valid_in_q <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_in_q <= in_valid;
            out_valid <= stage_valid[1];
        end
    end

endmodule
