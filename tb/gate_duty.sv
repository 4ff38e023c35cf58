module gate_duty (
    input logic clk,
    input logic en
);

    longint unsigned cycles = 0;
    longint unsigned open_cycles = 0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (en) begin
            open_cycles <= open_cycles + 1;
        end
    end

    final begin
        $display("gate duty %m %0d %0d", open_cycles, cycles);
    end

endmodule

bind clock_gate gate_duty u_duty (
    .clk (clk),
    .en  (en)
);
