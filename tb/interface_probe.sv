// Measurement of three figures that the interface specification derives from the RTL, bound
// into the testbench top by tools/probe_run.sh. It judges nothing; it prints its figures at
// the end of the run, and the script fails when a figure line is missing.
//
//  * Lookup: for a coincidence packet committed by u_ring_rxu into an empty receive FIFO, with
//    the synchronizer settled, the core edge (counted from 1 after the commit edge) at which
//    match_engine takes it into E0. E1 (bin read) is one edge later and E4 (tag) four. A
//    packet that meets a join, another packet, a disabled lookup or a core reset first is
//    not counted.
//  * Status fill: the fill field of each status packet that a lane starts, less the true fill
//    (committed words less the lane's committed read pointer) just after the edge that
//    drives the word, apart for the times when clk_tx and clk_core run at their nominal
//    periods and for the others.
//  * Drops: clk_tx cycles between consecutive drops of one lane.
module interface_probe;
  // lookup edges
  realtime commit_at;
  bit      waiting;
  int      edges;
  int      e0_edges[16];
  int      lookups_skipped;

  always @(tb_manadora_cep.dut.u_ring_rxu.commit_gray) begin
    if (!waiting && tb_manadora_cep.dut.u_rx_fifo_rxu.avail == 0
        && tb_manadora_cep.dut.u_rx_fifo_rxu.counted == tb_manadora_cep.dut.u_rx_fifo_rxu.committed
        && tb_manadora_cep.dut.u_rx_fifo_rxu.commit_gray_sync
           == tb_manadora_cep.dut.u_rx_fifo_rxu.u_commit_sync.first_stage) begin
      waiting = 1;
      edges = 0;
      commit_at = $realtime;
    end else if (waiting) begin
      waiting = 0;
      lookups_skipped++;
    end
  end

  always @(posedge tb_manadora_cep.dut.clk_core) begin
    if (waiting && $realtime > commit_at) begin
      edges++;
      if (tb_manadora_cep.dut.u_match_engine.take_join || tb_manadora_cep.dut.u_match_engine.take_other
          || !tb_manadora_cep.dut.u_match_engine.lookup_enable || !tb_manadora_cep.dut.u_match_engine.srst_n
          || edges >= 16) begin
        waiting = 0;
        lookups_skipped++;
      end else if (tb_manadora_cep.dut.u_match_engine.take_coincidence) begin
        e0_edges[edges]++;
        waiting = 0;
      end
    end
  end

  // nominal periods
  realtime tx_last, tx_period, core_last, core_period;

  always @(posedge tb_manadora_cep.dut.clk_tx) begin
    tx_period = $realtime - tx_last;
    tx_last = $realtime;
  end

  always @(posedge tb_manadora_cep.dut.clk_core) begin
    core_period = $realtime - core_last;
    core_last = $realtime;
  end

  function automatic bit nominal();
    return tx_period > 12.79 && tx_period < 12.81 && core_period > 8.32 && core_period < 8.34;
  endfunction

  // status fill against the true fill, at nominal periods (index 0) and at others (index 1)
  int pair_low[2] = '{1000, 1000}, pair_high[2] = '{-1000, -1000}, pair_count[2];
  int coin_low[2] = '{1000, 1000}, coin_high[2] = '{-1000, -1000}, coin_count[2];

  always @(posedge tb_manadora_cep.dut.clk_tx) begin
    int field, true_fill, k;
    k = nominal() ? 0 : 1;
    if (tb_manadora_cep.dut.u_ring_tx.srst_n && tb_manadora_cep.dut.u_tx_fifo_pair.srst_n
        && tb_manadora_cep.dut.u_ring_tx.txd_status_start) begin
      field = tb_manadora_cep.dut.u_ring_tx.pair_fill;
      #0.001;
      true_fill = 9'(tb_manadora_cep.dut.u_tx_fifo_pair.commit_pointer - tb_manadora_cep.dut.u_ring_tx.pair_commit);
      pair_count[k]++;
      if (field - true_fill < pair_low[k]) pair_low[k] = field - true_fill;
      if (field - true_fill > pair_high[k]) pair_high[k] = field - true_fill;
    end
  end

  always @(posedge tb_manadora_cep.dut.clk_tx) begin
    int field, true_fill, k;
    k = nominal() ? 0 : 1;
    if (tb_manadora_cep.dut.u_ring_tx.srst_n && tb_manadora_cep.dut.u_tx_fifo_coin.srst_n
        && tb_manadora_cep.dut.u_ring_tx.txu_status_start) begin
      field = tb_manadora_cep.dut.u_ring_tx.coin_fill;
      #0.001;
      true_fill = 10'(tb_manadora_cep.dut.u_tx_fifo_coin.commit_pointer - tb_manadora_cep.dut.u_ring_tx.coin_commit);
      coin_count[k]++;
      if (field - true_fill < coin_low[k]) coin_low[k] = field - true_fill;
      if (field - true_fill > coin_high[k]) coin_high[k] = field - true_fill;
    end
  end

  // cycles between drops
  longint tx_edges, coin_drop_edge, pair_drop_edge;
  int     coin_apart[12], pair_apart[12];

  always @(posedge tb_manadora_cep.dut.clk_tx) begin
    tx_edges++;
    if (tb_manadora_cep.dut.u_ring_tx.coin_drop) begin
      if (coin_drop_edge != 0 && tx_edges - coin_drop_edge < 12) coin_apart[tx_edges - coin_drop_edge]++;
      coin_drop_edge = tx_edges;
    end
    if (tb_manadora_cep.dut.u_ring_tx.pair_drop) begin
      if (pair_drop_edge != 0 && tx_edges - pair_drop_edge < 12) pair_apart[tx_edges - pair_drop_edge]++;
      pair_drop_edge = tx_edges;
    end
  end

  final begin
    for (int i = 0; i < 16; i++)
      if (e0_edges[i] != 0)
        $display("PROBE lookup: E0 at core edge %0d after the commit for %0d packets", i, e0_edges[i]);
    $display("PROBE lookup: %0d packets not counted", lookups_skipped);
    for (int k = 0; k < 2; k++) begin
      string periods;
      periods = k == 0 ? "nominal" : "other";
      if (pair_count[k] > 0)
        $display("PROBE fill: pair field less true fill %0d to %0d over %0d status packets at %s periods",
                 pair_low[k], pair_high[k], pair_count[k], periods);
      else
        $display("PROBE fill: pair no status packet at %s periods", periods);
      if (coin_count[k] > 0)
        $display("PROBE fill: coincidence field less true fill %0d to %0d over %0d status packets at %s periods",
                 coin_low[k], coin_high[k], coin_count[k], periods);
      else
        $display("PROBE fill: coincidence no status packet at %s periods", periods);
    end
    for (int i = 1; i < 12; i++)
      if (coin_apart[i] != 0 || pair_apart[i] != 0)
        $display("PROBE drops: %0d cycles apart, coincidence lane %0d, pair lane %0d", i, coin_apart[i], pair_apart[i]);
    $display("PROBE end");
  end
endmodule
