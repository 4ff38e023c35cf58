# crossings of the RTL: those of release 1.0 with the relay mailbox, the lanes' reset
# level and the core state for the lanes that release 1.1 added
# register data above bit 15 is reserved: no register has more than 16 bits
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register map uses write data bits 15 to 0 only, and bits 31 to 16 are ignored"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["por_n", "rst_core_n"]
to = ["u_rst_core.por_first", "u_rst_core.por_second", "u_rst_core.rst_first", "u_rst_core.rst_second", "u_rst_core.u_sample.first_stage", "u_rst_core.u_sample.q"]
reason = "por_n and rst_core_n are asserted asynchronously and released through the two-flop chains of the core's rst_sync, which give por_core_n, rst_core_n and srst_core_n. scan_mode is held low in this mode, so the bypass is off."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["por_n", "rst_sns_n"]
to = ["u_rst_sns.por_first", "u_rst_sns.por_second", "u_rst_sns.rst_first", "u_rst_sns.rst_second", "u_rst_sns.u_sample.first_stage", "u_rst_sns.u_sample.q"]
reason = "por_n and rst_sns_n are asserted asynchronously and released through the two-flop chains of the sensor domain's rst_sync. scan_mode is held low in this mode, so the bypass is off."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["por_n", "rst_rxu_n"]
to = ["u_rst_rxu.por_first", "u_rst_rxu.por_second", "u_rst_rxu.rst_first", "u_rst_rxu.rst_second", "u_rst_rxu.u_sample.first_stage", "u_rst_rxu.u_sample.q"]
reason = "por_n and rst_rxu_n are asserted asynchronously and released through the two-flop chains of the upstream receiver's rst_sync. scan_mode is held low in this mode, so the bypass is off."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["por_n", "rst_rxd_n"]
to = ["u_rst_rxd.por_first", "u_rst_rxd.por_second", "u_rst_rxd.rst_first", "u_rst_rxd.rst_second", "u_rst_rxd.u_sample.first_stage", "u_rst_rxd.u_sample.q"]
reason = "por_n and rst_rxd_n are asserted asynchronously and released through the two-flop chains of the downstream receiver's rst_sync. scan_mode is held low in this mode, so the bypass is off."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["por_n", "rst_tx_n"]
to = ["u_rst_tx.por_first", "u_rst_tx.por_second", "u_rst_tx.rst_first", "u_rst_tx.rst_second", "u_rst_tx.u_sample.first_stage", "u_rst_tx.u_sample.q"]
reason = "por_n and rst_tx_n are asserted asynchronously and released through the two-flop chains of the transmit lanes' rst_sync. scan_mode is held low in this mode, so the bypass is off."

# register port and drain request
[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
to = ["u_cfg_regs.u_req_sync.first_stage"]
reason = "the four-phase register request is a level from an asynchronous requester and is synchronized into clk_core by sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["pm_stop_req"]
to = ["u_drain_ctrl.u_stop_sync.first_stage"]
reason = "the power manager's stop request is a level and is synchronized into clk_core by sync_bit"

# the port flops sample every cycle with no enable, so the values are only flagged
# valid by the synchronized request
[[crossing]]
scheme = "other"
from = ["cfg_we", "cfg_addr", "cfg_wdata"]
to = ["u_cfg_regs.we_q", "u_cfg_regs.addr_q", "u_cfg_regs.wdata_q"]
reason = "The requester sets cfg_we, cfg_addr and cfg_wdata before it raises cfg_req and holds them until cfg_ack rises, and chip integration bounds them to one core period from cfg_req. The port flops sample them every cycle, and cfg_regs uses their contents only at the access edge, two or more edges after the synchronized cfg_req has risen."

# input buffer
[[crossing]]
scheme = "synchroniser"
from = ["u_sns_if.cnt_gray[0]", "u_sns_if.cnt_gray[1]", "u_sns_if.cnt_gray[2]", "u_sns_if.cnt_gray[3]", "u_sns_if.cnt_gray[4]", "u_sns_if.published_top"]
to = ["u_ibuf_reader.u_pub_sync.first_stage"]
reason = "published event count, a 6-bit Gray code that steps once per event, at the edge of the beat 11 write. Its low five bits are the flops of the EV_ACCEPTED Gray count, which counts the same events."

[[crossing]]
scheme = "synchroniser"
from = ["u_ibuf_reader.read_gray_low", "u_ibuf_reader.released[5]"]
to = ["u_sns_if.u_read_sync.first_stage"]
reason = "released event count, a 6-bit Gray code that steps at most once per core cycle. Its top bit is the top bit of the binary count, which is the same bit of the code."

[[crossing]]
scheme = "qualified"
from = ["u_sns_if.slot_wait", "u_sns_if.slot_stale"]
to = ["u_ibuf_reader.birth_table"]
reason = "a slot's port wait and stale mark are written at the edge that publishes its event and are unchanged until the core releases the slot. The reader takes them only for a slot that the synchronized published count shows, two core edges or more after the publication."

# receive fifos
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_rxu.commit_gray", "u_ring_rxd.commit_gray"]
to = ["u_rx_fifo_rxu.u_commit_sync.first_stage", "u_rx_fifo_rxd.u_commit_sync.first_stage"]
reason = "count of the packets committed to each receive FIFO, a 5-bit Gray code that steps once per packet at the edge of its commit, at most once in two receive cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo_rxu.u_publish.gray", "u_rx_fifo_rxd.u_publish.gray"]
to = ["u_ring_rxu.u_read_sync.first_stage", "u_ring_rxd.u_read_sync.first_stage"]
reason = "read pointer of each receive FIFO in pairs of words, a 5-bit Gray code from a gray_stepper, one step per core cycle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_rxu.fifo_words", "u_ring_rxd.fifo_words"]
reason = "receive FIFO words are written only beyond the committed packets and are read in the core only within packets that the synchronized commit count shows: the type bits of each first word when rx_fifo_read counts the packet into its write pointer, and the words below that pointer, which gives avail and the flush"

