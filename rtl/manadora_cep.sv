module manadora_cep #(
    parameter int COUNTS_PER_CYCLE = 8
) (
    input  logic        clk_core,
    input  logic        clk_sns,
    input  logic        clk_rxu,
    input  logic        clk_rxd,
    input  logic        clk_tx,
    input  logic        por_n,
    input  logic        rst_core_n,
    input  logic        rst_sns_n,
    input  logic        rst_rxu_n,
    input  logic        rst_rxd_n,
    input  logic        rst_tx_n,
    input  logic [63:0] sns_data,
    input  logic        sns_valid,
    input  logic        sns_first,
    output logic        sns_ready,
    input  logic [31:0] rxu_data,
    input  logic [3:0]  rxu_k,
    output logic [31:0] txu_data,
    output logic [3:0]  txu_k,
    input  logic [31:0] rxd_data,
    input  logic [3:0]  rxd_k,
    output logic [31:0] txd_data,
    output logic [3:0]  txd_k,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [15:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    input  logic        pm_stop_req,
    output logic        pm_stop_ack,
    input  logic        scan_en,
    input  logic        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // receive FIFOs of 32 words hold more than the words written during the
    // synchronizer latency plus the longest packet, which is all the core needs
    localparam int RX_AW = 5;
    localparam int RX_WORDS = 1 << RX_AW;

    // chains are stitched in the layout
    assign scan_out = 8'd0;

    // resets
    logic por_core_n;
    logic arst_core_n;
    logic srst_core_n;
    logic por_sns_n;
    logic arst_sns_n;
    logic srst_sns_n;
    logic por_rxu_n;
    logic arst_rxu_n;
    logic srst_rxu_n;
    logic por_rxd_n;
    logic arst_rxd_n;
    logic srst_rxd_n;
    logic por_tx_n;
    logic arst_tx_n;
    logic srst_tx_n;

    rst_sync u_rst_core (
        .clk         (clk_core),
        .scan_mode   (scan_mode),
        .por_pin_n   (por_n),
        .rst_pin_n   (rst_core_n),
        .por_sync_n  (por_core_n),
        .rst_async_n (arst_core_n),
        .rst_sync_n  (srst_core_n)
    );

    rst_sync u_rst_sns (
        .clk         (clk_sns),
        .scan_mode   (scan_mode),
        .por_pin_n   (por_n),
        .rst_pin_n   (rst_sns_n),
        .por_sync_n  (por_sns_n),
        .rst_async_n (arst_sns_n),
        .rst_sync_n  (srst_sns_n)
    );

    rst_sync u_rst_rxu (
        .clk         (clk_rxu),
        .scan_mode   (scan_mode),
        .por_pin_n   (por_n),
        .rst_pin_n   (rst_rxu_n),
        .por_sync_n  (por_rxu_n),
        .rst_async_n (arst_rxu_n),
        .rst_sync_n  (srst_rxu_n)
    );

    rst_sync u_rst_rxd (
        .clk         (clk_rxd),
        .scan_mode   (scan_mode),
        .por_pin_n   (por_n),
        .rst_pin_n   (rst_rxd_n),
        .por_sync_n  (por_rxd_n),
        .rst_async_n (arst_rxd_n),
        .rst_sync_n  (srst_rxd_n)
    );

    rst_sync u_rst_tx (
        .clk         (clk_tx),
        .scan_mode   (scan_mode),
        .por_pin_n   (por_n),
        .rst_pin_n   (rst_tx_n),
        .por_sync_n  (por_tx_n),
        .rst_async_n (arst_tx_n),
        .rst_sync_n  (srst_tx_n)
    );

    // configuration
    logic             cfg_acq_enable;
    logic             cfg_collection;
    logic [8:0]       cfg_node;
    logic [5:0]       cfg_fov_min;
    logic [5:0]       cfg_fov_max;
    logic [5:0]       cfg_hops;
    logic [5:0]       cfg_window;
    logic [5:0]       cfg_match_limit;
    logic [5:0]       cfg_retention;
    logic [5:0]       cfg_hold_timeout;
    logic [3:0]       cfg_link_allow;
    logic [15:0][15:0] cfg_skew;
    logic             sweep_start;

    // NODE and HOLD_LAPSE for the receivers
    logic             rxu_config_req;
    logic             rxu_config_ack;
    logic [8:0]       rxu_node;
    logic [7:0]       rxu_hold_lapse;
    logic             rxd_config_req;
    logic             rxd_config_ack;
    logic [7:0]       rxd_hold_lapse;

    // time bases
    logic [5:0] core_time;
    logic [7:0] tx_time_gray;
    logic [7:0] tx_time;

    // input buffer
    logic             ibuf_wr_en;
    logic             ibuf_wr_we;
    logic [7:0]       ibuf_wr_addr;
    logic [63:0]      ibuf_wr_data;
    logic             ibuf_rd_en;
    logic [7:0]       ibuf_rd_addr;
    logic [63:0]      ibuf_rd_data;
    logic [5:0]       ibuf_pub_gray;
    logic [5:0]       ibuf_read_gray;
    logic [20:0][5:0] slot_wait;
    logic [20:0]      slot_stale;
    logic             acq_active;
    logic             sns_quiet;
    logic [2:0][7:0]  sns_cnt_gray;
    logic [4:0]       ibuf_count;
    logic [2:0]       est_count;

    // estimator
    logic        beat_valid;
    logic [3:0]  beat_index;
    logic [63:0] beat_data;
    logic [6:0]  beat_birth;
    logic        div_valid;
    logic [21:0] div_x_num;
    logic [21:0] div_y_num;
    logic [15:0] div_den;

    // event record
    logic        ev_valid;
    logic [15:0] ev_time;
    logic [6:0]  ev_birth;
    logic [15:0] ev_energy;
    logic [7:0]  ev_x;
    logic [7:0]  ev_y;

    // history
    logic         history_en;
    logic         history_we;
    logic [8:0]   history_addr;
    logic [63:0]  history_wdata;
    logic [63:0]  history_rdata;
    logic [511:0] owned;
    logic         tag_valid;
    logic [8:0]   tag_slot;
    logic         loc_valid;
    logic [15:0]  loc_time;
    logic [5:0]   loc_age;
    logic         close_all;
    logic         closed;
    logic         close_counted;
    logic         timeout_waiting;
    logic [9:0]   live_count;
    logic [15:0]  time_wide;
    logic         dirty_set;

    // bin operations
    logic       bop_valid;
    logic       bop_ready;
    logic       bop_clear;
    logic [9:0] bop_bin;
    logic [8:0] bop_slot;
    logic [5:0] bop_fine;
    logic       bop_done;

    // bin banks
    logic        even_a_en;
    logic        even_a_we;
    logic [8:0]  even_a_addr;
    logic [15:0] even_a_wdata;
    logic [15:0] even_a_rdata;
    logic        even_b_en;
    logic        even_b_we;
    logic [8:0]  even_b_addr;
    logic [15:0] even_b_wdata;
    logic [15:0] even_b_rdata;
    logic        odd_a_en;
    logic        odd_a_we;
    logic [8:0]  odd_a_addr;
    logic [15:0] odd_a_wdata;
    logic [15:0] odd_a_rdata;
    logic        odd_b_en;
    logic        odd_b_we;
    logic [8:0]  odd_b_addr;
    logic [15:0] odd_b_wdata;
    logic [15:0] odd_b_rdata;
    logic        sweeping;
    logic        index_dirty;

    // lookup
    logic        lk_valid;
    logic [8:0]  lk_even_addr;
    logic [8:0]  lk_odd_addr;
    logic [15:0] lk_even_word;
    logic [15:0] lk_odd_word;

    // match records
    logic        mrec_valid;
    logic [1:0]  mrec_kind;
    logic [8:0]  mrec_slot;
    logic        mrec_claimed;
    logic [8:0]  mrec_partner_node;
    logic [15:0] mrec_partner_time;
    logic [78:0] mrec_cdp;
    logic [2:0]  mrec_free;

    // walker records
    logic        wrec_valid;
    logic        wrec_ready;
    logic        wrec_kind;
    logic        wrec_drain;
    logic [8:0]  wrec_slot;
    logic [63:0] wrec_word;

    // pair unit reads of the history
    logic        prd_req;
    logic [8:0]  prd_slot;
    logic        prd_ack;
    logic [63:0] prd_word;

    // pending-pair buffer
    logic        pend_en;
    logic        pend_we;
    logic [8:0]  pend_addr;
    logic [63:0] pend_wdata;
    logic [63:0] pend_rdata;

    // packets
    logic        join_valid;
    logic        join_ready;
    logic [78:0] join_cdp;
    logic        fwd_valid;
    logic        fwd_look;
    logic [31:0] fwd_w0;
    logic [31:0] fwd_w1;
    logic        pkt_valid;
    logic        pkt_ready;
    logic [31:0] pkt_word;
    logic        pkt_last;
    logic [9:0]  holders;

    // receive FIFOs
    logic [RX_WORDS-1:0][31:0] rxu_fifo_words;
    logic [RX_AW-1:0]          rxu_commit_gray;
    logic [RX_AW-1:0]          rxu_rd_gray;
    logic [RX_AW:0]            rxu_avail_words;
    logic [31:0]       rxu_word0;
    logic [31:0]       rxu_word1;
    logic [6:0]        rxu_avail;
    logic [1:0]        rxu_pop;
    logic              rxu_end;
    logic              rxu_flushing;
    logic [RX_WORDS-1:0][31:0] rxd_fifo_words;
    logic [RX_AW-1:0]          rxd_commit_gray;
    logic [RX_AW-1:0]          rxd_rd_gray;
    logic [RX_AW:0]            rxd_avail_words;
    logic [31:0]       rxd_word0;
    logic [31:0]       rxd_word1;
    logic [6:0]        rxd_avail;
    logic [1:0]        rxd_pop;
    logic              rxd_end;
    logic              rxd_flushing;
    logic              hold_rxu;
    logic              hold_rxd;
    logic [3:0][12:0]  rxu_cnt_gray;
    logic [3:0][12:0]  rxd_cnt_gray;

    assign rxu_avail = 7'(rxu_avail_words);
    assign rxd_avail = 7'(rxd_avail_words);

    // relay mailbox
    logic       relay_req;
    logic       relay_ack;
    logic       relay_stop;
    logic [8:0] relay_stop_node;
    logic [5:0] relay_stop_hops;

    // TX FIFOs
    logic        coin_wr_valid;
    logic [31:0] coin_wr_word;
    logic        coin_wr_commit;
    logic [9:0]  coin_room;
    logic [9:0]  coin_fill;
    logic        coin_a_en;
    logic        coin_a_we;
    logic [8:0]  coin_a_addr;
    logic [31:0] coin_a_wdata;
    logic [9:0]  coin_wr_gray;
    logic [9:0]  coin_rd_gray;
    logic        coin_en;
    logic [8:0]  coin_addr;
    logic [31:0] coin_rdata;
    logic        pair_wr_valid;
    logic [31:0] pair_wr_word;
    logic        pair_wr_commit;
    logic [8:0]  pair_room;
    logic [8:0]  pair_fill;
    logic        pair_a_en;
    logic        pair_a_we;
    logic [7:0]  pair_a_addr;
    logic [31:0] pair_a_wdata;
    logic [8:0]  pair_wr_gray;
    logic [8:0]  pair_rd_gray;
    logic        pair_en;
    logic [7:0]  pair_addr;
    logic [31:0] pair_rdata;

    // transmit lanes
    logic            stop_req;
    logic            stop_ack;
    logic            stop_flag;
    logic [8:0]      stop_node;
    logic            lane_req;
    logic            lane_ack;
    logic            lane_collection;
    logic [5:0]      lane_match_limit;
    logic [5:0]      lane_retention;
    logic [3:0]      lane_link_allow;
    logic            core_alive;
    logic            ring_view_req;
    logic            ring_view_ack;
    logic            ring_view_stop;
    logic [8:0]      ring_view_node;
    logic            txd_held;
    logic            txu_held;
    logic [100:0]    tx_cnt_gray;

    // flow and drain
    logic       local_stop;
    logic       ring_stop;
    logic [8:0] ring_stop_node;
    logic       coin_high;
    logic       coin_low;
    logic       pair_high;
    logic       pair_low;
    logic       drain_req;
    logic       lookup_enable;
    logic       rxd_enable;
    logic       fwd_enable;
    logic       drain_clean;
    logic       flush;
    logic       draining;
    logic       drained;
    logic       me_idle;
    logic       pu_idle;
    logic       fwd_idle;

    // counts
    logic cnt_single;
    logic cnt_sender;
    logic cnt_joined;
    logic cnt_timeout;
    logic cnt_drained;
    logic cnt_stale_ibuf;
    logic cnt_stale_history;
    logic cnt_multiple;
    logic cnt_pair;
    logic cnt_no_event;
    logic cnt_duplicate;
    logic cnt_returned;
    logic cnt_co_fwd_drop;
    logic cnt_co_local_drop;
    logic [1:0] cnt_pr_fwd_drop;
    logic cnt_rxu_flush;
    logic cnt_rxd_flush;
    logic cnt_lookup;
    logic [1:0] cnt_fwd_lookup;
    logic cnt_match;
    logic cnt_busy;
    logic cnt_cdp_sent;
    logic cnt_crossed;
    logic cnt_replaced;
    logic cnt_co_local;
    logic cnt_co_fwd;
    logic cnt_pr_fwd;
    logic cnt_stop_ticks;

    // discarded by a core reset
    logic [1:0] reset_coins;
    logic [1:0] reset_join_fwd;
    logic [1:0] reset_joins_match;
    logic [3:0] reset_joins_pair;

    // sensor domain
    sns_if u_sns_if (
        .clk        (clk_sns),
        .por_n      (por_sns_n),
        .srst_n     (srst_sns_n),
        .arst_n     (arst_sns_n),
        .scan_en    (scan_en),
        .sns_data   (sns_data),
        .sns_valid  (sns_valid),
        .sns_first  (sns_first),
        .sns_ready  (sns_ready),
        .ibuf_en    (ibuf_wr_en),
        .ibuf_we    (ibuf_wr_we),
        .ibuf_addr  (ibuf_wr_addr),
        .ibuf_wdata (ibuf_wr_data),
        .pub_gray   (ibuf_pub_gray),
        .read_gray  (ibuf_read_gray),
        .slot_wait  (slot_wait),
        .slot_stale (slot_stale),
        .acq_active (acq_active),
        .sns_quiet  (sns_quiet),
        .cnt_gray   (sns_cnt_gray)
    );

    sram_tp_256x32 u_ibuf0 (
        .scan_en (scan_en),
        .a_clk   (clk_sns),
        .a_en    (ibuf_wr_en),
        .a_we    (ibuf_wr_we),
        .a_addr  (ibuf_wr_addr),
        .a_wdata (ibuf_wr_data[31:0]),
        .a_rdata (),
        .b_clk   (clk_core),
        .b_en    (ibuf_rd_en),
        .b_we    (1'b0),
        .b_addr  (ibuf_rd_addr),
        .b_wdata (32'd0),
        .b_rdata (ibuf_rd_data[31:0])
    );

    sram_tp_256x32 u_ibuf1 (
        .scan_en (scan_en),
        .a_clk   (clk_sns),
        .a_en    (ibuf_wr_en),
        .a_we    (ibuf_wr_we),
        .a_addr  (ibuf_wr_addr),
        .a_wdata (ibuf_wr_data[63:32]),
        .a_rdata (),
        .b_clk   (clk_core),
        .b_en    (ibuf_rd_en),
        .b_we    (1'b0),
        .b_addr  (ibuf_rd_addr),
        .b_wdata (32'd0),
        .b_rdata (ibuf_rd_data[63:32])
    );

    // estimator
    ibuf_reader u_ibuf_reader (
        .clk        (clk_core),
        .por_n      (por_core_n),
        .srst_n     (srst_core_n),
        .scan_en    (scan_en),
        .pub_gray   (ibuf_pub_gray),
        .read_gray  (ibuf_read_gray),
        .ibuf_en    (ibuf_rd_en),
        .ibuf_addr  (ibuf_rd_addr),
        .ibuf_rdata (ibuf_rd_data),
        .slot_wait  (slot_wait),
        .slot_stale (slot_stale),
        .core_time  (core_time),
        .beat_valid (beat_valid),
        .beat_index (beat_index),
        .beat_data  (beat_data),
        .beat_birth (beat_birth),
        .ev_valid   (ev_valid),
        .ibuf_count (ibuf_count),
        .est_count  (est_count),
        .cnt_stale  (cnt_stale_ibuf)
    );

    est_time u_est_time (
        .clk        (clk_core),
        .por_n      (por_core_n),
        .srst_n     (srst_core_n),
        .scan_en    (scan_en),
        .beat_valid (beat_valid),
        .beat_index (beat_index),
        .beat_data  (beat_data),
        .beat_birth (beat_birth),
        .cfg_skew   (cfg_skew),
        .ev_valid   (ev_valid),
        .ev_time    (ev_time),
        .ev_birth   (ev_birth)
    );

    est_sums #(
        .COUNTS_PER_CYCLE (COUNTS_PER_CYCLE)
    ) u_est_sums (
        .clk        (clk_core),
        .por_n      (por_core_n),
        .srst_n     (srst_core_n),
        .scan_en    (scan_en),
        .beat_valid (beat_valid),
        .beat_index (beat_index),
        .beat_data  (beat_data),
        .div_valid  (div_valid),
        .div_x_num  (div_x_num),
        .div_y_num  (div_y_num),
        .div_den    (div_den),
        .ev_energy  (ev_energy)
    );

    divider u_div_x (
        .clk       (clk_core),
        .por_n     (por_core_n),
        .srst_n    (srst_core_n),
        .scan_en   (scan_en),
        .in_valid  (div_valid),
        .dividend  (div_x_num),
        .divisor   (div_den),
        .out_valid (),
        .quotient  (ev_x)
    );

    divider u_div_y (
        .clk       (clk_core),
        .por_n     (por_core_n),
        .srst_n    (srst_core_n),
        .scan_en   (scan_en),
        .in_valid  (div_valid),
        .dividend  (div_y_num),
        .divisor   (div_den),
        .out_valid (),
        .quotient  (ev_y)
    );

    // history and bin index
    history u_history (
        .clk              (clk_core),
        .por_n            (por_core_n),
        .srst_n           (srst_core_n),
        .scan_en          (scan_en),
        .ev_valid         (ev_valid),
        .ev_time          (ev_time),
        .ev_birth         (ev_birth),
        .ev_energy        (ev_energy),
        .ev_x             (ev_x),
        .ev_y             (ev_y),
        .ram_en           (history_en),
        .ram_we           (history_we),
        .ram_addr         (history_addr),
        .ram_wdata        (history_wdata),
        .ram_rdata        (history_rdata),
        .owned            (owned),
        .tag_valid        (tag_valid),
        .tag_slot         (tag_slot),
        .bop_valid        (bop_valid),
        .bop_ready        (bop_ready),
        .bop_clear        (bop_clear),
        .bop_bin          (bop_bin),
        .bop_slot         (bop_slot),
        .bop_fine         (bop_fine),
        .bop_done         (bop_done),
        .wrec_valid       (wrec_valid),
        .wrec_ready       (wrec_ready),
        .wrec_kind        (wrec_kind),
        .wrec_drain       (wrec_drain),
        .wrec_slot        (wrec_slot),
        .wrec_word        (wrec_word),
        .prd_req          (prd_req),
        .prd_slot         (prd_slot),
        .prd_ack          (prd_ack),
        .prd_word         (prd_word),
        .loc_valid        (loc_valid),
        .loc_time         (loc_time),
        .loc_age          (loc_age),
        .core_time        (core_time),
        .time_wide        (time_wide),
        .close_all        (close_all),
        .close_counted    (close_counted),
        .closed           (closed),
        .timeout_waiting  (timeout_waiting),
        .live_count       (live_count),
        .dirty_set        (dirty_set),
        .cnt_stale        (cnt_stale_history),
        .cfg_retention    (cfg_retention),
        .cfg_hold_timeout (cfg_hold_timeout),
        .cfg_hops         (cfg_hops)
    );

    sram_sp_512x64 u_history_ram (
        .scan_en (scan_en),
        .clk     (clk_core),
        .en      (history_en),
        .we      (history_we),
        .addr    (history_addr),
        .wdata   (history_wdata),
        .rdata   (history_rdata)
    );

    bin_index u_bin_index (
        .clk          (clk_core),
        .por_n        (por_core_n),
        .srst_n       (srst_core_n),
        .scan_en      (scan_en),
        .even_a_en    (even_a_en),
        .even_a_we    (even_a_we),
        .even_a_addr  (even_a_addr),
        .even_a_wdata (even_a_wdata),
        .even_a_rdata (even_a_rdata),
        .even_b_en    (even_b_en),
        .even_b_we    (even_b_we),
        .even_b_addr  (even_b_addr),
        .even_b_wdata (even_b_wdata),
        .even_b_rdata (even_b_rdata),
        .odd_a_en     (odd_a_en),
        .odd_a_we     (odd_a_we),
        .odd_a_addr   (odd_a_addr),
        .odd_a_wdata  (odd_a_wdata),
        .odd_a_rdata  (odd_a_rdata),
        .odd_b_en     (odd_b_en),
        .odd_b_we     (odd_b_we),
        .odd_b_addr   (odd_b_addr),
        .odd_b_wdata  (odd_b_wdata),
        .odd_b_rdata  (odd_b_rdata),
        .lk_valid     (lk_valid),
        .lk_even_addr (lk_even_addr),
        .lk_odd_addr  (lk_odd_addr),
        .lk_even_word (lk_even_word),
        .lk_odd_word  (lk_odd_word),
        .bop_valid    (bop_valid),
        .bop_ready    (bop_ready),
        .bop_clear    (bop_clear),
        .bop_bin      (bop_bin),
        .bop_slot     (bop_slot),
        .bop_fine     (bop_fine),
        .bop_done     (bop_done),
        .sweep_start  (sweep_start),
        .sweeping     (sweeping),
        .index_dirty  (index_dirty),
        .dirty_set    (dirty_set),
        .drain_clean  (drain_clean),
        .cnt_replaced (cnt_replaced)
    );

    sram_tp_512x16 u_bin_even (
        .scan_en (scan_en),
        .a_clk   (clk_core),
        .a_en    (even_a_en),
        .a_we    (even_a_we),
        .a_addr  (even_a_addr),
        .a_wdata (even_a_wdata),
        .a_rdata (even_a_rdata),
        .b_clk   (clk_core),
        .b_en    (even_b_en),
        .b_we    (even_b_we),
        .b_addr  (even_b_addr),
        .b_wdata (even_b_wdata),
        .b_rdata (even_b_rdata)
    );

    sram_tp_512x16 u_bin_odd (
        .scan_en (scan_en),
        .a_clk   (clk_core),
        .a_en    (odd_a_en),
        .a_we    (odd_a_we),
        .a_addr  (odd_a_addr),
        .a_wdata (odd_a_wdata),
        .a_rdata (odd_a_rdata),
        .b_clk   (clk_core),
        .b_en    (odd_b_en),
        .b_we    (odd_b_we),
        .b_addr  (odd_b_addr),
        .b_wdata (odd_b_wdata),
        .b_rdata (odd_b_rdata)
    );

    // match and pairs
    match_engine u_match_engine (
        .clk               (clk_core),
        .por_n             (por_core_n),
        .srst_n            (srst_core_n),
        .scan_en           (scan_en),
        .rxu_word0         (rxu_word0),
        .rxu_word1         (rxu_word1),
        .rxu_avail         (rxu_avail),
        .rxu_pop           (rxu_pop),
        .rxu_end           (rxu_end),
        .join_valid        (join_valid),
        .join_ready        (join_ready),
        .join_cdp          (join_cdp),
        .lk_valid          (lk_valid),
        .lk_even_addr      (lk_even_addr),
        .lk_odd_addr       (lk_odd_addr),
        .lk_even_word      (lk_even_word),
        .lk_odd_word       (lk_odd_word),
        .owned             (owned),
        .tag_valid         (tag_valid),
        .tag_slot          (tag_slot),
        .mrec_valid        (mrec_valid),
        .mrec_kind         (mrec_kind),
        .mrec_slot         (mrec_slot),
        .mrec_claimed      (mrec_claimed),
        .mrec_partner_node (mrec_partner_node),
        .mrec_partner_time (mrec_partner_time),
        .mrec_cdp          (mrec_cdp),
        .mrec_free         (mrec_free),
        .fwd_valid         (fwd_valid),
        .fwd_look          (fwd_look),
        .fwd_w0            (fwd_w0),
        .fwd_w1            (fwd_w1),
        .lookup_enable     (lookup_enable),
        .idle              (me_idle),
        .reset_joins       (reset_joins_match),
        .cnt_lookup        (cnt_lookup),
        .cnt_match         (cnt_match),
        .cnt_multiple      (cnt_multiple),
        .cnt_busy          (cnt_busy),
        .cnt_returned      (cnt_returned),
        .cnt_no_event      (cnt_no_event),
        .cfg_node          (cfg_node),
        .cfg_fov_min       (cfg_fov_min),
        .cfg_fov_max       (cfg_fov_max),
        .cfg_hops          (cfg_hops),
        .cfg_window        (cfg_window)
    );

    pair_unit u_pair_unit (
        .clk               (clk_core),
        .por_n             (por_core_n),
        .srst_n            (srst_core_n),
        .scan_en           (scan_en),
        .mrec_valid        (mrec_valid),
        .mrec_kind         (mrec_kind),
        .mrec_slot         (mrec_slot),
        .mrec_claimed      (mrec_claimed),
        .mrec_partner_node (mrec_partner_node),
        .mrec_partner_time (mrec_partner_time),
        .mrec_cdp          (mrec_cdp),
        .mrec_free         (mrec_free),
        .wrec_valid        (wrec_valid),
        .wrec_ready        (wrec_ready),
        .wrec_kind         (wrec_kind),
        .wrec_drain        (wrec_drain),
        .wrec_slot         (wrec_slot),
        .wrec_word         (wrec_word),
        .owned             (owned),
        .prd_req           (prd_req),
        .prd_slot          (prd_slot),
        .prd_ack           (prd_ack),
        .prd_word          (prd_word),
        .pend_en           (pend_en),
        .pend_we           (pend_we),
        .pend_addr         (pend_addr),
        .pend_wdata        (pend_wdata),
        .pend_rdata        (pend_rdata),
        .pkt_valid         (pkt_valid),
        .pkt_ready         (pkt_ready),
        .pkt_word          (pkt_word),
        .pkt_last          (pkt_last),
        .time_wide         (time_wide),
        .timeout_waiting   (timeout_waiting),
        .holders           (holders),
        .idle              (pu_idle),
        .close_counted     (close_counted),
        .reset_joins       (reset_joins_pair),
        .cnt_single        (cnt_single),
        .cnt_sender        (cnt_sender),
        .cnt_joined        (cnt_joined),
        .cnt_timeout       (cnt_timeout),
        .cnt_drained       (cnt_drained),
        .cnt_crossed       (cnt_crossed),
        .cnt_duplicate     (cnt_duplicate),
        .cfg_node          (cfg_node),
        .cfg_hold_timeout  (cfg_hold_timeout)
    );

    sram_sp_512x64 u_pending_ram (
        .scan_en (scan_en),
        .clk     (clk_core),
        .en      (pend_en),
        .we      (pend_we),
        .addr    (pend_addr),
        .wdata   (pend_wdata),
        .rdata   (pend_rdata)
    );

    // forwarding
    ring_fwd u_ring_fwd (
        .clk               (clk_core),
        .por_n             (por_core_n),
        .srst_n            (srst_core_n),
        .scan_en           (scan_en),
        .loc_valid         (loc_valid),
        .loc_time          (loc_time),
        .loc_age           (loc_age),
        .fwd_valid         (fwd_valid),
        .fwd_look          (fwd_look),
        .fwd_w0            (fwd_w0),
        .fwd_w1            (fwd_w1),
        .rxd_word0         (rxd_word0),
        .rxd_word1         (rxd_word1),
        .rxd_avail         (rxd_avail),
        .rxd_pop           (rxd_pop),
        .rxd_end           (rxd_end),
        .join_valid        (join_valid),
        .join_ready        (join_ready),
        .join_cdp          (join_cdp),
        .pkt_valid         (pkt_valid),
        .pkt_ready         (pkt_ready),
        .pkt_word          (pkt_word),
        .pkt_last          (pkt_last),
        .coin_wr_valid     (coin_wr_valid),
        .coin_wr_word      (coin_wr_word),
        .coin_wr_commit    (coin_wr_commit),
        .coin_room         (coin_room),
        .pair_wr_valid     (pair_wr_valid),
        .pair_wr_word      (pair_wr_word),
        .pair_wr_commit    (pair_wr_commit),
        .pair_room         (pair_room),
        .pair_fill         (pair_fill),
        .tx_time           (tx_time),
        .rxd_enable        (rxd_enable),
        .fwd_enable        (fwd_enable),
        .draining          (draining),
        .idle              (fwd_idle),
        .cnt_co_fwd        (cnt_co_fwd),
        .cnt_co_fwd_drop   (cnt_co_fwd_drop),
        .cnt_co_local      (cnt_co_local),
        .cnt_co_local_drop (cnt_co_local_drop),
        .cnt_pr_fwd        (cnt_pr_fwd),
        .cnt_pr_fwd_drop   (cnt_pr_fwd_drop),
        .cnt_cdp_sent      (cnt_cdp_sent),
        .cnt_pair          (cnt_pair),
        .cnt_lookup        (cnt_fwd_lookup),
        .reset_coins       (reset_coins),
        .reset_join        (reset_join_fwd),
        .cfg_node          (cfg_node),
        .cfg_hops          (cfg_hops)
    );

    // flow, drain and registers
    flow_ctrl u_flow_ctrl (
        .clk            (clk_core),
        .por_n          (por_core_n),
        .srst_n         (srst_core_n),
        .arst_n         (arst_core_n),
        .core_time      (core_time),
        .core_tick      (),
        .core_alive     (core_alive),
        .tx_time_gray   (tx_time_gray),
        .tx_time        (tx_time),
        .ring_view_req  (ring_view_req),
        .ring_view_stop (ring_view_stop),
        .ring_view_node (ring_view_node),
        .ring_view_ack  (ring_view_ack),
        .coin_fill      (coin_fill),
        .pair_fill      (pair_fill),
        .holders        (holders),
        .cfg_acq_enable (cfg_acq_enable),
        .drain_req      (drain_req),
        .sweeping       (sweeping),
        .acq_active     (acq_active),
        .stop_req       (stop_req),
        .stop_flag      (stop_flag),
        .stop_node      (stop_node),
        .stop_ack       (stop_ack),
        .lane_req       (lane_req),
        .lane_collection (lane_collection),
        .lane_match_limit (lane_match_limit),
        .lane_retention (lane_retention),
        .lane_link_allow (lane_link_allow),
        .lane_ack       (lane_ack),
        .local_stop     (local_stop),
        .ring_stop      (ring_stop),
        .ring_stop_node (ring_stop_node),
        .coin_high      (coin_high),
        .coin_low       (coin_low),
        .pair_high      (pair_high),
        .pair_low       (pair_low),
        .cnt_stop_ticks (cnt_stop_ticks),
        .cfg_node       (cfg_node),
        .cfg_collection (cfg_collection),
        .cfg_match_limit (cfg_match_limit),
        .cfg_retention  (cfg_retention),
        .cfg_link_allow (cfg_link_allow)
    );

    drain_ctrl u_drain_ctrl (
        .clk           (clk_core),
        .por_n         (por_core_n),
        .srst_n        (srst_core_n),
        .arst_n        (arst_core_n),
        .pm_stop_req   (pm_stop_req),
        .pm_stop_ack   (pm_stop_ack),
        .sns_quiet     (sns_quiet),
        .ibuf_count    (ibuf_count),
        .est_count     (est_count),
        .me_idle       (me_idle),
        .pu_idle       (pu_idle),
        .fwd_idle      (fwd_idle),
        .closed        (closed),
        .sweeping      (sweeping),
        .rxu_flushing  (rxu_flushing),
        .rxd_flushing  (rxd_flushing),
        .drain_req     (drain_req),
        .lookup_enable (lookup_enable),
        .rxd_enable    (rxd_enable),
        .fwd_enable    (fwd_enable),
        .close_all     (close_all),
        .drain_clean   (drain_clean),
        .flush         (flush),
        .draining      (draining),
        .drained       (drained)
    );

    cfg_regs u_cfg_regs (
        .clk               (clk_core),
        .por_n             (por_core_n),
        .srst_n            (srst_core_n),
        .arst_n            (arst_core_n),
        .cfg_req           (cfg_req),
        .cfg_we            (cfg_we),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_rdata),
        .scan_en           (scan_en),
        .cfg_acq_enable    (cfg_acq_enable),
        .cfg_collection    (cfg_collection),
        .cfg_node          (cfg_node),
        .cfg_fov_min       (cfg_fov_min),
        .cfg_fov_max       (cfg_fov_max),
        .cfg_hops          (cfg_hops),
        .cfg_window        (cfg_window),
        .cfg_match_limit   (cfg_match_limit),
        .cfg_retention     (cfg_retention),
        .cfg_hold_timeout  (cfg_hold_timeout),
        .cfg_link_allow    (cfg_link_allow),
        .cfg_skew          (cfg_skew),
        .rxu_config_req    (rxu_config_req),
        .rxu_config_ack    (rxu_config_ack),
        .rxu_node          (rxu_node),
        .rxu_hold_lapse    (rxu_hold_lapse),
        .rxd_config_req    (rxd_config_req),
        .rxd_config_ack    (rxd_config_ack),
        .rxd_hold_lapse    (rxd_hold_lapse),
        .sweep_start       (sweep_start),
        .cnt_single        (cnt_single),
        .cnt_sender        (cnt_sender),
        .cnt_joined        (cnt_joined),
        .cnt_timeout       (cnt_timeout),
        .cnt_drained       (cnt_drained),
        .cnt_stale_ibuf    (cnt_stale_ibuf),
        .cnt_stale_history (cnt_stale_history),
        .cnt_multiple      (cnt_multiple),
        .cnt_pair          (cnt_pair),
        .cnt_no_event      (cnt_no_event),
        .cnt_duplicate     (cnt_duplicate),
        .cnt_returned      (cnt_returned),
        .cnt_co_fwd_drop   (cnt_co_fwd_drop),
        .cnt_co_local_drop (cnt_co_local_drop),
        .cnt_pr_fwd_drop   (cnt_pr_fwd_drop),
        .cnt_rxu_flush     (cnt_rxu_flush),
        .cnt_rxd_flush     (cnt_rxd_flush),
        .cnt_lookup        (cnt_lookup),
        .cnt_fwd_lookup    (cnt_fwd_lookup),
        .cnt_match         (cnt_match),
        .cnt_busy          (cnt_busy),
        .cnt_cdp_sent      (cnt_cdp_sent),
        .cnt_crossed       (cnt_crossed),
        .cnt_replaced      (cnt_replaced),
        .cnt_co_local      (cnt_co_local),
        .cnt_co_fwd        (cnt_co_fwd),
        .cnt_pr_fwd        (cnt_pr_fwd),
        .cnt_stop_ticks    (cnt_stop_ticks),
        .sns_cnt_gray      (sns_cnt_gray),
        .tx_cnt_gray       (tx_cnt_gray),
        .rxu_cnt_gray      (rxu_cnt_gray),
        .rxd_cnt_gray      (rxd_cnt_gray),
        .acq_active        (acq_active),
        .local_stop        (local_stop),
        .ring_stop         (ring_stop),
        .ring_stop_node    (ring_stop_node),
        .index_dirty       (index_dirty),
        .sweeping          (sweeping),
        .draining          (draining),
        .drained           (drained),
        .txd_hold          (txd_held),
        .txu_hold          (txu_held),
        .ibuf_count        (ibuf_count),
        .est_count         (est_count),
        .live_count        (live_count),
        .reset_coins       (reset_coins),
        .reset_join_fwd    (reset_join_fwd),
        .reset_joins_match (reset_joins_match),
        .reset_joins_pair  (reset_joins_pair),
        .coin_fill         (coin_fill),
        .pair_fill         (pair_fill),
        .holders           (holders)
    );

    // receivers
    ring_rx #(
        .STOP_INFO (1'b1),
        .AW        (RX_AW)
    ) u_ring_rxu (
        .clk          (clk_rxu),
        .por_n        (por_rxu_n),
        .srst_n       (srst_rxu_n),
        .arst_n       (arst_rxu_n),
        .scan_en      (scan_en),
        .rx_data      (rxu_data),
        .rx_k         (rxu_k),
        .fifo_words   (rxu_fifo_words),
        .commit_gray  (rxu_commit_gray),
        .rd_gray      (rxu_rd_gray),
        .hold         (hold_rxu),
        .relay_req    (relay_req),
        .relay_stop   (relay_stop),
        .relay_stop_node (relay_stop_node),
        .relay_stop_hops (relay_stop_hops),
        .relay_ack    (relay_ack),
        .cnt_gray     (rxu_cnt_gray),
        .tx_reset_n   (rst_tx_n),
        .config_req   (rxu_config_req),
        .config_ack   (rxu_config_ack),
        .cfg_hold_lapse (rxu_hold_lapse),
        .cfg_node     (rxu_node)
    );

    ring_rx #(
        .STOP_INFO (1'b0),
        .AW        (RX_AW)
    ) u_ring_rxd (
        .clk          (clk_rxd),
        .por_n        (por_rxd_n),
        .srst_n       (srst_rxd_n),
        .arst_n       (arst_rxd_n),
        .scan_en      (scan_en),
        .rx_data      (rxd_data),
        .rx_k         (rxd_k),
        .fifo_words   (rxd_fifo_words),
        .commit_gray  (rxd_commit_gray),
        .rd_gray      (rxd_rd_gray),
        .hold         (hold_rxd),
        .relay_req    (),
        .relay_stop   (),
        .relay_stop_node (),
        .relay_stop_hops (),
        .relay_ack    (1'b0),
        .cnt_gray     (rxd_cnt_gray),
        .tx_reset_n   (1'b1),
        .config_req   (rxd_config_req),
        .config_ack   (rxd_config_ack),
        .cfg_hold_lapse (rxd_hold_lapse),
        .cfg_node     (9'd0)
    );

    rx_fifo_read #(
        .AW (RX_AW)
    ) u_rx_fifo_rxu (
        .clk        (clk_core),
        .por_n      (por_core_n),
        .srst_n     (srst_core_n),
        .fifo_words (rxu_fifo_words),
        .commit_gray (rxu_commit_gray),
        .rd_gray    (rxu_rd_gray),
        .word0      (rxu_word0),
        .word1      (rxu_word1),
        .avail      (rxu_avail_words),
        .pop        (rxu_pop),
        .packet_end (rxu_end),
        .flush      (flush),
        .flushing   (rxu_flushing),
        .cnt_flush  (cnt_rxu_flush)
    );

    rx_fifo_read #(
        .AW (RX_AW)
    ) u_rx_fifo_rxd (
        .clk        (clk_core),
        .por_n      (por_core_n),
        .srst_n     (srst_core_n),
        .fifo_words (rxd_fifo_words),
        .commit_gray (rxd_commit_gray),
        .rd_gray    (rxd_rd_gray),
        .word0      (rxd_word0),
        .word1      (rxd_word1),
        .avail      (rxd_avail_words),
        .pop        (rxd_pop),
        .packet_end (rxd_end),
        .flush      (flush),
        .flushing   (rxd_flushing),
        .cnt_flush  (cnt_rxd_flush)
    );

    // transmit FIFOs
    tx_fifo_write #(
        .AW (9)
    ) u_tx_fifo_coin (
        .clk       (clk_core),
        .por_n     (por_core_n),
        .srst_n    (srst_core_n),
        .scan_en   (scan_en),
        .wr_valid  (coin_wr_valid),
        .wr_word   (coin_wr_word),
        .wr_commit (coin_wr_commit),
        .room      (coin_room),
        .fill      (coin_fill),
        .a_en      (coin_a_en),
        .a_we      (coin_a_we),
        .a_addr    (coin_a_addr),
        .a_wdata   (coin_a_wdata),
        .wr_gray   (coin_wr_gray),
        .rd_gray   (coin_rd_gray)
    );

    sram_tp_512x32 u_coin_fifo (
        .scan_en (scan_en),
        .a_clk   (clk_core),
        .a_en    (coin_a_en),
        .a_we    (coin_a_we),
        .a_addr  (coin_a_addr),
        .a_wdata (coin_a_wdata),
        .a_rdata (),
        .b_clk   (clk_tx),
        .b_en    (coin_en),
        .b_we    (1'b0),
        .b_addr  (coin_addr),
        .b_wdata (32'd0),
        .b_rdata (coin_rdata)
    );

    tx_fifo_write #(
        .AW (8)
    ) u_tx_fifo_pair (
        .clk       (clk_core),
        .por_n     (por_core_n),
        .srst_n    (srst_core_n),
        .scan_en   (scan_en),
        .wr_valid  (pair_wr_valid),
        .wr_word   (pair_wr_word),
        .wr_commit (pair_wr_commit),
        .room      (pair_room),
        .fill      (pair_fill),
        .a_en      (pair_a_en),
        .a_we      (pair_a_we),
        .a_addr    (pair_a_addr),
        .a_wdata   (pair_a_wdata),
        .wr_gray   (pair_wr_gray),
        .rd_gray   (pair_rd_gray)
    );

    sram_tp_256x32 u_pair_fifo (
        .scan_en (scan_en),
        .a_clk   (clk_core),
        .a_en    (pair_a_en),
        .a_we    (pair_a_we),
        .a_addr  (pair_a_addr),
        .a_wdata (pair_a_wdata),
        .a_rdata (),
        .b_clk   (clk_tx),
        .b_en    (pair_en),
        .b_we    (1'b0),
        .b_addr  (pair_addr),
        .b_wdata (32'd0),
        .b_rdata (pair_rdata)
    );

    // transmitter
    ring_tx u_ring_tx (
        .clk             (clk_tx),
        .por_n           (por_tx_n),
        .srst_n          (srst_tx_n),
        .arst_n          (arst_tx_n),
        .scan_en         (scan_en),
        .txd_data        (txd_data),
        .txd_k           (txd_k),
        .txu_data        (txu_data),
        .txu_k           (txu_k),
        .coin_en         (coin_en),
        .coin_addr       (coin_addr),
        .coin_rdata      (coin_rdata),
        .pair_en         (pair_en),
        .pair_addr       (pair_addr),
        .pair_rdata      (pair_rdata),
        .coin_wr_gray    (coin_wr_gray),
        .coin_rd_gray    (coin_rd_gray),
        .pair_wr_gray    (pair_wr_gray),
        .pair_rd_gray    (pair_rd_gray),
        .hold_rxu        (hold_rxu),
        .hold_rxd        (hold_rxd),
        .stop_req        (stop_req),
        .stop_flag       (stop_flag),
        .stop_node       (stop_node),
        .stop_ack        (stop_ack),
        .lane_req        (lane_req),
        .lane_collection (lane_collection),
        .lane_match_limit (lane_match_limit),
        .lane_retention  (lane_retention),
        .lane_link_allow (lane_link_allow),
        .lane_ack        (lane_ack),
        .core_alive      (core_alive),
        .core_arst_n     (arst_core_n),
        .relay_req       (relay_req),
        .relay_stop      (relay_stop),
        .relay_stop_node (relay_stop_node),
        .relay_stop_hops (relay_stop_hops),
        .relay_ack       (relay_ack),
        .ring_view_req   (ring_view_req),
        .ring_view_stop  (ring_view_stop),
        .ring_view_node  (ring_view_node),
        .ring_view_ack   (ring_view_ack),
        .coin_high       (coin_high),
        .coin_low        (coin_low),
        .pair_high       (pair_high),
        .pair_low        (pair_low),
        .tx_time_gray    (tx_time_gray),
        .txd_held        (txd_held),
        .txu_held        (txu_held),
        .cnt_gray        (tx_cnt_gray)
    );

endmodule
