module tb_manadora_cep;
  import manadora_tests::*;

  manadora_pins pins ();

  // block inputs, copied from the bench's pins so that every change reaches the block as an
  // event; a plain copy was merged into a continuous assignment that missed changes made by
  // the bench's class, so each copy tests for a change first
  logic        por_n;
  logic        rst_core_n;
  logic        rst_sns_n;
  logic        rst_rxu_n;
  logic        rst_rxd_n;
  logic        rst_tx_n;
  logic [63:0] sns_data;
  logic        sns_valid;
  logic        sns_first;
  logic [31:0] rxu_data;
  logic [3:0]  rxu_k;
  logic [31:0] rxd_data;
  logic [3:0]  rxd_k;
  logic        cfg_req;
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        pm_stop_req;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;

  // a run with annotated delays moves the synchronous inputs of each domain to its clock's
  // mean arrival inside the block, where their port budgets are counted from, as the chip's
  // balanced clocks would; resets, register port and pm_stop_req are asynchronous
  real delay_sns = 0.0;
  real delay_rxu = 0.0;
  real delay_rxd = 0.0;

  initial begin
    void'($value$plusargs("delay_sns_ns=%f", delay_sns));
    void'($value$plusargs("delay_rxu_ns=%f", delay_rxu));
    void'($value$plusargs("delay_rxd_ns=%f", delay_rxd));
  end

  always @(pins.por_n)
    if (por_n !== pins.por_n)
      por_n = pins.por_n;

  always @(pins.rst_core_n)
    if (rst_core_n !== pins.rst_core_n)
      rst_core_n = pins.rst_core_n;

  always @(pins.rst_sns_n)
    if (rst_sns_n !== pins.rst_sns_n)
      rst_sns_n = pins.rst_sns_n;

  always @(pins.rst_rxu_n)
    if (rst_rxu_n !== pins.rst_rxu_n)
      rst_rxu_n = pins.rst_rxu_n;

  always @(pins.rst_rxd_n)
    if (rst_rxd_n !== pins.rst_rxd_n)
      rst_rxd_n = pins.rst_rxd_n;

  always @(pins.rst_tx_n)
    if (rst_tx_n !== pins.rst_tx_n)
      rst_tx_n = pins.rst_tx_n;

  always @(pins.sns_data)
    if (delay_sns > 0.0)
      sns_data <= #(delay_sns) pins.sns_data;
    else if (sns_data !== pins.sns_data)
      sns_data = pins.sns_data;

  always @(pins.sns_valid)
    if (delay_sns > 0.0)
      sns_valid <= #(delay_sns) pins.sns_valid;
    else if (sns_valid !== pins.sns_valid)
      sns_valid = pins.sns_valid;

  always @(pins.sns_first)
    if (delay_sns > 0.0)
      sns_first <= #(delay_sns) pins.sns_first;
    else if (sns_first !== pins.sns_first)
      sns_first = pins.sns_first;

  always @(pins.rxu_data)
    if (delay_rxu > 0.0)
      rxu_data <= #(delay_rxu) pins.rxu_data;
    else if (rxu_data !== pins.rxu_data)
      rxu_data = pins.rxu_data;

  always @(pins.rxu_k)
    if (delay_rxu > 0.0)
      rxu_k <= #(delay_rxu) pins.rxu_k;
    else if (rxu_k !== pins.rxu_k)
      rxu_k = pins.rxu_k;

  always @(pins.rxd_data)
    if (delay_rxd > 0.0)
      rxd_data <= #(delay_rxd) pins.rxd_data;
    else if (rxd_data !== pins.rxd_data)
      rxd_data = pins.rxd_data;

  always @(pins.rxd_k)
    if (delay_rxd > 0.0)
      rxd_k <= #(delay_rxd) pins.rxd_k;
    else if (rxd_k !== pins.rxd_k)
      rxd_k = pins.rxd_k;

  always @(pins.cfg_req)
    if (cfg_req !== pins.cfg_req)
      cfg_req = pins.cfg_req;

  always @(pins.cfg_we)
    if (cfg_we !== pins.cfg_we)
      cfg_we = pins.cfg_we;

  always @(pins.cfg_addr)
    if (cfg_addr !== pins.cfg_addr)
      cfg_addr = pins.cfg_addr;

  always @(pins.cfg_wdata)
    if (cfg_wdata !== pins.cfg_wdata)
      cfg_wdata = pins.cfg_wdata;

  always @(pins.pm_stop_req)
    if (pm_stop_req !== pins.pm_stop_req)
      pm_stop_req = pins.pm_stop_req;

  always @(pins.scan_en)
    if (scan_en !== pins.scan_en)
      scan_en = pins.scan_en;

  always @(pins.scan_mode)
    if (scan_mode !== pins.scan_mode)
      scan_mode = pins.scan_mode;

  always @(pins.scan_in)
    if (scan_in !== pins.scan_in)
      scan_in = pins.scan_in;


  manadora_cep dut (
    .clk_core    (pins.clk_core),
    .clk_sns     (pins.clk_sns),
    .clk_rxu     (pins.clk_rxu),
    .clk_rxd     (pins.clk_rxd),
    .clk_tx      (pins.clk_tx),
    .por_n       (por_n),
    .rst_core_n  (rst_core_n),
    .rst_sns_n   (rst_sns_n),
    .rst_rxu_n   (rst_rxu_n),
    .rst_rxd_n   (rst_rxd_n),
    .rst_tx_n    (rst_tx_n),
    .sns_data    (sns_data),
    .sns_valid   (sns_valid),
    .sns_first   (sns_first),
    .sns_ready   (pins.sns_ready),
    .rxu_data    (rxu_data),
    .rxu_k       (rxu_k),
    .txu_data    (pins.txu_data),
    .txu_k       (pins.txu_k),
    .rxd_data    (rxd_data),
    .rxd_k       (rxd_k),
    .txd_data    (pins.txd_data),
    .txd_k       (pins.txd_k),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (pins.cfg_ack),
    .cfg_rdata   (pins.cfg_rdata),
    .pm_stop_req (pm_stop_req),
    .pm_stop_ack (pins.pm_stop_ack),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (pins.scan_out)
  );

  manadora_bench bench;

  initial begin
    pins.clk_core = 0;
    pins.clk_sns = 0;
    pins.clk_rxu = 0;
    pins.clk_rxd = 0;
    pins.clk_tx = 0;
    bench = new(pins);
    bench.run();
  end

  // clocks with the bench's periods and phases; a stopped clock finishes its period low
  task automatic clock_loop(int domain);
    while (bench == null || !bench.clocks_started)
      #1;
    #(bench.phase[domain]);
    forever begin
      if (bench.running[domain]) begin
        case (domain)
          0: pins.clk_core = 1;
          1: pins.clk_sns = 1;
          2: pins.clk_rxu = 1;
          3: pins.clk_rxd = 1;
          default: pins.clk_tx = 1;
        endcase
        #(bench.period[domain] / 2.0);
        case (domain)
          0: pins.clk_core = 0;
          1: pins.clk_sns = 0;
          2: pins.clk_rxu = 0;
          3: pins.clk_rxd = 0;
          default: pins.clk_tx = 0;
        endcase
        #(bench.period[domain] / 2.0);
      end else begin
        while (!bench.running[domain])
          #1;
        #(bench.phase[domain]);
      end
    end
  endtask

  initial clock_loop(0);
  initial clock_loop(1);
  initial clock_loop(2);
  initial clock_loop(3);
  initial clock_loop(4);

  // edges and reset changes are handed to the bench in the order the block sees them
  always @(posedge pins.clk_core)
    if (bench != null)
      bench.on_core_edge();

  always @(posedge pins.clk_sns)
    if (bench != null)
      bench.on_sns_edge();

  always @(posedge pins.clk_rxu)
    if (bench != null)
      bench.on_rxu_edge();

  always @(posedge pins.clk_rxd)
    if (bench != null)
      bench.on_rxd_edge();

  always @(posedge pins.clk_tx)
    if (bench != null)
      bench.on_tx_edge();

  always @(negedge rst_tx_n)
    if (bench != null)
      bench.on_tx_reset_fall();

  always @(posedge rst_tx_n)
    if (bench != null)
      bench.on_tx_reset_rise();

  always @(negedge rst_sns_n)
    if (bench != null)
      bench.on_sns_reset_fall();

  always @(negedge rst_core_n)
    if (bench != null) begin
      bench.on_core_reset_cut();
      bench.on_core_reset_fall();
    end

endmodule
