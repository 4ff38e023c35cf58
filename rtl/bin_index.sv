module bin_index (
    input  logic        clk,
    input  logic        por_n,
    input  logic        srst_n,
    input  logic        scan_en,

    output logic        even_a_en,
    output logic        even_a_we,
    output logic [8:0]  even_a_addr,
    output logic [15:0] even_a_wdata,
    input  logic [15:0] even_a_rdata,
    output logic        even_b_en,
    output logic        even_b_we,
    output logic [8:0]  even_b_addr,
    output logic [15:0] even_b_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] even_b_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        odd_a_en,
    output logic        odd_a_we,
    output logic [8:0]  odd_a_addr,
    output logic [15:0] odd_a_wdata,
    input  logic [15:0] odd_a_rdata,
    output logic        odd_b_en,
    output logic        odd_b_we,
    output logic [8:0]  odd_b_addr,
    output logic [15:0] odd_b_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] odd_b_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic        lk_valid,
    input  logic [8:0]  lk_even_addr,
    input  logic [8:0]  lk_odd_addr,
    output logic [15:0] lk_even_word,
    output logic [15:0] lk_odd_word,

    input  logic        bop_valid,
    output logic        bop_ready,
    input  logic        bop_clear,
    input  logic [9:0]  bop_bin,
    input  logic [8:0]  bop_slot,
    input  logic [5:0]  bop_fine,
    output logic        bop_done,

    input  logic        sweep_start,
    output logic        sweeping,
    output logic        index_dirty,
    input  logic        dirty_set,
    input  logic        drain_clean,
    output logic        cnt_replaced
);

    typedef enum logic [1:0] {
        OP_IDLE,
        OP_READ,
        OP_CAPTURE,
        OP_WRITE
    } op_state_t;

    op_state_t   op_state;
    logic        op_clear;
    logic        op_odd;
    logic [8:0]  op_addr;
    logic [8:0]  op_slot;
    logic [5:0]  op_fine;
    logic        replace_check;

    logic [15:0] even_a_capture;
    logic [15:0] odd_a_capture;
    logic [9:0]  even_b_capture;
    logic [9:0]  odd_b_capture;

    logic        even_hit;
    logic        odd_hit;
    logic        blank_hit;
    logic        even_bypass;
    logic        odd_bypass;
    logic        blank;
    logic [15:0] write_word;

    logic [7:0]  sweep_count;
    logic        sweep_write;
    logic        sweep_end;
    logic        fresh;

    logic [9:0]  op_capture;
    logic        write_go;
    logic        op_write;
    logic        even_write;
    logic        odd_write;
    logic        op_read;
    logic [15:0] op_word;

    // macro read capture, nothing between pins and flops
    always_ff @(posedge clk) begin
        even_a_capture <= even_a_rdata;
        odd_a_capture <= odd_a_rdata;
        even_b_capture <= even_b_rdata[15:6];
        odd_b_capture <= odd_b_rdata[15:6];
    end

    // bin operation
    assign op_capture = op_odd ? odd_b_capture : even_b_capture;
    assign write_go = !op_clear || (op_capture[9] && op_capture[8:0] == op_slot);
    assign op_write = op_state == OP_WRITE && write_go;
    assign even_write = op_write && !op_odd;
    assign odd_write = op_write && op_odd;
    assign op_read = op_state == OP_READ;
    assign op_word = op_clear ? 16'd0 : {1'b1, op_slot, op_fine};
    assign bop_ready = op_state == OP_IDLE && !sweeping;
    assign bop_done = op_state == OP_WRITE;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            op_state <= OP_IDLE;
            replace_check <= 1'b0;
        end else begin
            replace_check <= op_state == OP_WRITE && !op_clear;
            case (op_state)
                OP_IDLE: begin
                    if (bop_valid && bop_ready) begin
                        op_state <= OP_READ;
                    end
                end
                OP_READ: begin
                    if (op_clear) begin
                        op_state <= OP_CAPTURE;
                    end else begin
                        op_state <= OP_WRITE;
                    end
                end
                OP_CAPTURE: begin
                    op_state <= OP_WRITE;
                end
                default: begin
                    op_state <= OP_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (bop_valid && bop_ready) begin
            op_clear <= bop_clear;
            op_odd <= bop_bin[0];
            op_addr <= bop_bin[9:1];
            op_slot <= bop_slot;
            op_fine <= bop_fine;
        end
    end

    assign cnt_replaced = replace_check && op_capture[9];

    // sweep, port a on the lower half and port b on the upper half
    assign sweep_write = sweeping && op_state == OP_IDLE;
    assign sweep_end = sweep_write && sweep_count == 8'hFF;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            sweeping <= 1'b0;
            sweep_count <= 8'd0;
            fresh <= 1'b1;
        end else begin
            fresh <= 1'b0;
            if ((fresh && index_dirty) || sweep_start) begin
                sweeping <= 1'b1;
                sweep_count <= 8'd0;
            end else if (sweep_write) begin
                sweep_count <= sweep_count + 8'd1;
                if (sweep_end) begin
                    sweeping <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            index_dirty <= 1'b1;
        end else if (dirty_set) begin
            index_dirty <= 1'b1;
        end else if (drain_clean || sweep_end) begin
            index_dirty <= 1'b0;
        end
    end

    // port a: lookup read, or sweep write
    // a lookup that meets a port b write to its address leaves port a idle and takes the write data
    assign even_a_en = sweep_write || (lk_valid && !sweeping && !(even_write && lk_even_addr == op_addr));
    assign even_a_we = sweep_write;
    assign even_a_addr = sweep_write ? {1'b0, sweep_count} : lk_even_addr;
    assign even_a_wdata = 16'd0;

    assign odd_a_en = sweep_write || (lk_valid && !sweeping && !(odd_write && lk_odd_addr == op_addr));
    assign odd_a_we = sweep_write;
    assign odd_a_addr = sweep_write ? {1'b0, sweep_count} : lk_odd_addr;
    assign odd_a_wdata = 16'd0;

    // port b: read and write of a bin operation, or sweep write
    assign even_b_en = sweep_write || ((op_read || op_write) && !op_odd);
    assign even_b_we = sweep_write || op_write;
    assign even_b_addr = sweep_write ? {1'b1, sweep_count} : op_addr;
    assign even_b_wdata = sweep_write ? 16'd0 : op_word;

    assign odd_b_en = sweep_write || ((op_read || op_write) && op_odd);
    assign odd_b_we = sweep_write || op_write;
    assign odd_b_addr = sweep_write ? {1'b1, sweep_count} : op_addr;
    assign odd_b_wdata = sweep_write ? 16'd0 : op_word;

    // lookup bypass, a sweeping index reads as empty
    // the write word holds for the capture cycle because writes are at least three edges apart
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            even_hit <= 1'b0;
            odd_hit <= 1'b0;
            blank_hit <= 1'b0;
            even_bypass <= 1'b0;
            odd_bypass <= 1'b0;
            blank <= 1'b0;
        end else begin
            even_hit <= lk_valid && even_write && lk_even_addr == op_addr;
            odd_hit <= lk_valid && odd_write && lk_odd_addr == op_addr;
            blank_hit <= lk_valid && sweeping;
            even_bypass <= even_hit;
            odd_bypass <= odd_hit;
            blank <= blank_hit;
        end
    end

    logic write_clk;

    clock_gate u_write_gate (
        .clk     (clk),
        .en      (op_write),
        .test_en (scan_en),
        .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_word <= op_word;
    end

    assign lk_even_word = blank ? 16'd0 : even_bypass ? write_word : even_a_capture;
    assign lk_odd_word = blank ? 16'd0 : odd_bypass ? write_word : odd_a_capture;

endmodule
