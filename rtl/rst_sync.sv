module rst_sync (
    input  logic clk,
    input  logic scan_mode,
    input  logic por_pin_n,
    input  logic rst_pin_n,
    output logic por_sync_n,
    output logic rst_async_n,
    output logic rst_sync_n
);

    logic domain_pin_n;
    logic por_first;
    logic por_second;
    logic rst_first;
    logic rst_second;
    logic rst_sampled_n;

    assign domain_pin_n = por_pin_n & rst_pin_n;

    // power-on reset
    always_ff @(posedge clk or negedge por_pin_n) begin
        if (!por_pin_n) begin
            por_first <= 1'b0;
            por_second <= 1'b0;
        end else begin
            por_first <= 1'b1;
            por_second <= por_first;
        end
    end

    // domain reset, asserted at once
    always_ff @(posedge clk or negedge domain_pin_n) begin
        if (!domain_pin_n) begin
            rst_first <= 1'b0;
            rst_second <= 1'b0;
        end else begin
            rst_first <= 1'b1;
            rst_second <= rst_first;
        end
    end

    // domain reset, asserted and released at clock edges
    sync_bit #(
        .WIDTH (1)
    ) u_sample (
        .clk   (clk),
        .rst_n (por_pin_n),
        .d     (domain_pin_n),
        .q     (rst_sampled_n)
    );

    // test mode bypass
    assign por_sync_n = scan_mode ? por_pin_n : por_second;
    assign rst_async_n = scan_mode ? domain_pin_n : rst_second;
    assign rst_sync_n = scan_mode ? domain_pin_n : rst_sampled_n;

endmodule
