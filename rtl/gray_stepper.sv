module gray_stepper #(
    parameter int WIDTH = 7
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] target,
    output logic [WIDTH-1:0] gray,
    output logic [WIDTH-1:0] value
);

    logic [WIDTH-1:0] value_next;

    assign value_next = (value == target) ? value : value + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= '0;
            gray <= '0;
        end else begin
            value <= value_next;
            gray <= value_next ^ (value_next >> 1);
        end
    end

endmodule
