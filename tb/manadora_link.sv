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

endpackage