# transmit fifos
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo_coin.u_publish.gray", "u_tx_fifo_pair.u_publish.gray"]
to = ["u_ring_tx.u_coin_write_sync.first_stage", "u_ring_tx.u_pair_write_sync.first_stage"]
reason = "committed write pointer of each TX FIFO, a 10-bit or 9-bit Gray code from a gray_stepper, one step per core cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_tx.u_coin_publish.gray", "u_ring_tx.u_pair_publish.gray"]
to = ["u_tx_fifo_coin.u_read_sync.first_stage", "u_tx_fifo_pair.u_read_sync.first_stage"]
reason = "committed read pointer of each lane, a 10-bit or 9-bit Gray code from a gray_stepper, one step per clk_tx cycle"

# tx time base
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_tx.tx_time_gray"]
to = ["u_flow_ctrl.u_tx_time_sync.first_stage"]
reason = "tx time base, an 8-bit Gray code that steps once per 64 ns tick"

# stop mailbox
[[crossing]]
scheme = "synchroniser"
from = ["u_flow_ctrl.stop_req"]
to = ["u_ring_tx.u_stop_sync.first_stage"]
reason = "stop mailbox request, a toggle level"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_tx.stop_ack"]
to = ["u_flow_ctrl.u_stop_ack_sync.first_stage"]
reason = "stop mailbox acknowledge, a toggle level"

[[crossing]]
scheme = "qualified"
from = ["u_flow_ctrl.stop_flag", "u_flow_ctrl.stop_node"]
to = ["u_ring_tx.local_stop", "u_ring_tx.local_node"]
reason = "the local stop and the node number settle one cycle before stop_req toggles and change again only after the synchronized stop_ack equals stop_req. ring_tx takes them only while the synchronized stop_req differs from stop_ack."

# lane configuration mailbox
[[crossing]]
scheme = "synchroniser"
from = ["u_flow_ctrl.lane_req"]
to = ["u_ring_tx.u_lane_sync.first_stage"]
reason = "lane configuration mailbox request, a toggle level"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_tx.lane_ack"]
to = ["u_flow_ctrl.u_lane_ack_sync.first_stage"]
reason = "lane configuration mailbox acknowledge, a toggle level"

[[crossing]]
scheme = "qualified"
from = ["u_flow_ctrl.lane_collection", "u_flow_ctrl.lane_match_limit", "u_flow_ctrl.lane_retention", "u_flow_ctrl.lane_link_allow"]
to = ["u_ring_tx.collection", "u_ring_tx.match_limit", "u_ring_tx.retention", "u_ring_tx.link_allow"]
reason = "CTRL.collection, MATCH_LIMIT, RETENTION and LINK_ALLOW as the lanes use them: flow_ctrl copies the registers one cycle before lane_req toggles and changes the copy again only after the synchronized lane_ack equals lane_req. ring_tx takes the four values only while the synchronized lane_req differs from lane_ack, into its own registers, which are all that the lanes read."

# relay mailbox (release 1.1)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_rxu.relay_req"]
to = ["u_ring_tx.u_relay_sync.first_stage"]
reason = "relay mailbox request, a toggle level"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_tx.relay_ack"]
to = ["u_ring_rxu.g_mailbox.u_relay_ack_sync.first_stage"]
reason = "relay mailbox acknowledge, a toggle level"

[[crossing]]
scheme = "qualified"
from = ["u_ring_rxu.relay_stop", "u_ring_rxu.relay_stop_node", "u_ring_rxu.relay_stop_hops"]
to = ["u_ring_tx.ring_stop", "u_ring_tx.ring_stop_node", "u_ring_tx.ring_stop_hops", "u_ring_tx.ring_stop_lapse"]
reason = "the relay fields settle one cycle before relay_req toggles and are held until relay_ack equals relay_req. ring_tx takes them only in the cycle in which the synchronized relay_req differs from relay_ack."

