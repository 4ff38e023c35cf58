module tx_fifo_write #(
    parameter int AW = 9
) (
    input  logic          clk,
    input  logic          por_n,
    input  logic          srst_n,
    input  logic          scan_en,
    input  logic          wr_valid,
    input  logic [31:0]   wr_word,
    input  logic          wr_commit,
    output logic [AW:0]   room,
    output logic [AW:0]   fill,
    output logic          a_en,
    output logic          a_we,
    output logic [AW-1:0] a_addr,
    output logic [31:0]   a_wdata,
    output logic [AW:0]   wr_gray,
    input  logic [AW:0]   rd_gray
);

    localparam logic [AW:0] DEPTH = 1 << AW;

    function automatic logic [AW:0] gray_to_binary(input logic [AW:0] gray);
        logic [AW:0] binary;
        binary[AW] = gray[AW];
        for (int i = AW - 1; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    logic [AW:0] work_pointer;
    logic [AW:0] work_next;
    logic [AW:0] commit_pointer;
    logic [AW:0] read_gray_sync;
    logic [AW:0] read_pointer;

    // read pointer from the lane
    sync_bit #(
        .WIDTH (AW + 1)
    ) u_read_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (rd_gray),
        .q     (read_gray_sync)
    );

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            read_pointer <= '0;
        end else begin
            read_pointer <= gray_to_binary(read_gray_sync);
        end
    end


    // working and committed write pointers
    logic write_load;
    logic write_clk;

    assign work_next = wr_valid ? work_pointer + 1'b1 : work_pointer;
    assign write_load = wr_valid || !srst_n;

    // the macro takes address and data only with a_en, so they load with the
    // working pointer and are left as they are between writes
    clock_gate u_write_gate (
        .clk     (clk),
        .en      (write_load),
        .test_en (scan_en),
        .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (!srst_n) begin
            work_pointer <= commit_pointer;
        end else begin
            work_pointer <= work_pointer + 1'b1;
        end
    end

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            commit_pointer <= '0;
        end else if (srst_n && wr_valid && wr_commit) begin
            commit_pointer <= work_next;
        end
    end

    // macro port A
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            a_en <= 1'b0;
        end else begin
            a_en <= wr_valid;
        end
    end

    always_ff @(posedge write_clk) begin
        a_addr <= work_pointer[AW-1:0];
        a_wdata <= wr_word;
    end

    assign a_we = 1'b1;

    // room and fill. The fill survives a core reset, which keeps the local stop
    // by it.
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            room <= '0;
        end else begin
            room <= DEPTH - (work_next - read_pointer);
        end
    end

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            fill <= '0;
        end else begin
            fill <= commit_pointer - read_pointer;
        end
    end

    // publication
    gray_stepper #(
        .WIDTH (AW + 1)
    ) u_publish (
        .clk    (clk),
        .rst_n  (por_n),
        .target (commit_pointer),
        .gray   (wr_gray),
        .value  ()
    );

endmodule
