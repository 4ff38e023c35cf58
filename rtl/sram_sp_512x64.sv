module sram_sp_512x64 (
    input  logic        scan_en,
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    // enable held low during scan shift so that shifting never writes the array
    logic men;

    assign men = en & ~scan_en;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'b0),
        .A_BIST_DIN  (64'b0),
        .A_BIST_BM   (64'b0)
    );

endmodule