[[crossing]]
scheme = "synchroniser"
from = ["rst_tx_n"]
to = ["u_ring_rxu.g_mailbox.u_tx_reset_sync.first_stage"]
reason = "the lanes' reset pin as a level: while the synchronized copy is low the receiver passes no status to the lanes and drops a waiting one, so that no status received while clk_tx is stopped or in reset is relayed"

# core state for the lanes (release 1.1)
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_flow_ctrl.core_alive", "u_rst_core.rst_second"]
to = ["u_ring_tx.u_core_sync.first_stage"]
reason = "two independent levels: the core's square wave, which stops with clk_core, and the core's reset, asserted at once by rst_core_n. The lanes take the core as down while the synchronized reset is low or the square wave has not changed for 8 cycles. scan_mode is held low in this mode, so the reset comes from the synchronizer's last flop."

# relayed stop for the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_tx.ring_view_req"]
to = ["u_flow_ctrl.u_ring_view_sync.first_stage"]
reason = "relayed stop mailbox request, a toggle level"

[[crossing]]
scheme = "synchroniser"
from = ["u_flow_ctrl.ring_view_ack"]
to = ["u_ring_tx.u_ring_view_ack_sync.first_stage"]
reason = "relayed stop mailbox acknowledge, a toggle level"

[[crossing]]
scheme = "qualified"
from = ["u_ring_tx.ring_view_stop", "u_ring_tx.ring_view_node"]
to = ["u_flow_ctrl.ring_stop", "u_flow_ctrl.ring_stop_node"]
reason = "the lanes' relayed stop and its node settle one cycle before ring_view_req toggles and change again only after the synchronized ring_view_ack equals ring_view_req. flow_ctrl takes both in the cycle in which the synchronized ring_view_req differs from ring_view_ack, for acquisition, STATUS and STOP_TICKS."

# hold flags and levels
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_rxu.hold", "u_ring_rxd.hold"]
to = ["u_ring_tx.u_hold_sync.first_stage"]
reason = "hold flag of each neighbour's last good status, a level cleared at once by the receiver's reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_flow_ctrl.coin_high", "u_flow_ctrl.coin_low", "u_flow_ctrl.pair_high", "u_flow_ctrl.pair_low"]
to = ["u_ring_tx.u_level_sync.first_stage"]
reason = "four independent fill threshold levels for the status packets, each used on its own in clk_tx"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_tx.u_hold_sync.q[0]", "u_ring_tx.txu_held"]
to = ["u_cfg_regs.u_hold_sync.first_stage"]
reason = "the hold that each lane obeys, two independent levels for STATUS, each from a flop: the synchronized hold of rxd, and the hold of rxu masked by the lanes' copy of CTRL.collection and registered"

[[crossing]]
scheme = "synchroniser"
from = ["u_flow_ctrl.acq_active"]
to = ["u_sns_if.u_acq_sync.first_stage"]
reason = "acquisition level from the core, cleared at once by the core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_sns_if.sns_quiet"]
to = ["u_drain_ctrl.u_quiet_sync.first_stage"]
reason = "sensor quiet level for the drain, forced high at once by the sensor reset"

# remote counters
[[crossing]]
scheme = "synchroniser"
from = ["u_sns_if.cnt_gray", "u_ring_rxu.cnt_gray", "u_ring_rxd.cnt_gray", "u_ring_tx.cnt_gray"]
to = ["u_cfg_regs.u_sns_cnt_sync.first_stage", "u_cfg_regs.u_rxu_cnt_sync.first_stage", "u_cfg_regs.u_rxd_cnt_sync.first_stage", "u_cfg_regs.u_tx_cnt_sync.first_stage"]
reason = "Gray counts of the sensor (8 bits each), receive (13 bits each) and transmit domains (8 to 12 bits each, packed), each stepping at most once per source cycle and accumulated in cfg_regs, which takes a wrap from the falling top bit"

# receiver configuration
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.rxu_config_req", "u_cfg_regs.rxd_config_req"]
to = ["u_ring_rxu.u_config_sync.first_stage", "u_ring_rxd.u_config_sync.first_stage"]
reason = "configuration load request of each receiver, a toggle level"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_rxu.config_ack", "u_ring_rxd.config_ack"]
to = ["u_cfg_regs.u_rxu_ack_sync.first_stage", "u_cfg_regs.u_rxd_ack_sync.first_stage"]
reason = "configuration load acknowledge of each receiver, a toggle level"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.rxu_node", "u_cfg_regs.rxu_hold_lapse", "u_cfg_regs.rxd_hold_lapse"]
to = ["u_ring_rxu.g_mailbox.own_node", "u_ring_rxu.hold_lapse", "u_ring_rxd.hold_lapse"]
reason = "NODE and HOLD_LAPSE are held for each receiver at the edge at which its request toggles, and change again only after the synchronized acknowledge equals the request. The receiver copies them behind u_config_gate, whose enable is high only in the cycle in which its synchronized request differs from its acknowledge, two or more of its edges after the toggle."
