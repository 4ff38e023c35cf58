package manadora_link;
  import manadora_ref::*;

  // faults that a neighbour can put on a link
  localparam int F_NONE         = 0;
  localparam int F_BAD_CRC      = 1;
  localparam int F_K_INSIDE     = 2;
  localparam int F_UNKNOWN_TYPE = 3;
  localparam int F_CUT_BY_START = 4;

  // clk_tx cycles by which the status packets that one threshold crossing makes due on both
  // lanes may lie apart: a true pair (6 words) finished first, and a cycle each for the choice
  localparam int STATUS_SKEW = 8;

  // one neighbour's transmitter, as seen at a receive port of the block
  class link_source extends bench_object;
    string       name;
    link_packet  queue[$];
    realtime     not_before[$];
    int          fault[$];

    // link byte stream, {last byte of a packet, k, byte}
    logic [9:0]  stream[$];
    link_packet  on_wire[$];
    link_packet  delivered[$];
    realtime     delivered_at[$];

    // status packets of this neighbour
    bit          status_enable;
    int          status_interval;
    int          words_since_status;
    bit          status_request;
    logic [9:0]  status_fill;
    bit          status_hold;
    bit          status_stop;
    logic [8:0]  status_stop_node;
    logic [5:0]  status_stop_hops;
    bit          status_corrupt;
    bit          paused;

    // hold from the block's status on the opposite lane
    bit          obey_hold;
    bit          held;

    // packets started and words sent
    int          words_sent;
    int          idle_words;
    int          packets_started;
    int          status_sent;
    bit          busy;

    function new(string name_value);
      name = name_value;
      status_enable = 1;
      status_interval = 200;
      words_since_status = 0;
      status_request = 0;
      status_fill = 0;
      status_hold = 0;
      status_stop = 0;
      status_stop_node = 0;
      status_stop_hops = 0;
      status_corrupt = 0;
      paused = 0;
      obey_hold = 0;
      held = 0;
      words_sent = 0;
      idle_words = 0;
      packets_started = 0;
      status_sent = 0;
      busy = 0;
    endfunction

    function void send(link_packet p, realtime earliest, int fault_kind = F_NONE);
      queue.push_back(p);
      not_before.push_back(earliest);
      fault.push_back(fault_kind);
    endfunction

    // a CDP for that node still queued or on the wire
    function bit holds_cdp_for(int node_value);
      foreach (queue[i])
        if (queue[i].kind == PK_CDP && int'(queue[i].node_a) == node_value)
          return 1;
      foreach (on_wire[i])
        if (on_wire[i].kind == PK_CDP && int'(on_wire[i].node_a) == node_value)
          return 1;
      return 0;
    endfunction

    // nothing queued and nothing but commas on the wire
    function bit idle();
      if (queue.size() != 0)
        return 0;
      foreach (stream[i])
        if (stream[i][8:0] != {1'b1, K_COMMA})
          return 0;
      return 1;
    endfunction

    function void push_word(logic [31:0] data, logic [3:0] k, bit last);
      for (int b = 3; b >= 0; b--)
        stream.push_back({(last && b == 0), k[b], data[8*b +: 8]});
    endfunction

    function void push_idle();
      push_word(IDLE_WORD, 4'b1111, 0);
    endfunction

    // shift the byte lanes: the next packet start appears in another lane
    function void rotate(int bytes);
      for (int i = 0; i < bytes; i++)
        stream.push_back({1'b0, 1'b1, K_COMMA});
    endfunction

    // byte lane in which the next packet start appears, while the link idles
    function int start_lane();
      return 3 - stream.size() % 4;
    endfunction

    // two packets with no idle word between, the second start K shifted by some bytes into
    // another lane; call only while the link idles
    function void send_shifted(link_packet first, int bytes, link_packet second, realtime now);
      first.sent_at = now;
      second.sent_at = now;
      packets_started += 2;
      push_packet(first, F_NONE);
      rotate(bytes);
      push_packet(second, F_NONE);
    endfunction

    function link_packet status_packet();
      link_packet s;
      s = new(PK_STATUS);
      s.fill = status_fill;
      s.hold = status_hold;
      s.stop = status_stop;
      s.stop_node = status_stop_node;
      s.stop_hops = status_stop_hops;
      return s;
    endfunction

    function void push_packet(link_packet p, int fault_kind);
      logic [31:0] words[$];
      p.fault = fault_kind;
      p.encode(words);
      case (fault_kind)
        F_BAD_CRC:
          words[words.size() - 1][0] = ~words[words.size() - 1][0];
        F_UNKNOWN_TYPE:
          words[0][31:24] = 8'h3C;
        default: ;
      endcase
      for (int i = 0; i < words.size(); i++) begin
        logic [3:0] k;
        k = (i == 0) ? 4'b1000 : 4'b0000;
        if (fault_kind == F_K_INSIDE && i == 1) begin
          words[i][23:16] = K_COMMA;
          k = 4'b0100;
        end
        if (fault_kind == F_CUT_BY_START && i == 1)
          break;
        push_word(words[i], k, i == words.size() - 1 && fault_kind != F_UNKNOWN_TYPE);
      end
      if (fault_kind == F_CUT_BY_START || fault_kind == F_UNKNOWN_TYPE)
        return;
      on_wire.push_back(p);
    endfunction

    // the word for the next cycle
    function void next_word(realtime now, output logic [31:0] data, output logic [3:0] k);
      logic [9:0] b;
      while (stream.size() < 4) begin
        if (!paused && status_enable && (status_request || words_since_status >= status_interval)) begin
          link_packet s;
          s = status_packet();
          status_request = 0;
          words_since_status = 0;
          status_sent++;
          push_packet(s, status_corrupt ? F_BAD_CRC : F_NONE);
          status_corrupt = 0;
        end else if (!paused && queue.size() > 0 && now >= not_before[0] && !(obey_hold && held)) begin
          link_packet p;
          int f;
          p = queue.pop_front();
          void'(not_before.pop_front());
          f = fault.pop_front();
          p.sent_at = now;
          packets_started++;
          push_packet(p, f);
        end else begin
          push_idle();
        end
      end
      data = 0;
      k = 0;
      for (int i = 3; i >= 0; i--) begin
        b = stream.pop_front();
        data[8*i +: 8] = b[7:0];
        k[i] = b[8];
        if (b[9]) begin
          link_packet p;
          p = on_wire.pop_front();
          delivered.push_back(p);
          delivered_at.push_back(now);
        end
      end
      words_sent++;
      words_since_status++;
      busy = !(data == IDLE_WORD && k == 4'b1111);
      if (!busy)
        idle_words++;
    endfunction

    // a lost link: whatever is on the wire is cut
    function void cut();
      stream.delete();
      on_wire.delete();
    endfunction
  endclass

  // the block's transmit port as its neighbour receives it
  class link_sink extends bench_object;
    string          name;
    bit             pair_lane;
    manadora_model  model;

    logic [31:0]    words[$];
    int             length;
    bit             in_packet;
    realtime        packet_start;
    link_packet     received[$];
    realtime        received_at[$];
    realtime        started_at[$];

    int             cycles;
    int             last_status_cycle;
    bit             status_seen;
    bit             expect_status_first;
    int             reset_release_cycle;
    int             release_to_first;
    bit             in_reset;
    realtime        reset_at;
    real            reset_settle;
    int             cut_packets;
    link_packet     cut_list[$];
    logic [31:0]    cut_words[$];

    // a true pair cut by a clk_tx reset is the next data packet after it and is counted in
    // TXU_RESENT when it comes out whole
    bit             resend_pending;
    logic [31:0]    resend_words[$];
    int             resent_pairs;

    int             data_starts;
    int             status_count;
    int             status_starts;
    int             cut_statuses;
    int             status_gap;
    int             longest_status_gap;

    // hold that this lane must obey
    bit             hold_on;
    realtime        hold_since;
    real            hold_grace;
    int             hold_violations;

    // a hold lapses this long after the last good status of the neighbour
    realtime        status_at;
    real            hold_lapse_ns;

    // clk_core stopped with rst_core_n high: the core's levels keep their values
    bit             levels_frozen;

    // status fields against the core's count of the FIFO that this lane reports
    int             fill_trail;
    int             hold_rise;
    int             hold_fall;
    link_sink       other_lane;
    link_packet     last_status;
    bit             hold_known;
    bit             hold_sent;
    int             status_due_by;

    // set by a test around a core reset, during which the core reports both fills as low
    bit             core_resetting;

    // words of every data packet sent, kept while a test asks for them
    bit             keep_words;
    logic [31:0]    kept_words[$];

    function new(string name_value, bit pair_value, manadora_model model_value);
      name = name_value;
      pair_lane = pair_value;
      model = model_value;
      length = 0;
      in_packet = 0;
      packet_start = 0;
      cycles = 0;
      last_status_cycle = 0;
      status_seen = 0;
      expect_status_first = 0;
      reset_release_cycle = 0;
      release_to_first = -1;
      in_reset = 0;
      reset_at = 0;
      reset_settle = 0.0;
      cut_packets = 0;
      resend_pending = 0;
      resent_pairs = 0;
      data_starts = 0;
      status_count = 0;
      status_starts = 0;
      cut_statuses = 0;
      status_gap = 0;
      longest_status_gap = 0;
      hold_on = 0;
      hold_since = 0;
      hold_grace = 160.0;
      hold_violations = 0;
      status_at = 0;
      hold_lapse_ns = 204 * 64.0;
      levels_frozen = 0;
      hold_known = 0;
      hold_sent = 0;
      status_due_by = -1;
      core_resetting = 0;
      keep_words = 0;
      set_timing(8.333, 12.8);
    endfunction

    // the hold bit follows the core's count C of the FIFO (words committed less words whose
    // sending the core has seen) and the fill field is the lane's count L (synchronized write
    // pointer less committed read pointer), so L <= C and C - L is the words on the two
    // pointer crossings. The write pointer steps one word per core cycle and so trails the
    // committed one by at most a packet, and its synchronizer in clk_tx (3 tx cycles, as the
    // flow-control budget takes it) lets the core commit ceil(3 tx / core) words more. The
    // read pointer steps one word per tx cycle, at most a packet behind, and its synchronizer
    // with the registered fill (4 core cycles) lets the lane commit ceil(4 core / tx) words
    // more. The hold reaches the status word 2 core cycles (registered fill and level) and
    // 5 tx cycles (synchronizer, choice during the last word of a packet, output flop) after
    // the count it was judged on. In that time C rises by at most one word per core cycle and
    // falls by at most one word per tx cycle, plus one for the sampling.
    function void set_timing(real core_ns, real tx_ns);
      int  packet;
      real delay;
      packet = pair_lane ? 2 : 6;
      delay = 2.0 * core_ns + 5.0 * tx_ns;
      fill_trail = 2 * packet + int'($ceil(3.0 * tx_ns / core_ns)) + int'($ceil(4.0 * core_ns / tx_ns));
      hold_rise = int'($ceil(delay / core_ns));
      hold_fall = int'($ceil(delay / tx_ns)) + 1;
    endfunction

    function void reset_begin();
      if (in_packet) begin
        link_packet p;
        cut_packets++;
        cut_words = words;
        p = new(PK_COIN);
        if (words.size() > 0)
          void'(p.decode(words));
        cut_list.push_back(p);
        // its first word was on the pins for a whole cycle, so the block counts it as sent
        if (words[0][31:24] == K_STATUS)
          cut_statuses++;
        if (words[0][31:24] == K_PAIR && !resend_pending) begin
          resend_pending = 1;
          resend_words = words;
        end
      end
      words.delete();
      in_packet = 0;
      in_reset = 1;
      reset_at = $realtime;
      status_due_by = -1;
    endfunction

    function void reset_end();
      in_reset = 0;
      expect_status_first = 1;
      reset_release_cycle = cycles;
      release_to_first = -1;
      status_seen = 0;
      hold_known = 0;
      status_due_by = -1;
    endfunction

    // status packets that TXD_STATUS or TXU_STATUS counts: every whole one, and every one cut by
    // a reset after its first word
    function int counted_statuses();
      return status_count + cut_statuses;
    endfunction

    // no status packet on its way: the last one started at least 8 words ago, so its count has
    // crossed into the core, and the period makes the next one due no sooner than 48 words on
    function bit status_quiet();
      return status_seen && !in_packet && !in_reset && cycles - last_status_cycle >= 8
             && cycles - last_status_cycle <= 200;
    endfunction

    // counts restart with the block's at a power-on reset
    function void power_on();
      status_count = 0;
      status_starts = 0;
      cut_statuses = 0;
    endfunction

    function void check_status(link_packet p);
      int capacity;
      int threshold;
      int low;
      capacity = pair_lane ? 512 : 256;
      threshold = pair_lane ? 410 : 205;
      low = pair_lane ? 51 : 25;
      if (int'(p.fill) > capacity)
        model.fail($sformatf("%s: status fill %0d above the FIFO size", name, p.fill));

      // with the core's levels frozen the lane's own count releases the hold at 10 %, one
      // cycle after the count, in which a commit can take up to a packet
      if (levels_frozen && p.hold && int'(p.fill) < low - 6)
        model.fail($sformatf("%s: status hold 1 with fill %0d while clk_core is stopped, below %0d",
                             name, p.fill, low));
      if (p.hold && !levels_frozen && int'(p.fill) < threshold - fill_trail - hold_fall)
        model.fail($sformatf("%s: status hold 1 with fill %0d, more than %0d words below %0d", name,
                             p.fill, fill_trail + hold_fall, threshold));
      if (!p.hold && int'(p.fill) >= threshold + hold_rise && !core_resetting)
        model.fail($sformatf("%s: status hold 0 with fill %0d, at least %0d words above %0d", name,
                             p.fill, hold_rise, threshold));

      // a change of the hold is a crossing, after which both lanes send a status at their next
      // packet boundary
      if (hold_known && p.hold != hold_sent && present(other_lane) && !other_lane.in_reset
          && !other_lane.expect_status_first) begin
        if (!(other_lane.status_seen && other_lane.last_status_cycle >= last_status_cycle - STATUS_SKEW))
          other_lane.status_due_by = last_status_cycle + STATUS_SKEW;
      end
      hold_known = 1;
      hold_sent = p.hold;
      if (!p.stop && (p.stop_node != 0 || p.stop_hops != 0))
        model.fail($sformatf("%s: status without stop has stop fields: %s", name, p.text()));
      if (p.stop && int'(p.stop_node) == model.node && p.stop_hops != 63)
        model.fail($sformatf("%s: local stop with stop_hops %0d", name, p.stop_hops));
    endfunction

    // one word at a clk_tx edge
    function void push(logic [31:0] data, logic [3:0] k, realtime now);
      cycles++;
      if (status_due_by >= 0 && cycles > status_due_by) begin
        model.fail($sformatf("%s: no status packet within %0d words of a hold change on the other lane",
                             name, STATUS_SKEW));
        status_due_by = -1;
      end
      // a word taken before the reset's path to the pins has passed is not judged
      if (in_reset) begin
        if ((data != IDLE_WORD || k != 4'b1111) && now - reset_at >= reset_settle)
          model.fail($sformatf("%s: word 0x%08h k %b while clk_tx is in reset", name, data, k));
        return;
      end
      if (!in_packet) begin
        if (data == IDLE_WORD && k == 4'b1111)
          return;
        if (k != 4'b1000 || packet_length(data[31:24]) == 0) begin
          model.fail($sformatf("%s: word 0x%08h k %b outside a packet", name, data, k));
          return;
        end
        length = packet_length(data[31:24]);
        if (release_to_first < 0)
          release_to_first = cycles - reset_release_cycle;
        in_packet = 1;
        packet_start = now;
        words.delete();
        words.push_back(data);
        if (data[31:24] == K_STATUS) begin
          if (status_seen && cycles - last_status_cycle > 256)
            model.fail($sformatf("%s: %0d words between status packets", name,
                                 cycles - last_status_cycle));
          if (status_seen && cycles - last_status_cycle > longest_status_gap)
            longest_status_gap = cycles - last_status_cycle;
          status_gap = status_seen ? cycles - last_status_cycle : 0;
          last_status_cycle = cycles;
          status_starts++;
          status_seen = 1;
          expect_status_first = 0;
          status_due_by = -1;
        end else begin
          if (expect_status_first)
            model.fail($sformatf("%s: first packet after a clk_tx reset is not a status packet", name));
          expect_status_first = 0;
          data_starts++;
          if (hold_on && now > hold_since + hold_grace && now < status_at + hold_lapse_ns) begin
            hold_violations++;
            model.fail($sformatf("%s: data packet started %0.1f ns after a hold", name,
                                 now - hold_since));
          end
        end
      end else begin
        if (k != 4'b0000) begin
          model.fail($sformatf("%s: word 0x%08h k %b inside a packet", name, data, k));
          in_packet = 0;
          return;
        end
        words.push_back(data);
      end
      if (in_packet && words.size() == length) begin
        link_packet p;
        string problem;
        p = new(PK_COIN);
        if (keep_words && words[0][31:24] != K_STATUS)
          foreach (words[i])
            kept_words.push_back(words[i]);
        problem = p.decode(words);
        in_packet = 0;
        if (problem != "") begin
          model.fail($sformatf("%s: bad packet: %s", name, problem));
          return;
        end
        if (p.kind == PK_STATUS) begin
          status_count++;
          check_status(p);
          last_status = p;
        end else if (resend_pending) begin
          // the first word carries the age of the new sending and the last its CRC
          for (int i = 1; i < resend_words.size() && i < 5; i++)
            if (words[i] != resend_words[i])
              model.fail($sformatf("%s: %s is not the true pair cut by the clk_tx reset", name, p.text()));
          resend_pending = 0;
          resent_pairs++;
        end
        received.push_back(p);
        received_at.push_back(now);
        started_at.push_back(packet_start);
      end
    endfunction
  endclass

  // what the ring stop rule lets a status packet carry: the local stop may be unknown
  // (LOCAL_MAY) while the core runs, since it also counts holders that the bench does not see,
  // and the relayed stop may give more than one set of fields where a status on its way at a
  // clk_tx reset may or may not have been taken
  localparam int LOCAL_NONE = 0;
  localparam int LOCAL_MAY  = 1;
  localparam int LOCAL_MUST = 2;

  class stop_value extends bench_object;
    int          local_state;
    logic [15:0] relayed[$];
    realtime     expires;
    string       cause;

    function stop_value copy();
      stop_value other;
      other = new();
      other.local_state = local_state;
      other.relayed = relayed;
      other.expires = expires;
      other.cause = cause;
      return other;
    endfunction

    // relayed fields as {stop, stop_node, stop_hops}, zero for none
    function void add(logic [15:0] fields);
      foreach (relayed[i])
        if (relayed[i] == fields)
          return;
      relayed.push_back(fields);
      relayed.sort();
    endfunction

    // after a clk_tx reset a relayed stop is sent with hops 0
    function void lose();
      logic [15:0] kept[$];
      kept = relayed;
      relayed.delete();
      foreach (kept[i])
        add(kept[i][15] ? {kept[i][15:6], 6'd0} : kept[i]);
    endfunction

    function bit same(stop_value other);
      return local_state == other.local_state && relayed == other.relayed;
    endfunction

    // one value only, so that a change of it must reach the status packets
    function bit certain();
      return local_state != LOCAL_MAY && relayed.size() == 1;
    endfunction

    function logic [15:0] relayed_fields();
      return relayed[0];
    endfunction

    function bit allows(link_packet p, int own_node);
      bit local_form;
      local_form = p.stop && int'(p.stop_node) == own_node && p.stop_hops == 63;
      if (local_form)
        return local_state != LOCAL_NONE;
      if (local_state == LOCAL_MUST)
        return 0;
      foreach (relayed[i])
        if ({p.stop, p.stop_node, p.stop_hops} == relayed[i])
          return 1;
      return 0;
    endfunction

    function string text();
      string local_text;
      string relayed_text;
      local_text = local_state == LOCAL_MUST ? "local stop" : local_state == LOCAL_MAY ? "local stop or not" : "no local stop";
      relayed_text = "";
      foreach (relayed[i])
        relayed_text = {relayed_text, i == 0 ? "" : " or ",
                        relayed[i][15] ? $sformatf("relayed stop node %0d hops %0d", relayed[i][14:6], relayed[i][5:0])
                                       : "no relayed stop"};
      return {local_text, ", ", relayed_text};
    endfunction
  endclass

  // one relayed stop that the lanes may hold: its node, the hops received (1 after a clk_tx
  // reset, so that 0 is sent), and the range of clk_tx edges in which its last refresh was
  // delivered, from which the lapse is counted
  class relayed_stop extends bench_object;
    logic [8:0] node;
    logic [5:0] hops;
    longint     refreshed_first;
    longint     refreshed_last;

    function relayed_stop copy();
      relayed_stop other;
      other = new();
      other.node = node;
      other.hops = hops;
      other.refreshed_first = refreshed_first;
      other.refreshed_last = refreshed_last;
      return other;
    endfunction

    function logic [15:0] fields();
      return {1'b1, node, hops - 6'd1};
    endfunction
  endclass

  // the relayed stops that the lanes may hold, and whether they may hold none
  class relayed_set extends bench_object;
    bit          may_none;
    relayed_stop stops[$];

    function new();
      may_none = 1;
    endfunction

    function relayed_set copy();
      relayed_set other;
      other = new();
      other.may_none = may_none;
      foreach (stops[i])
        other.stops.push_back(stops[i].copy());
      return other;
    endfunction

    // add one possibility, a refresh of the same fields widening the range of its refresh
    function void admit(relayed_stop r);
      foreach (stops[i])
        if (stops[i].node == r.node && stops[i].hops == r.hops) begin
          if (r.refreshed_first < stops[i].refreshed_first)
            stops[i].refreshed_first = r.refreshed_first;
          if (r.refreshed_last > stops[i].refreshed_last)
            stops[i].refreshed_last = r.refreshed_last;
          return;
        end
      stops.push_back(r.copy());
    endfunction

    function void merge(relayed_set other);
      may_none = may_none || other.may_none;
      foreach (other.stops[i])
        admit(other.stops[i]);
    endfunction

    function void lose();
      relayed_stop kept[$];
      kept = stops;
      stops.delete();
      foreach (kept[i]) begin
        kept[i].hops = 1;
        admit(kept[i]);
      end
    endfunction
  endclass

  // the stop fields of every status packet on txd and txu against the ring stop rule. The
  // relayed stop follows the good status packets that the bench delivers on rxu and lapses by
  // clk_tx edges, because the lanes' time base stands still while clk_tx is stopped. A clk_tx
  // reset keeps a relayed stop in force with hops 0, and a status delivered in the reset is
  // not taken. The local stop is known only from the fills that the lanes report: a fill at
  // 80 % puts it in force, and it ends once both reported fills are at or below 10 % while
  // the core is down, or while it runs with no events (holders_idle). A value that the rule
  // has left stays acceptable for the crossing latency of its change.
  class stop_field_check extends bench_object;
    manadora_model model;
    bit            enabled;
    bit            holders_idle;
    string         label;
    real           tx_ns;
    real           rx_ns;
    real           core_ns;

    // the lapse starts at the 205th tick of 5 clk_tx cycles after the refresh
    localparam longint LAPSE_EDGES = 204 * 5;

    relayed_set    relay;
    realtime       refreshed_at;
    longint        tx_edges;

    // the relayed stops before each recent status, which a clk_tx reset may cut off before it
    // is taken, and the statuses delivered in a clk_tx reset
    relayed_set    prior[$];
    realtime       prior_at[$];
    link_packet    in_reset[$];
    realtime       in_reset_at[$];

    int            local_state;
    bit            core_down;
    realtime       core_down_at;
    bit            tx_in_reset;
    realtime       tx_reset_at;

    // the coincidence fill from the txu status and the pair fill from the txd status
    int            coin_fill;
    int            pair_fill;
    int            coin_margin;
    int            pair_margin;

    stop_value     earlier[$];
    string         cause;
    realtime       changed_at;

    // a change of the relayed stop makes a status with the new fields due on both lanes
    link_sink      lanes[2];
    realtime       due_by[$];
    realtime       due_from[$];
    logic [15:0]   due_fields[$];
    bit            due_local[$];
    bit            due_txd[$];
    bit            due_txu[$];
    string         due_cause[$];

    int            checked;
    int            relayed_sent;
    int            local_sent;
    int            changes;
    int            messages;

    function new(manadora_model model_value, link_sink txd, link_sink txu);
      model = model_value;
      lanes[0] = txd;
      lanes[1] = txu;
      enabled = 0;
      holders_idle = 0;
      label = "stop fields";
      relay = new();
      refreshed_at = 0;
      tx_edges = 0;
      local_state = LOCAL_MAY;
      core_down = 0;
      core_down_at = 0;
      tx_in_reset = 0;
      tx_reset_at = 0;
      coin_fill = 0;
      pair_fill = 0;
      coin_margin = 0;
      pair_margin = 0;
      cause = "start";
      changed_at = 0;
      checked = 0;
      relayed_sent = 0;
      local_sent = 0;
      changes = 0;
      messages = 0;
      set_timing(8.333, 12.8, 12.8);
    endfunction

    // a fill within the words on the pointer crossings of 80 % may already have raised the stop
    function void set_timing(real core_value, real rx_value, real tx_value);
      core_ns = core_value;
      rx_ns = rx_value;
      tx_ns = tx_value;
      coin_margin = lanes[1].fill_trail + lanes[1].hold_fall;
      pair_margin = lanes[0].fill_trail + lanes[0].hold_fall;
    endfunction

    // from the end of a status on rxu: its last word sampled, 6 clk_tx cycles to the fields, up
    // to two status packets of the lanes that keep the fields still, and the output flop and
    // the neighbour's sampling of the first word
    function real relay_latency();
      return rx_ns + (6 + 4 + 2) * tx_ns;
    endfunction

    // a change of the core's local stop: registered fill and level, the stop mailbox (4 core and
    // 4 clk_tx cycles), and the same wait for the status packet
    function real local_latency();
      return 6 * core_ns + (4 + 4 + 2) * tx_ns;
    endfunction

    // the lanes take the core as down after 10 clk_tx cycles without a toggle, which comes at
    // every 64 ns tick, or two cycles after its reset; an item already in the stop mailbox
    // may still land
    function real down_latency();
      return 2 * 66.7 + (10 + 3) * tx_ns + local_latency();
    endfunction

    function stop_value value();
      stop_value v;
      v = new();
      v.local_state = local_state;
      if (relay.may_none)
        v.add(16'h0);
      foreach (relay.stops[i])
        v.add(relay.stops[i].fields());
      v.expires = 0;
      v.cause = cause;
      return v;
    endfunction

    // a status whose last word comes in the last cycles of a clk_tx reset reaches the lanes
    // after it, through the receiver's 5 rxu cycles and the lanes' 2 cycles of release
    function real take_window();
      return 5 * rx_ns + 2 * tx_ns;
    endfunction

    function bit sets(link_packet p);
      return p.stop && p.stop_hops != 0 && int'(p.stop_node) != model.node;
    endfunction

    // the relayed stop after a status is taken
    function relayed_set applied(relayed_set from, link_packet p);
      relayed_set  result;
      relayed_stop r;
      if (sets(p)) begin
        result = new();
        result.may_none = 0;
        r = new();
        r.node = p.stop_node;
        r.hops = p.stop_hops;
        r.refreshed_first = tx_edges;
        r.refreshed_last = tx_edges;
        result.stops.push_back(r);
      end else if (!p.stop) begin
        result = new();
      end else begin
        result = from.copy();
      end
      return result;
    endfunction

    // the value before a change stays acceptable expires the change has had its latency
    function void changed(stop_value previous, real latency, string why, bit makes_due = 0);
      stop_value now_value;
      now_value = value();
      if (previous.same(now_value))
        return;
      previous.expires = $realtime + latency;
      earlier.push_back(previous);
      changes++;
      // a change that came too soon after the last may replace it before it reaches the fields
      while (makes_due && due_from.size() > 0 && due_from[due_from.size() - 1] + relay_latency() > $realtime)
        drop_due(due_from.size() - 1);
      // with the local stop unknown, the due status may carry it instead
      if (makes_due && previous.relayed.size() == 1 && now_value.relayed.size() == 1
          && now_value.local_state != LOCAL_MUST && !tx_in_reset
          && previous.relayed_fields() != now_value.relayed_fields()) begin
        due_by.push_back($realtime + latency + STATUS_SKEW * tx_ns);
        due_from.push_back($realtime);
        due_fields.push_back(now_value.relayed_fields());
        due_local.push_back(now_value.local_state == LOCAL_MAY);
        due_txd.push_back(0);
        due_txu.push_back(0);
        due_cause.push_back(why);
      end
      cause = why;
      changed_at = $realtime;
      model.note($sformatf("stop rule: %s after %s", now_value.text(), why));
    endfunction

    function void start(bit idle);
      stop_value previous;
      previous = value();
      enabled = 1;
      holders_idle = idle;
      local_state = idle ? LOCAL_NONE : LOCAL_MAY;
      changed(previous, 0.0, "start of the check");
    endfunction

    function void set_label(string text);
      label = text;
      messages = 0;
    endfunction

    function void report(string message);
      messages++;
      if (messages <= 12)
        model.fail({label, ": ", message});
      else
        model.errors++;
    endfunction

    // a good status delivered on rxu while the receiver is out of reset
    function void rxu_status(link_packet p, realtime at);
      stop_value previous;
      if (tx_in_reset) begin
        in_reset.push_back(p);
        in_reset_at.push_back(at);
        return;
      end
      previous = value();
      while (prior.size() > 0 && prior_at[0] < at - relay_latency()) begin
        void'(prior.pop_front());
        void'(prior_at.pop_front());
      end
      prior.push_back(relay.copy());
      prior_at.push_back(at);
      relay = applied(relay, p);
      if (sets(p))
        refreshed_at = at;
      changed(previous, relay_latency(), $sformatf("rxu %s at %0.1f ns", p.text(), at), 1);
    endfunction

    function void drop_due(int index);
      due_by.delete(index);
      due_from.delete(index);
      due_fields.delete(index);
      due_local.delete(index);
      due_txd.delete(index);
      due_txu.delete(index);
      due_cause.delete(index);
    endfunction

    // a clk_tx reset brings a status packet first on its own
    function void drop_dues();
      while (due_by.size() > 0)
        drop_due(0);
    endfunction

    // clk_tx reset: a relayed stop in force is kept with hops 0. A status delivered within the
    // relay latency before the reset may not have reached the lanes, so the relayed stop
    // before it stays possible.
    function void tx_reset(realtime at);
      stop_value previous;
      previous = value();
      previous.lose();
      tx_in_reset = 1;
      tx_reset_at = at;
      drop_dues();
      foreach (prior[i])
        if (prior_at[i] > at - relay_latency())
          relay.merge(prior[i]);
      prior.delete();
      prior_at.delete();
      in_reset.delete();
      in_reset_at.delete();
      relay.lose();
      foreach (earlier[i])
        if (earlier[i].expires >= at)
          earlier[i].lose();
      changed(previous, 0.0, $sformatf("clk_tx reset at %0.1f ns", at));
    endfunction

    // a status delivered in the last cycles of the reset may be taken after it, and every value
    // of the reset may still be sent after it
    function void tx_reset_end(realtime at);
      stop_value previous;
      real       extended;
      previous = value();
      tx_in_reset = 0;
      foreach (in_reset[i])
        if (in_reset_at[i] > at - take_window())
          relay.merge(applied(relay, in_reset[i]));
      in_reset.delete();
      in_reset_at.delete();
      changed(previous, 0.0, $sformatf("rxu status at the end of the clk_tx reset at %0.1f ns", at));
      extended = at + 3 * tx_ns + relay_latency();
      foreach (earlier[i])
        if (earlier[i].expires >= tx_reset_at && earlier[i].expires < extended)
          earlier[i].expires = extended;
    endfunction

    function void core_state(bit down, realtime at);
      stop_value previous;
      if (down == core_down)
        return;
      previous = value();
      core_down = down;
      core_down_at = at;
      if (!down && !holders_idle && local_state == LOCAL_NONE)
        local_state = LOCAL_MAY;
      changed(previous, 0.0, down ? "core down" : "core up");
    endfunction

    // lapse of the relayed stop at the 205th tick of the lanes without a refresh, and the end
    // of a local stop that the lanes must clear by their own counts
    function void tick(realtime now);
      stop_value previous;
      tx_edges++;
      if (!enabled)
        return;
      previous = value();
      for (int i = relay.stops.size() - 1; i >= 0; i--)
        if (tx_edges >= relay.stops[i].refreshed_last + LAPSE_EDGES) begin
          relay.stops.delete(i);
          relay.may_none = 1;
        end else if (tx_edges >= relay.stops[i].refreshed_first + LAPSE_EDGES) begin
          relay.may_none = 1;
        end
      changed(previous, 5 * tx_ns + relay_latency(), $sformatf("lapse of the relayed stop refreshed at %0.1f ns", refreshed_at), 1);
      if (local_state == LOCAL_MAY && core_down && now >= core_down_at + down_latency()
          && coin_fill <= 51 && pair_fill <= 25) begin
        previous = value();
        local_state = LOCAL_NONE;
        changed(previous, local_latency(), "both fills at or below 10 % with the core down");
      end
      while (due_by.size() > 0 && now > due_by[0] + tx_ns) begin
        for (int lane = 0; lane < 2; lane++)
          if (!(lane == 0 ? due_txd[0] : due_txu[0]))
            report($sformatf("no %s status with stop %0d stop_node %0d stop_hops %0d within %0.0f ns of a change of the relayed stop (%s)",
                             lanes[lane].name, due_fields[0][15], due_fields[0][14:6], due_fields[0][5:0],
                             due_by[0] - due_from[0], due_cause[0]));
        drop_due(0);
      end
    endfunction

    // a status packet whose first word was taken at start; what it reports of the fills counts
    // before its stop fields are judged
    function void check(link_sink lane, link_packet p, realtime start);
      stop_value now_value;
      stop_value previous;
      bit        allowed;
      int        high;
      int        margin;
      if (!enabled)
        return;
      checked++;
      if (p.stop && int'(p.stop_node) == model.node)
        local_sent++;
      else if (p.stop)
        relayed_sent++;

      // a fill near 80 % may have raised the local stop before this packet was built
      high = lane.pair_lane ? 410 : 205;
      margin = lane.pair_lane ? coin_margin : pair_margin;
      previous = value();
      if (int'(p.fill) >= high)
        local_state = LOCAL_MUST;
      else if (int'(p.fill) >= high - margin && local_state == LOCAL_NONE)
        local_state = LOCAL_MAY;
      changed(previous, local_latency(), $sformatf("%s fill %0d at %0.1f ns", lane.name, p.fill, start));

      // the local stop ends at 10 % of both fills, and the status that reports the fill may
      // already carry the end, since the lane clears it by the count that the fill shows
      if (lane.pair_lane)
        coin_fill = p.fill;
      else
        pair_fill = p.fill;
      if (local_state != LOCAL_NONE && coin_fill <= 51 && pair_fill <= 25) begin
        previous = value();
        if (holders_idle || core_down && start >= core_down_at + down_latency())
          local_state = LOCAL_NONE;
        else
          local_state = LOCAL_MAY;
        changed(previous, local_latency(), $sformatf("%s fill %0d at %0.1f ns, both fills at or below 10 %%",
                                                   lane.name, p.fill, start));
      end

      now_value = value();
      allowed = now_value.allows(p, model.node);
      foreach (earlier[i])
        if (earlier[i].expires >= start && earlier[i].allows(p, model.node))
          allowed = 1;
      foreach (due_by[i])
        if (start >= due_from[i] && ({p.stop, p.stop_node, p.stop_hops} == due_fields[i]
                                     || due_local[i] && p.stop && int'(p.stop_node) == model.node)) begin
          if (lane.pair_lane)
            due_txu[i] = 1;
          else
            due_txd[i] = 1;
        end
      if (!allowed)
        report($sformatf("%s status at %0.1f ns carries stop %0d stop_node %0d stop_hops %0d; the rule gives %s since %0.1f ns (%s)",
                         lane.name, start, p.stop, p.stop_node, p.stop_hops, now_value.text(), changed_at, cause));
      while (earlier.size() > 0 && earlier[0].expires < start - 2000.0)
        void'(earlier.pop_front());

    endfunction

    function string summary();
      return $sformatf("%0d status packets checked, %0d with a relayed stop, %0d with the local stop, %0d changes of the rule",
                       checked, relayed_sent, local_sent, changes);
    endfunction
  endclass

endpackage
