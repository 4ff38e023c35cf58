
module tb_reset_known;

    localparam logic [31:0] IDLE_WORD = 32'hBCBCBCBC;
    localparam logic [3:0]  IDLE_K = 4'b1111;

    logic        clk_core;
    logic        clk_sns;
    logic        clk_rxu;
    logic        clk_rxd;
    logic        clk_tx;
    logic        resets_n;
    logic        sns_ready;
    logic [31:0] txu_data;
    logic [3:0]  txu_k;
    logic [31:0] txd_data;
    logic [3:0]  txd_k;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        pm_stop_ack;
    logic [7:0]  scan_out;

    // functional mode with quiet ports: receivers see commas, nothing is requested
    manadora_cep dut (
        .clk_core    (clk_core),
        .clk_sns     (clk_sns),
        .clk_rxu     (clk_rxu),
        .clk_rxd     (clk_rxd),
        .clk_tx      (clk_tx),
        .por_n       (resets_n),
        .rst_core_n  (resets_n),
        .rst_sns_n   (resets_n),
        .rst_rxu_n   (resets_n),
        .rst_rxd_n   (resets_n),
        .rst_tx_n    (resets_n),
        .sns_data    (64'd0),
        .sns_valid   (1'b0),
        .sns_first   (1'b0),
        .sns_ready   (sns_ready),
        .rxu_data    (IDLE_WORD),
        .rxu_k       (IDLE_K),
        .txu_data    (txu_data),
        .txu_k       (txu_k),
        .rxd_data    (IDLE_WORD),
        .rxd_k       (IDLE_K),
        .txd_data    (txd_data),
        .txd_k       (txd_k),
        .cfg_req     (1'b0),
        .cfg_we      (1'b0),
        .cfg_addr    (16'd0),
        .cfg_wdata   (32'd0),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata),
        .pm_stop_req (1'b0),
        .pm_stop_ack (pm_stop_ack),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    int unsigned reset_cycles;
    int unsigned known_after;
    int unsigned run_cycles;
    bit          clocks_on;
    bit          in_reset;
    bit          released;
    int unsigned core_cycle;
    int unsigned sns_cycle;
    int unsigned tx_cycle;
    int unsigned failures;
    int unsigned samples;
    int          core_last_unknown = -1;
    int          sns_last_unknown = -1;
    int          tx_last_unknown = -1;

    // every clock at its functional period, each with its own phase
    task automatic run_clock(ref logic clock, input real period, input real phase);
        clock = 1'b0;
        wait (clocks_on);
        #(phase);
        forever begin
            #(period / 2.0) clock = 1'b1;
            #(period / 2.0) clock = 1'b0;
        end
    endtask

    initial run_clock(clk_core, 8.333, 0.7);
    initial run_clock(clk_sns, 10.0, 2.9);
    initial run_clock(clk_rxu, 12.8, 4.1);
    initial run_clock(clk_rxd, 12.8, 5.3);
    initial run_clock(clk_tx, 12.8, 1.9);

    task automatic report_unknown(string name, string value, int unsigned cycle);
        failures++;
        if (failures <= 20)
            $display("FAIL: %s is %s at %.3f ns, cycle %0d after release", name, value, $realtime, cycle);
    endtask

    task automatic report_active(string name, string value);
        failures++;
        if (failures <= 20)
            $display("FAIL: %s is %s in reset at %.3f ns", name, value, $realtime);
    endtask

    function automatic string unknown_until(int cycle);
        return cycle < 0 ? "never unknown" : $sformatf("unknown until cycle %0d", cycle);
    endfunction

    // in reset every port output is inactive at once, without a clock
    task automatic check_inactive();
        samples++;
        if (sns_ready !== 1'b0)
            report_active("sns_ready", $sformatf("%b", sns_ready));
        if (cfg_ack !== 1'b0)
            report_active("cfg_ack", $sformatf("%b", cfg_ack));
        if (pm_stop_ack !== 1'b0)
            report_active("pm_stop_ack", $sformatf("%b", pm_stop_ack));
        if (txu_data !== IDLE_WORD || txu_k !== IDLE_K)
            report_active("txu_k/txu_data", $sformatf("%b/%h", txu_k, txu_data));
        if (txd_data !== IDLE_WORD || txd_k !== IDLE_K)
            report_active("txd_k/txd_data", $sformatf("%b/%h", txd_k, txd_data));
    endtask

    // outputs are read at the falling edge of their own clock, after the cycles stated
    always @(negedge clk_core) begin
        if (in_reset)
            check_inactive();
        if (released) begin
            core_cycle++;
            if (core_cycle >= known_after) begin
                samples++;
                if ($isunknown(cfg_ack))
                    report_unknown("cfg_ack", $sformatf("%b", cfg_ack), core_cycle);
                if ($isunknown(pm_stop_ack))
                    report_unknown("pm_stop_ack", $sformatf("%b", pm_stop_ack), core_cycle);
            end
            if ($isunknown({cfg_ack, pm_stop_ack}))
                core_last_unknown = core_cycle;
        end
    end

    always @(negedge clk_sns) begin
        if (in_reset)
            check_inactive();
        if (released) begin
            sns_cycle++;
            if (sns_cycle >= known_after) begin
                samples++;
                if ($isunknown(sns_ready))
                    report_unknown("sns_ready", $sformatf("%b", sns_ready), sns_cycle);
            end
            if ($isunknown(sns_ready))
                sns_last_unknown = sns_cycle;
        end
    end

    always @(negedge clk_tx) begin
        if (in_reset)
            check_inactive();
        if (released) begin
            tx_cycle++;
            if (tx_cycle >= known_after) begin
                samples++;
                if ($isunknown(txu_k))
                    report_unknown("txu_k", $sformatf("%b", txu_k), tx_cycle);
                if ($isunknown(txd_k))
                    report_unknown("txd_k", $sformatf("%b", txd_k), tx_cycle);
                if ($isunknown(txu_data))
                    report_unknown("txu_data", $sformatf("%h", txu_data), tx_cycle);
                if ($isunknown(txd_data))
                    report_unknown("txd_data", $sformatf("%h", txd_data), tx_cycle);
            end
            if ($isunknown({txu_k, txd_k, txu_data, txd_data}))
                tx_last_unknown = tx_cycle;
        end
    end

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles))
            reset_cycles = 16;
        if (!$value$plusargs("known_after=%d", known_after))
            known_after = 0;
        if (!$value$plusargs("run_cycles=%d", run_cycles))
            run_cycles = 800;

        // resets fall before any clock runs, and the outputs must follow at once
        resets_n = 1'b1;
        #1 resets_n = 1'b0;
        in_reset = 1'b1;
        #1 check_inactive();
        clocks_on = 1'b1;

        // release between edges, after reset_cycles of the slowest clock
        #(reset_cycles * 12.8 + 3.3);
        in_reset = 1'b0;
        resets_n = 1'b1;
        released = 1'b1;

        // long enough for the index sweep and a status packet on both lanes
        #(run_cycles * 8.333);
        $display("clk_core: %0d cycles after release, outputs %s", core_cycle, unknown_until(core_last_unknown));
        $display("clk_sns: %0d cycles after release, outputs %s", sns_cycle, unknown_until(sns_last_unknown));
        $display("clk_tx: %0d cycles after release, outputs %s", tx_cycle, unknown_until(tx_last_unknown));
        $display("checked from cycle %0d after release, %0d samples", known_after, samples);
        if (failures == 0)
            $display("RESET KNOWN PASS");
        else
            $error("RESET KNOWN FAIL: %0d unknown or active outputs", failures);
        $finish;
    end

endmodule
