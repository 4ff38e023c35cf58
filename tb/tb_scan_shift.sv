module tb_scan_shift;

    localparam int CHAINS = 8;
    localparam int MARGIN = 64;

    logic       clock;
    logic [7:0] scan_in;
    logic [7:0] scan_out;

    // shift mode: every clock at the tester's rate, resets released, reset synchronizers bypassed
    manadora_cep dut (
        .clk_core    (clock),
        .clk_sns     (clock),
        .clk_rxu     (clock),
        .clk_rxd     (clock),
        .clk_tx      (clock),
        .por_n       (1'b1),
        .rst_core_n  (1'b1),
        .rst_sns_n   (1'b1),
        .rst_rxu_n   (1'b1),
        .rst_rxd_n   (1'b1),
        .rst_tx_n    (1'b1),
        .sns_data    (64'd0),
        .sns_valid   (1'b0),
        .sns_first   (1'b0),
        .sns_ready   (),
        .rxu_data    (32'd0),
        .rxu_k       (4'd0),
        .txu_data    (),
        .txu_k       (),
        .rxd_data    (32'd0),
        .rxd_k       (4'd0),
        .txd_data    (),
        .txd_k       (),
        .cfg_req     (1'b0),
        .cfg_we      (1'b0),
        .cfg_addr    (16'd0),
        .cfg_wdata   (32'd0),
        .cfg_ack     (),
        .cfg_rdata   (),
        .pm_stop_req (1'b0),
        .pm_stop_ack (),
        .scan_en     (1'b1),
        .scan_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    int unsigned length [CHAINS];
    int unsigned cycles;
    int unsigned seed;
    real         half_period;
    logic        sent [CHAINS][$];
    logic        seen [CHAINS][$];

    // xorshift, so that every simulator draws the same bits for one seed
    function automatic bit draw();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed[16];
    endfunction

    // a lone one walks through zeros and a lone zero through ones, then random bits
    function automatic bit pattern_bit(int unsigned index);
        if (index < 16)
            return index == 8;
        if (index < 32)
            return index != 24;
        return draw();
    endfunction

    // bits that differ between what went in and what came out after lag cycles
    function automatic int unsigned mismatches(int chain, int unsigned lag);
        int unsigned count;
        count = 0;
        for (int unsigned cycle = lag; cycle < cycles; cycle++)
            if (seen[chain][cycle] !== sent[chain][cycle - lag])
                count++;
        return count;
    endfunction

    function automatic bit fits(int chain, int unsigned lag);
        for (int unsigned cycle = lag; cycle < cycles; cycle++)
            if (seen[chain][cycle] !== sent[chain][cycle - lag])
                return 0;
        return 1;
    endfunction

    initial begin
        int unsigned period_ns;
        int unsigned longest;
        int          failed;

        failed = 0;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
                $fatal(1, "no +length%0d", chain);
            if (length[chain] == 0)
                $fatal(1, "chain %0d is empty", chain);
            if (length[chain] > longest)
                longest = length[chain];
        end
        if (!$value$plusargs("seed=%d", seed) || seed == 0)
            seed = 1;
        if (!$value$plusargs("period_ns=%d", period_ns))
            period_ns = 40;
        half_period = period_ns / 2.0;

        // long enough for the longest chain's length plus the margin to come out of
        // it, with the margin again to find a longer lag
        cycles = 2 * longest + 2 * MARGIN;
        for (int chain = 0; chain < CHAINS; chain++)
            for (int unsigned cycle = 0; cycle < cycles; cycle++)
                sent[chain].push_back(pattern_bit(cycle));

        clock = 1'b0;
        for (int chain = 0; chain < CHAINS; chain++)
            scan_in[chain] = sent[chain][0];

        // scan_out is read at the falling edge, a full shift after the bit went in
        for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
            #(half_period) clock = 1'b1;
            #(half_period) clock = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain].push_back(scan_out[chain]);
                if (cycle + 1 < cycles)
                    scan_in[chain] = sent[chain][cycle + 1];
            end
        end

        // a bit sent before edge n + 1 leaves the chain after edge n + length
        for (int chain = 0; chain < CHAINS; chain++) begin
            int unsigned errors;
            int unsigned checked;
            int          lag;
            checked = cycles - length[chain] + 1;
            errors = mismatches(chain, length[chain] - 1);
            if (errors == 0) begin
                $display("chain %0d: %0d flops, %0d bits out after %0d cycles", chain, length[chain], checked, length[chain]);
            end else begin
                lag = -1;
                for (int unsigned candidate = 0; candidate + MARGIN < cycles; candidate++)
                    if (lag < 0 && fits(chain, candidate))
                        lag = candidate + 1;
                if (lag < 0)
                    $display("chain %0d: FAIL, %0d of %0d bits wrong after %0d cycles, and no lag fits", chain, errors, checked, length[chain]);
                else
                    $display("chain %0d: FAIL, %0d of %0d bits wrong after %0d cycles, the pattern comes out after %0d", chain, errors, checked, length[chain], lag);
                failed++;
            end
        end

        if (failed == 0)
            $display("SCAN SHIFT PASS");
        else
            $error("SCAN SHIFT FAIL: %0d chains", failed);
        $finish;
    end

endmodule
