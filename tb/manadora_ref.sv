package manadora_ref;

  // link characters
  localparam logic [7:0]  K_COMMA   = 8'hBC;
  localparam logic [7:0]  K_COIN    = 8'h1C;
  localparam logic [7:0]  K_STATUS  = 8'h5C;
  localparam logic [7:0]  K_CDP     = 8'h7C;
  localparam logic [7:0]  K_PAIR    = 8'h9C;
  localparam logic [31:0] IDLE_WORD = 32'hBCBCBCBC;

  // configuration registers
  localparam int R_ID           = 'h000;
  localparam int R_CTRL         = 'h004;
  localparam int R_NODE         = 'h008;
  localparam int R_FOV          = 'h00C;
  localparam int R_HOPS         = 'h010;
  localparam int R_WINDOW       = 'h014;
  localparam int R_MATCH_LIMIT  = 'h018;
  localparam int R_RETENTION    = 'h01C;
  localparam int R_HOLD_TIMEOUT = 'h020;
  localparam int R_LINK_ALLOW   = 'h024;
  localparam int R_HOLD_LAPSE   = 'h028;
  localparam int R_SKEW         = 'h040;

  // event accounting
  localparam int C_EV_ACCEPTED   = 'h100;
  localparam int C_EV_CUT        = 'h104;
  localparam int C_EV_FRAMING    = 'h108;
  localparam int C_EV_SINGLE     = 'h10C;
  localparam int C_EV_SENDER     = 'h110;
  localparam int C_EV_JOINED     = 'h114;
  localparam int C_EV_TIMEOUT    = 'h118;
  localparam int C_EV_DRAINED    = 'h11C;
  localparam int C_EV_STALE      = 'h120;
  localparam int C_EV_RESET_LOST = 'h124;
  localparam int C_EV_MULTIPLE   = 'h128;
  localparam int C_PAIR_FORMED   = 'h12C;

  // packet drops
  localparam int C_CDP_NO_EVENT    = 'h130;
  localparam int C_CDP_DUPLICATE   = 'h134;
  localparam int C_CO_RETURNED     = 'h138;
  localparam int C_CO_FWD_DROP     = 'h13C;
  localparam int C_CO_LOCAL_DROP   = 'h140;
  localparam int C_PR_FWD_DROP     = 'h144;
  localparam int C_RXU_FLUSH       = 'h148;
  localparam int C_RXD_FLUSH       = 'h14C;
  localparam int C_TXD_EXPIRED     = 'h150;
  localparam int C_TXU_EXPIRED     = 'h154;
  localparam int C_TXD_RESET_DROP  = 'h158;
  localparam int C_TXU_RESET_DROP  = 'h15C;
  localparam int C_RXU_CRC_ERR     = 'h160;
  localparam int C_RXU_FRAME_ERR   = 'h164;
  localparam int C_RXU_OVERFLOW    = 'h168;
  localparam int C_RXU_RESET_DROP  = 'h16C;
  localparam int C_RXD_CRC_ERR     = 'h170;
  localparam int C_RXD_FRAME_ERR   = 'h174;
  localparam int C_RXD_OVERFLOW    = 'h178;
  localparam int C_RXD_RESET_DROP  = 'h17C;

  // performance
  localparam int P_LOOKUPS        = 'h180;
  localparam int P_MATCHES        = 'h184;
  localparam int P_MATCH_BUSY     = 'h188;
  localparam int P_CDP_SENT       = 'h18C;
  localparam int P_CDP_CROSSED    = 'h190;
  localparam int P_BIN_REPLACED   = 'h194;
  localparam int P_CO_LOCAL_SENT  = 'h198;
  localparam int P_CO_FWD         = 'h19C;
  localparam int P_PR_FWD         = 'h1A0;
  localparam int P_TXD_STATUS     = 'h1A4;
  localparam int P_TXU_STATUS     = 'h1A8;
  localparam int P_TXD_HOLD_TICKS = 'h1AC;
  localparam int P_TXU_HOLD_TICKS = 'h1B0;
  localparam int P_TXD_RESENT     = 'h1B4;
  localparam int P_TXU_RESENT     = 'h1B8;
  localparam int P_STOP_TICKS     = 'h1BC;

  // state
  localparam int S_STATUS   = 'h1C0;
  localparam int S_INFLIGHT = 'h1C4;
  localparam int S_FILLS    = 'h1C8;
  localparam int S_HOLDERS  = 'h1CC;

  localparam logic [31:0] ID_VALUE = 32'h4D430001;

  // outcomes, one bit each in an outcome mask
  localparam int O_SINGLE     = 0;
  localparam int O_SENDER     = 1;
  localparam int O_JOINED     = 2;
  localparam int O_TIMEOUT    = 3;
  localparam int O_DRAINED    = 4;
  localparam int O_STALE      = 5;
  localparam int O_RESET_LOST = 6;
  localparam int O_COUNT      = 7;

  function automatic int outcome_counter(int outcome);
    case (outcome)
      O_SINGLE:     return C_EV_SINGLE;
      O_SENDER:     return C_EV_SENDER;
      O_JOINED:     return C_EV_JOINED;
      O_TIMEOUT:    return C_EV_TIMEOUT;
      O_DRAINED:    return C_EV_DRAINED;
      O_STALE:      return C_EV_STALE;
      default:      return C_EV_RESET_LOST;
    endcase
  endfunction

  function automatic string reg_name(int address);
    case (address)
      R_ID:             return "ID";
      R_CTRL:           return "CTRL";
      R_NODE:           return "NODE";
      R_FOV:            return "FOV";
      R_HOPS:           return "HOPS";
      R_WINDOW:         return "WINDOW";
      R_MATCH_LIMIT:    return "MATCH_LIMIT";
      R_RETENTION:      return "RETENTION";
      R_HOLD_TIMEOUT:   return "HOLD_TIMEOUT";
      R_LINK_ALLOW:     return "LINK_ALLOW";
      R_HOLD_LAPSE:     return "HOLD_LAPSE";
      C_EV_ACCEPTED:    return "EV_ACCEPTED";
      C_EV_CUT:         return "EV_CUT";
      C_EV_FRAMING:     return "EV_FRAMING";
      C_EV_SINGLE:      return "EV_SINGLE";
      C_EV_SENDER:      return "EV_SENDER";
      C_EV_JOINED:      return "EV_JOINED";
      C_EV_TIMEOUT:     return "EV_TIMEOUT";
      C_EV_DRAINED:     return "EV_DRAINED";
      C_EV_STALE:       return "EV_STALE";
      C_EV_RESET_LOST:  return "EV_RESET_LOST";
      C_EV_MULTIPLE:    return "EV_MULTIPLE";
      C_PAIR_FORMED:    return "PAIR_FORMED";
      C_CDP_NO_EVENT:   return "CDP_NO_EVENT";
      C_CDP_DUPLICATE:  return "CDP_DUPLICATE";
      C_CO_RETURNED:    return "CO_RETURNED";
      C_CO_FWD_DROP:    return "CO_FWD_DROP";
      C_CO_LOCAL_DROP:  return "CO_LOCAL_DROP";
      C_PR_FWD_DROP:    return "PR_FWD_DROP";
      C_RXU_FLUSH:      return "RXU_FLUSH";
      C_RXD_FLUSH:      return "RXD_FLUSH";
      C_TXD_EXPIRED:    return "TXD_EXPIRED";
      C_TXU_EXPIRED:    return "TXU_EXPIRED";
      C_TXD_RESET_DROP: return "TXD_RESET_DROP";
      C_TXU_RESET_DROP: return "TXU_RESET_DROP";
      C_RXU_CRC_ERR:    return "RXU_CRC_ERR";
      C_RXU_FRAME_ERR:  return "RXU_FRAME_ERR";
      C_RXU_OVERFLOW:   return "RXU_OVERFLOW";
      C_RXU_RESET_DROP: return "RXU_RESET_DROP";
      C_RXD_CRC_ERR:    return "RXD_CRC_ERR";
      C_RXD_FRAME_ERR:  return "RXD_FRAME_ERR";
      C_RXD_OVERFLOW:   return "RXD_OVERFLOW";
      C_RXD_RESET_DROP: return "RXD_RESET_DROP";
      P_LOOKUPS:        return "LOOKUPS";
      P_MATCHES:        return "MATCHES";
      P_MATCH_BUSY:     return "MATCH_BUSY";
      P_CDP_SENT:       return "CDP_SENT";
      P_CDP_CROSSED:    return "CDP_CROSSED";
      P_BIN_REPLACED:   return "BIN_REPLACED";
      P_CO_LOCAL_SENT:  return "CO_LOCAL_SENT";
      P_CO_FWD:         return "CO_FWD";
      P_PR_FWD:         return "PR_FWD";
      P_TXD_STATUS:     return "TXD_STATUS";
      P_TXU_STATUS:     return "TXU_STATUS";
      P_TXD_HOLD_TICKS: return "TXD_HOLD_TICKS";
      P_TXU_HOLD_TICKS: return "TXU_HOLD_TICKS";
      P_TXD_RESENT:     return "TXD_RESENT";
      P_TXU_RESENT:     return "TXU_RESENT";
      P_STOP_TICKS:     return "STOP_TICKS";
      S_STATUS:         return "STATUS";
      S_INFLIGHT:       return "INFLIGHT";
      S_FILLS:          return "FILLS";
      S_HOLDERS:        return "HOLDERS";
      default: begin
        if (address >= R_SKEW && address < R_SKEW + 64)
          return $sformatf("SKEW[%0d]", (address - R_SKEW) / 4);
        return $sformatf("0x%04h", address);
      end
    endcase
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  // crc-16/ccitt-false, most significant bit first
  function automatic logic [15:0] crc_bits(logic [15:0] crc, logic [31:0] data, int count);
    logic feedback;
    for (int i = count - 1; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] packet_crc(logic [31:0] words[$]);
    logic [15:0] crc;
    int last;
    last = words.size() - 1;
    crc = 16'hFFFF;
    crc = crc_bits(crc, words[0], 24);
    for (int i = 1; i < last; i++)
      crc = crc_bits(crc, words[i], 32);
    crc = crc_bits(crc, {16'h0, words[last][31:16]}, 16);
    return crc;
  endfunction

  function automatic int packet_length(logic [7:0] k_char);
    case (k_char)
      K_COIN:   return 2;
      K_STATUS: return 2;
      K_CDP:    return 4;
      K_PAIR:   return 6;
      default:  return 0;
    endcase
  endfunction

  typedef enum int {PK_COIN, PK_STATUS, PK_CDP, PK_PAIR} packet_kind_t;

  // common base, so that one pair of functions tests any handle
  class bench_object;
  endclass

  // a null test inside a longer condition was dropped by one simulator's optimizer, so
  // every handle is tested through these two functions
  function automatic bit absent(bench_object item);
    if (item == null)
      return 1;
    return 0;
  endfunction

  function automatic bit present(bench_object item);
    if (item == null)
      return 0;
    return 1;
  endfunction

  // link packet; a CDP uses the a fields for the destination and the b fields for its source
  class link_packet extends bench_object;
    packet_kind_t kind;
    logic [8:0]  node;
    logic [5:0]  hops;
    logic [5:0]  age;
    logic [15:0] time_value;
    logic [9:0]  fill;
    logic        hold;
    logic        stop;
    logic [8:0]  stop_node;
    logic [5:0]  stop_hops;
    logic [8:0]  node_a;
    logic [8:0]  node_b;
    logic [15:0] time_a;
    logic [15:0] time_b;
    logic [15:0] energy_a;
    logic [15:0] energy_b;
    logic [7:0]  x_a;
    logic [7:0]  y_a;
    logic [7:0]  x_b;
    logic [7:0]  y_b;
    // unused W4 of a true pair and bits 31:16 of the last word of a CDP or true pair, which a
    // receiver ignores
    logic [31:0] unused;
    logic [15:0] unused_last;

    // bench bookkeeping
    int          serial;
    realtime     sent_at;
    bit          lossy;
    bit          must;
    bit          seen;
    int          event_id;
    int          fault;

    function new(packet_kind_t kind_value = PK_COIN);
      kind = kind_value;
      node = 0;
      hops = 0;
      age = 0;
      time_value = 0;
      fill = 0;
      hold = 0;
      stop = 0;
      stop_node = 0;
      stop_hops = 0;
      node_a = 0;
      node_b = 0;
      time_a = 0;
      time_b = 0;
      energy_a = 0;
      energy_b = 0;
      x_a = 0;
      y_a = 0;
      x_b = 0;
      y_b = 0;
      unused = 0;
      unused_last = 0;
      serial = 0;
      sent_at = 0;
      lossy = 0;
      must = 1;
      seen = 0;
      event_id = -1;
      fault = 0;
    endfunction

    function link_packet copy();
      link_packet other;
      other = new(kind);
      other.node = node;
      other.hops = hops;
      other.age = age;
      other.time_value = time_value;
      other.fill = fill;
      other.hold = hold;
      other.stop = stop;
      other.stop_node = stop_node;
      other.stop_hops = stop_hops;
      other.node_a = node_a;
      other.node_b = node_b;
      other.time_a = time_a;
      other.time_b = time_b;
      other.energy_a = energy_a;
      other.energy_b = energy_b;
      other.x_a = x_a;
      other.y_a = y_a;
      other.x_b = x_b;
      other.y_b = y_b;
      other.unused = unused;
      other.unused_last = unused_last;
      other.serial = serial;
      other.sent_at = sent_at;
      other.lossy = lossy;
      other.must = must;
      other.event_id = event_id;
      return other;
    endfunction

    function int length();
      case (kind)
        PK_COIN:   return 2;
        PK_STATUS: return 2;
        PK_CDP:    return 4;
        default:   return 6;
      endcase
    endfunction

    // aligned link words with the crc in place
    function void encode(ref logic [31:0] words[$]);
      logic [15:0] crc;
      words.delete();
      case (kind)
        PK_COIN: begin
          words.push_back({K_COIN, node, hops, age, 3'b000});
          words.push_back({time_value, 16'h0});
        end
        PK_STATUS: begin
          words.push_back({K_STATUS, fill, hold, stop, stop_node, 3'b000});
          words.push_back({stop_hops, 10'h0, 16'h0});
        end
        PK_CDP: begin
          words.push_back({K_CDP, node_a, node_b, age});
          words.push_back({time_a, time_b});
          words.push_back({energy_b, x_b, y_b});
          words.push_back({unused_last, 16'h0});
        end
        default: begin
          words.push_back({K_PAIR, node_a, node_b, age});
          words.push_back({time_a, time_b});
          words.push_back({energy_a, x_a, y_a});
          words.push_back({energy_b, x_b, y_b});
          words.push_back(unused);
          words.push_back({unused_last, 16'h0});
        end
      endcase
      crc = packet_crc(words);
      words[words.size() - 1][15:0] = crc;
    endfunction

    // fields from aligned words; returns an error text or ""
    function string decode(logic [31:0] words[$]);
      logic [15:0] crc;
      int last;
      last = words.size() - 1;
      case (words[0][31:24])
        K_COIN:   kind = PK_COIN;
        K_STATUS: kind = PK_STATUS;
        K_CDP:    kind = PK_CDP;
        K_PAIR:   kind = PK_PAIR;
        default:  return $sformatf("unknown type character 0x%02h", words[0][31:24]);
      endcase
      if (words.size() != length())
        return $sformatf("%0d words for type 0x%02h", words.size(), words[0][31:24]);
      crc = packet_crc(words);
      if (crc != words[last][15:0])
        return $sformatf("crc 0x%04h, expected 0x%04h", words[last][15:0], crc);
      case (kind)
        PK_COIN: begin
          node = words[0][23:15];
          hops = words[0][14:9];
          age = words[0][8:3];
          time_value = words[1][31:16];
          if (words[0][2:0] != 0)
            return "nonzero unused bits in coincidence W0";
        end
        PK_STATUS: begin
          fill = words[0][23:14];
          hold = words[0][13];
          stop = words[0][12];
          stop_node = words[0][11:3];
          stop_hops = words[1][31:26];
          if (words[0][2:0] != 0 || words[1][25:16] != 0)
            return "nonzero unused bits in status";
        end
        PK_CDP: begin
          node_a = words[0][23:15];
          node_b = words[0][14:6];
          age = words[0][5:0];
          time_a = words[1][31:16];
          time_b = words[1][15:0];
          energy_b = words[2][31:16];
          x_b = words[2][15:8];
          y_b = words[2][7:0];
          if (words[3][31:16] != 0)
            return "nonzero unused bits in CDP W3";
        end
        default: begin
          node_a = words[0][23:15];
          node_b = words[0][14:6];
          age = words[0][5:0];
          time_a = words[1][31:16];
          time_b = words[1][15:0];
          energy_a = words[2][31:16];
          x_a = words[2][15:8];
          y_a = words[2][7:0];
          energy_b = words[3][31:16];
          x_b = words[3][15:8];
          y_b = words[3][7:0];
          if (words[4] != 0 || words[5][31:16] != 0)
            return "nonzero unused bits in true pair W4 or W5";
        end
      endcase
      return "";
    endfunction

    // every field but the age
    function bit same_content(link_packet other);
      if (kind != other.kind)
        return 0;
      case (kind)
        PK_COIN:
          return node == other.node && hops == other.hops && time_value == other.time_value;
        PK_STATUS:
          return fill == other.fill && hold == other.hold && stop == other.stop
                 && stop_node == other.stop_node && stop_hops == other.stop_hops;
        PK_CDP:
          return node_a == other.node_a && node_b == other.node_b && time_a == other.time_a
                 && time_b == other.time_b && energy_b == other.energy_b && x_b == other.x_b
                 && y_b == other.y_b;
        default:
          return node_a == other.node_a && node_b == other.node_b && time_a == other.time_a
                 && time_b == other.time_b && energy_a == other.energy_a && x_a == other.x_a
                 && y_a == other.y_a && energy_b == other.energy_b && x_b == other.x_b
                 && y_b == other.y_b;
      endcase
    endfunction

    function string text();
      case (kind)
        PK_COIN:
          return $sformatf("coincidence node %0d hops %0d age %0d time 0x%04h", node, hops, age,
                           time_value);
        PK_STATUS:
          return $sformatf("status fill %0d hold %0d stop %0d stop_node %0d stop_hops %0d", fill,
                           hold, stop, stop_node, stop_hops);
        PK_CDP:
          return $sformatf("CDP dst %0d src %0d age %0d dst_time 0x%04h src_time 0x%04h E %0d x %0d y %0d",
                           node_a, node_b, age, time_a, time_b, energy_b, x_b, y_b);
        default:
          return $sformatf("pair a %0d b %0d age %0d time 0x%04h/0x%04h E %0d/%0d x %0d/%0d y %0d/%0d",
                           node_a, node_b, age, time_a, time_b, energy_a, energy_b, x_a, x_b, y_a,
                           y_b);
      endcase
    endfunction
  endclass

  // event time, energy and centroid from one event's beats
  function automatic void estimate(input logic [15:0] stamp[16], input logic [7:0] count[64],
                                   input logic [15:0] skew[16], output logic [15:0] time_value,
                                   output logic [15:0] energy, output logic [7:0] x,
                                   output logic [7:0] y);
    logic [15:0] corrected[16];
    int offset[16];
    int minimum;
    int excess[16];
    int sorted[$];
    int sum;
    int energy_sum;
    int x_sum;
    int y_sum;
    for (int i = 0; i < 16; i++)
      corrected[i] = stamp[i] - skew[i];
    minimum = 0;
    for (int i = 0; i < 16; i++) begin
      offset[i] = signed16(corrected[i] - corrected[0]);
      if (offset[i] < minimum)
        minimum = offset[i];
    end
    for (int i = 0; i < 16; i++) begin
      excess[i] = offset[i] - minimum;
      sorted.push_back(excess[i]);
    end
    sorted.sort();
    sum = 0;
    for (int i = 0; i < 8; i++)
      sum += sorted[i];
    time_value = corrected[0] + 16'(minimum) + 16'(sum / 8);
    energy_sum = 0;
    x_sum = 0;
    y_sum = 0;
    for (int g = 0; g < 64; g++) begin
      energy_sum += int'(count[g]);
      x_sum += int'(count[g]) * (g % 8);
      y_sum += int'(count[g]) * (g / 8);
    end
    energy = 16'(energy_sum);
    if (energy_sum == 0) begin
      x = 0;
      y = 0;
    end else begin
      x = 8'((32 * x_sum) / energy_sum);
      y = 8'((32 * y_sum) / energy_sum);
    end
  endfunction

  typedef enum int {
    ROLE_NONE,
    ROLE_SENDER,
    ROLE_HOLDER,
    ROLE_TIMED_OUT
  } role_t;

  typedef enum int {
    EV_QUEUED,
    EV_SENDING,
    EV_ACCEPTED,
    EV_CUT,
    EV_FRAMING,
    EV_ABANDONED
  } event_state_t;

  typedef class expected_packet;

  class sensor_event extends bench_object;
    int           id;
    logic [15:0]  stamp[16];
    logic [7:0]   count[64];
    logic [15:0]  time_value;
    logic [15:0]  energy;
    logic [7:0]   x;
    logic [7:0]   y;

    // sensor port
    event_state_t state;
    int           truncate_at;
    realtime      offered_at;
    realtime      first_at;
    realtime      accepted_at;

    // history
    bit           live;
    bit           closed;
    bit           inserted;
    bit           own_expected;
    bit           own_must;
    bit           own_seen;
    realtime      own_seen_at;
    int           own_age;
    realtime      age_origin;
    bit           uncertain;
    bit           unmeasured;
    int           outcome_mask;

    // matching
    bit           owned;
    bit           joined;
    role_t        role;
    logic [8:0]   partner_node;
    logic [15:0]  partner_time;
    realtime      role_at;
    realtime      claimed_at;
    bit           claim_counted;
    bit           role_lossy;
    bit           timeout_sent;
    expected_packet timeout_packet;

    function new(int id_value);
      id = id_value;
      for (int i = 0; i < 16; i++)
        stamp[i] = 0;
      for (int g = 0; g < 64; g++)
        count[g] = 0;
      time_value = 0;
      energy = 0;
      x = 0;
      y = 0;
      state = EV_QUEUED;
      truncate_at = 12;
      offered_at = 0;
      first_at = 0;
      accepted_at = 0;
      live = 0;
      closed = 0;
      inserted = 0;
      own_expected = 0;
      own_must = 0;
      own_seen = 0;
      own_seen_at = 0;
      own_age = 0;
      age_origin = 0;
      uncertain = 0;
      unmeasured = 0;
      outcome_mask = 0;
      owned = 0;
      joined = 0;
      role = ROLE_NONE;
      partner_node = 0;
      partner_time = 0;
      role_at = 0;
      claimed_at = -1.0e9;
      claim_counted = 0;
      role_lossy = 0;
      timeout_sent = 0;
    endfunction

    // stamps spread over a few ns, shifted so that the event time lands on target
    function void build(logic [15:0] target, int spread, int pattern, logic [15:0] skew[16]);
      logic [15:0] base;
      logic [15:0] corrected[16];
      logic [15:0] zero_skew[16];
      logic [15:0] first_time;
      logic [15:0] shift;
      logic [15:0] dummy_energy;
      logic [7:0]  dummy_x;
      logic [7:0]  dummy_y;
      base = 16'($urandom);
      for (int i = 0; i < 16; i++) begin
        zero_skew[i] = 0;
        corrected[i] = base + 16'($urandom_range(spread, 0));
      end
      if (pattern % 4 == 3) begin
        corrected[$urandom_range(15, 0)] = base + 16'($urandom_range(31000, 20000));
        corrected[$urandom_range(15, 0)] = base - 16'($urandom_range(900, 1));
      end
      estimate(corrected, count, zero_skew, first_time, dummy_energy, dummy_x, dummy_y);
      shift = target - first_time;
      for (int i = 0; i < 16; i++)
        stamp[i] = corrected[i] + shift + skew[i];
      case (pattern % 5)
        0: for (int g = 0; g < 64; g++) count[g] = 8'($urandom_range(255, 0));
        1: for (int g = 0; g < 64; g++) count[g] = ($urandom_range(3, 0) == 0) ? 8'($urandom_range(255, 0)) : 8'h0;
        2: begin
          for (int g = 0; g < 64; g++) count[g] = 0;
          count[$urandom_range(63, 0)] = 8'($urandom_range(255, 1));
        end
        3: for (int g = 0; g < 64; g++) count[g] = 8'($urandom_range(40, 0));
        default: for (int g = 0; g < 64; g++) count[g] = ($urandom_range(15, 0) == 0) ? 8'hFF : 8'($urandom_range(9, 0));
      endcase
      estimate(stamp, count, skew, time_value, energy, x, y);
    endfunction

    function void set_counts_all(logic [7:0] value);
      for (int g = 0; g < 64; g++)
        count[g] = value;
    endfunction

    function void recompute(logic [15:0] skew[16]);
      estimate(stamp, count, skew, time_value, energy, x, y);
    endfunction

    function logic [63:0] beat(int index);
      logic [63:0] data;
      data = 0;
      if (index < 4) begin
        for (int j = 0; j < 4; j++)
          data[16*j +: 16] = stamp[4*index + j];
      end else begin
        for (int j = 0; j < 8; j++)
          data[8*j +: 8] = count[8*(index - 4) + j];
      end
      return data;
    endfunction

    function string text();
      return $sformatf("event %0d time 0x%04h E %0d x %0d y %0d", id, time_value, energy, x, y);
    endfunction
  endclass

  // a packet that the block should send, with the event it belongs to
  class expected_packet extends bench_object;
    link_packet packet;
    sensor_event source;
    bit must;
    bit seen;
    realtime created_at;
    longint created_edge;
    int age_low;
    int age_high;
    int seen_age;
    realtime seen_at;

    function new(link_packet packet_value, sensor_event source_value, bit must_value,
                 realtime now);
      packet = packet_value;
      source = source_value;
      must = must_value;
      seen = 0;
      created_at = now;
      created_edge = 0;
      age_low = 0;
      age_high = 63;
      seen_age = -1;
      seen_at = 0;
    endfunction
  endclass

  class manadora_model extends bench_object;
    // configuration as written to the block
    int          node;
    int          hops;
    int          fov_min;
    int          fov_max;
    int          window;
    int          match_limit;
    int          retention;
    int          hold_timeout;
    // the sensor domain counts its wait in cycles of the nominal 10 ns clock
    real         sns_period = 10.0;
    int          link_allow;
    bit          collection;
    logic [15:0] skew[16];

    // age margin in 64 ns units for decisions that the bench keeps away from
    int          age_margin;

    // a drain is under way, and its end decides what retired before it
    bit          draining;

    // a coincidence packet this soon after a CDP on rxd may be looked up before the CDP's
    // join. The CDP's longer way (two more words on the link, its assembly, and a join ahead
    // of it) takes under 100 ns, and a join never waits for room in the pair unit.
    real         join_race_ns;

    // a packet's age against the bench's clock may fall short by age_below or exceed it by
    // age_above units
    real         age_below;
    real         age_above;

    // clk_tx edges while por_n is high. A forwarded packet's age must grow by its time in the
    // node, counted in ticks of the lanes' time base (5 clk_tx edges), which stands still while
    // clk_tx is stopped. Not counted are its way from the receive port to its stamp at the TX
    // FIFO write (path_edges) and the rounding of the stamp and the send. A packet that crossed
    // a disturbance (lossy) may have waited in a stopped receiver as well.
    longint      tx_edges;
    longint      path_edges;

    sensor_event events[$];
    sensor_event awaiting_own[$];
    sensor_event bin_table[int];
    sensor_event live_events[$];

    expected_packet fwd_coin[$];
    expected_packet own_cdp[$];
    expected_packet own_pair[$];
    expected_packet fwd_pair[$];

    // counter expectations: lower and upper bound per address
    longint      low[int];
    longint      high[int];
    bit          checked[int];

    int          errors;
    int          next_serial;
    bit          verbose;
    bit          stale_possible;
    bit          expire_possible;
    bit          pair_expire_possible;
    bit          ages_fast;

    // the lanes' tick, or 64 ns where it is longer, for the most that a residence can add
    real         tx_tick_ns;

    // observed totals
    int          seen_own_coin;
    int          seen_fwd_coin;
    int          seen_own_cdp;
    int          seen_own_pair;
    int          seen_fwd_pair;
    int          missing_fwd_coin;
    int          missing_own_coin;
    int          missing_fwd_pair;
    longint      fwd_attempt_low;
    longint      fwd_attempt_high;
    real         age_error_sum;
    real         age_error_min;
    real         age_error_max;
    int          age_samples;

    function new();
      node = 0;
      hops = 0;
      fov_min = 0;
      fov_max = 0;
      window = 32;
      match_limit = 54;
      retention = 54;
      hold_timeout = 24;
      link_allow = 1;
      collection = 0;
      for (int i = 0; i < 16; i++)
        skew[i] = 0;
      age_margin = 3;
      join_race_ns = 200.0;
      draining = 0;
      set_age_tolerance(10.0, 8.333, 12.8);
      tx_edges = 0;
      set_forward_timing(12.8, 8.333, 12.8);
      errors = 0;
      next_serial = 1;
      verbose = 0;
      stale_possible = 0;
      expire_possible = 0;
      pair_expire_possible = 0;
      ages_fast = 0;
      tx_tick_ns = 64.0;
      seen_own_coin = 0;
      seen_fwd_coin = 0;
      seen_own_cdp = 0;
      seen_own_pair = 0;
      seen_fwd_pair = 0;
      missing_fwd_coin = 0;
      missing_own_coin = 0;
      missing_fwd_pair = 0;
      fwd_attempt_low = 0;
      fwd_attempt_high = 0;
      age_error_sum = 0.0;
      age_error_min = 1000.0;
      age_error_max = -1000.0;
      age_samples = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("[%0t] BENCH ERROR: %s", $time, message);
      $error("%s", message);
    endfunction

    function void note(string message);
      if (verbose)
        $display("[%0t] %s", $time, message);
    endfunction

    // counter expectations
    function void expect_counter(int address);
      checked[address] = 1;
      if (!low.exists(address)) begin
        low[address] = 0;
        high[address] = 0;
      end
    endfunction

    function void count(int address, int amount = 1);
      if (!low.exists(address)) begin
        low[address] = 0;
        high[address] = 0;
      end
      low[address] += amount;
      high[address] += amount;
    endfunction

    function void maybe(int address, int amount = 1);
      if (!low.exists(address)) begin
        low[address] = 0;
        high[address] = 0;
      end
      high[address] += amount;
    endfunction

    function void count_or_maybe(int address, bit certain);
      if (certain)
        count(address);
      else
        maybe(address);
    endfunction

    function longint low_of(int address);
      return low.exists(address) ? low[address] : 0;
    endfunction

    function longint high_of(int address);
      return high.exists(address) ? high[address] : 0;
    endfunction

    function int effective_window();
      return window > 32 ? 32 : window;
    endfunction

    function int effective_retention();
      return retention > 54 ? 54 : retention;
    endfunction

    function int effective_match_limit();
      return match_limit > 54 ? 54 : match_limit;
    endfunction

    // age of an event in 64 ns units as the block sees it, give or take one
    function real age_of(sensor_event e, realtime now);
      return (now - e.age_origin) / 64.0;
    endfunction

    // least age of a forwarded packet whose last word is on the pins now: its age on arrival and
    // LINK_ALLOW, and the lane ticks that it has spent in the node less those that its age does
    // not count
    function int forward_least(expected_packet x, link_packet p);
      longint edges;
      int     least;
      edges = tx_edges - p.length() - x.created_edge - path_edges;
      if (x.packet.lossy)
        edges -= 50 * 5;
      least = x.age_low + int'(edges / 5) - 1;
      if (least > 63)
        least = 63;
      return least;
    endfunction

    // receiver, alignment, CRC check and publication in the link's clock, the crossing, the read
    // and the forwarding in the core's
    function void set_forward_timing(real rx_ns, real core_ns, real tx_ns);
      path_edges = longint'($ceil((7.0 * rx_ns + 10.0 * core_ns) / tx_ns));
    endfunction

    function void tx_edge();
      tx_edges++;
    endfunction

    // events
    function sensor_event new_event(logic [15:0] target, int spread, int pattern);
      sensor_event e;
      e = new(events.size());
      e.build(target, spread, pattern, skew);
      events.push_back(e);
      return e;
    endfunction

    function void event_accepted(sensor_event e, realtime now);
      e.state = EV_ACCEPTED;
      e.accepted_at = now;
      e.age_origin -= (now - e.age_origin) * (10.0 / sns_period - 1.0);
      e.own_expected = (hops != 0);
      e.own_must = !e.uncertain;
      e.outcome_mask = 0;
      if (stale_possible || age_of(e, now) + 8.0 >= real'(effective_retention() - age_margin)) begin
        mark_uncertain(e);
        e.outcome_mask |= (1 << O_STALE);
      end
      if (expire_possible || age_of(e, now) + 9.0 + link_allow >= real'(effective_match_limit() - age_margin)) begin
        e.own_must = 0;
        maybe(C_TXD_EXPIRED);
      end
      if (e.own_expected)
        awaiting_own.push_back(e);
      live_events.push_back(e);
      e.live = 1;
      count(C_EV_ACCEPTED);
      note($sformatf("accepted %s", e.text()));
    endfunction

    // rst_sns_n asserted before the clk_sns edge that follows the transfer of beat 11. The
    // event is accepted, but its sensor wait counts as 63, so it is never inserted.
    function void event_unmeasured(sensor_event e);
      e.unmeasured = 1;
      e.own_must = 0;
      e.outcome_mask |= (1 << O_STALE);
      e.closed = 1;
      e.live = 0;
      note($sformatf("unmeasured %s", e.text()));
    endfunction

    function void bin_insert(sensor_event e);
      int bin;
      bin = int'(e.time_value[15:6]);
      if (bin_table.exists(bin) && present(bin_table[bin]) && bin_table[bin] != e)
        count_or_maybe(P_BIN_REPLACED, !e.uncertain && !bin_table[bin].uncertain);
      bin_table[bin] = e;
    endfunction

    function void bin_remove(sensor_event e);
      int bin;
      bin = int'(e.time_value[15:6]);
      if (bin_table.exists(bin) && bin_table[bin] == e)
        bin_table.delete(bin);
    endfunction

    // own coincidence packet on txd: the oldest event not yet seen with this time
    function sensor_event own_coin_seen(link_packet p, realtime now);
      int found;
      sensor_event e;
      found = -1;
      for (int i = 0; i < awaiting_own.size() && i < 64; i++) begin
        if (awaiting_own[i].time_value == p.time_value) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("txd: own packet matches no accepted event: %s", p.text()));
        return null;
      end
      for (int i = 0; i < found; i++) begin
        e = awaiting_own[0];
        awaiting_own.pop_front();
        if (e.own_must)
          missing_own_coin++;
      end
      e = awaiting_own[0];
      awaiting_own.pop_front();
      e.own_seen = 1;
      e.own_seen_at = now;
      e.own_age = p.age;
      if (e.unmeasured)
        fail($sformatf("txd: own packet %s of %s, whose beat 11 was transferred at the last clk_sns edge before rst_sns_n fell, so that its sensor wait is unknown and it must count as EV_STALE",
                       p.text(), e.text()));
      // an event that a drain or reset closed before its packet came out has had its bin
      // cleared in the block already, so it does not enter the table
      if (!e.inserted) begin
        e.inserted = 1;
        if (!e.closed)
          bin_insert(e);
      end
      seen_own_coin++;
      note($sformatf("txd own %s for %s", p.text(), e.text()));
      return e;
    endfunction

    // events closed by the bench's knowledge of the block's time
    function int close_outcome(sensor_event e, bit drain);
      if (e.role == ROLE_SENDER)
        return O_SENDER;
      if (e.role == ROLE_TIMED_OUT)
        return O_TIMEOUT;
      if (e.joined)
        return O_JOINED;
      if (drain)
        return O_DRAINED;
      if (e.role == ROLE_HOLDER)
        return O_TIMEOUT;
      return O_SINGLE;
    endfunction

    function void close_event(sensor_event e, bit drain);
      if (e.closed)
        return;
      e.closed = 1;
      e.live = 0;
      bin_remove(e);
      e.outcome_mask |= (1 << close_outcome(e, drain));
      note($sformatf("close %s outcome %0d drain %0d", e.text(), close_outcome(e, drain), drain));
    endfunction

    // holder time-outs and retirements that are certain by now
    function void advance(realtime now);
      sensor_event keep[$];
      if (draining)
        return;
      foreach (live_events[i]) begin
        sensor_event e;
        e = live_events[i];
        if (e.closed)
          continue;
        if (e.role == ROLE_HOLDER && !e.joined && !e.timeout_sent
            && age_of(e, now) >= hold_timeout + age_margin)
          holder_timeout(e, now);
        if (age_of(e, now) >= effective_retention() + age_margin) begin
          close_event(e, 0);
          continue;
        end
        keep.push_back(e);
      end
      live_events = keep;
    endfunction

    // the time-out CDP of a holder, possible from the start of the role
    function expected_packet timeout_cdp(sensor_event e, realtime now);
      link_packet p;
      expected_packet x;
      p = new(PK_CDP);
      p.node_a = e.partner_node;
      p.time_a = e.partner_time;
      p.node_b = 9'(node);
      p.time_b = e.time_value;
      p.energy_b = e.energy;
      p.x_b = e.x;
      p.y_b = e.y;
      x = new(p, e, 0, now);
      own_cdp.push_back(x);
      return x;
    endfunction

    function void holder_timeout(sensor_event e, realtime now);
      e.timeout_sent = 1;
      e.role = ROLE_TIMED_OUT;
      if (absent(e.timeout_packet))
        e.timeout_packet = timeout_cdp(e, now);
      e.timeout_packet.must = !e.uncertain && !pair_expire_possible;
      if (pair_expire_possible)
        maybe(C_TXU_EXPIRED);
      count_or_maybe(P_CDP_SENT, !e.uncertain);
      note($sformatf("time-out of %s", e.text()));
    endfunction

    // coincidence packet delivered on rxu
    function void rxu_coin(link_packet p, realtime now);
      int distance;
      bit certain;
      certain = !p.lossy;
      advance(now);
      if (int'(p.node) == node) begin
        count_or_maybe(C_CO_RETURNED, certain);
        return;
      end
      if (p.hops > 1) begin
        link_packet f;
        expected_packet x;
        f = p.copy();
        f.hops = p.hops - 1;
        x = new(f, null, certain && !expire_possible, now);
        x.created_edge = tx_edges;
        x.age_low = int'(p.age) + link_allow;
        x.age_high = 63;
        fwd_attempt_high++;
        if (certain)
          fwd_attempt_low++;
        if (int'(p.age) + link_allow > effective_match_limit()) begin
          count_or_maybe(C_TXD_EXPIRED, certain);
        end else begin
          if (expire_possible || int'(p.age) + link_allow + 3 > effective_match_limit()) begin
            x.must = 0;
            maybe(C_TXD_EXPIRED);
          end
          fwd_coin.push_back(x);
        end
      end
      distance = hops - int'(p.hops) + 1;
      if (distance >= fov_min && distance <= fov_max) begin
        count_or_maybe(P_LOOKUPS, certain);
        lookup(p, now, certain);
      end
    endfunction

    function void lookup(link_packet p, realtime now, bit certain);
      sensor_event best;
      int best_distance;
      int best_signed;
      logic [15:0] probe[2];
      best = null;
      best_distance = 0;
      best_signed = 0;
      probe[0] = p.time_value - 16'd32;
      probe[1] = p.time_value + 16'd32;
      for (int j = 0; j < 2; j++) begin
        int bin;
        sensor_event e;
        int difference;
        int magnitude;
        bin = int'(probe[j][15:6]);
        if (!bin_table.exists(bin))
          continue;
        e = bin_table[bin];
        if (absent(e) || e.closed)
          continue;
        difference = signed16(e.time_value - p.time_value);
        magnitude = difference < 0 ? -difference : difference;
        if (magnitude > effective_window())
          continue;
        if (absent(best) || magnitude < best_distance
            || (magnitude == best_distance && difference < best_signed)) begin
          best = e;
          best_distance = magnitude;
          best_signed = difference;
        end
      end
      if (absent(best))
        return;
      if (age_of(best, now) >= real'(effective_retention() - age_margin))
        certain = 0;
      if (!certain || best.uncertain) begin
        mark_uncertain(best);
      end
      // a CDP goes from rxd to its join through a longer path than a coincidence packet from
      // rxu to its lookup, so a packet that arrives shortly after the CDP that claimed the
      // event may still be first. The CDP then meets an event with a role and may be crossed.
      if (best.owned && now - best.claimed_at < join_race_ns) begin
        mark_uncertain(best);
        best.outcome_mask |= (1 << close_outcome(best, 0));
        if (best.claim_counted)
          low[C_PAIR_FORMED]--;
        best.claim_counted = 0;
        maybe(P_CDP_CROSSED);
      end
      if (best.owned) begin
        count_or_maybe(C_EV_MULTIPLE, certain && !best.uncertain);
        note($sformatf("multiple on %s", best.text()));
        if (!certain || best.uncertain)
          alternative_role(best, p, best_signed);
        else
          busy_alternative(best, p);
        return;
      end
      count_or_maybe(P_MATCHES, certain && !best.uncertain);
      if (!certain) begin
        // the packet may be lost: both results stay possible, and a lost one leaves the event
        // to retire or to be closed by a drain
        maybe(C_EV_MULTIPLE);
        best.outcome_mask |= (1 << O_SINGLE) | (1 << O_DRAINED);
      end
      best.owned = 1;
      best.partner_node = p.node;
      best.partner_time = p.time_value;
      best.role_at = now;
      best.role_lossy = !certain;
      if (best_signed < 0 || (best_signed == 0 && node < int'(p.node))) begin
        link_packet c;
        expected_packet x;
        best.role = ROLE_SENDER;
        c = new(PK_CDP);
        c.node_a = p.node;
        c.time_a = p.time_value;
        c.node_b = 9'(node);
        c.time_b = best.time_value;
        c.energy_b = best.energy;
        c.x_b = best.x;
        c.y_b = best.y;
        x = new(c, best, certain && !best.uncertain && !pair_expire_possible, now);
        own_cdp.push_back(x);
        if (pair_expire_possible)
          maybe(C_TXU_EXPIRED);
        count_or_maybe(P_CDP_SENT, certain && !best.uncertain);
        note($sformatf("sender %s", best.text()));
      end else begin
        best.role = ROLE_HOLDER;
        best.timeout_packet = timeout_cdp(best, now);
        // the time-out is decided once, at its age, so a holder that starts later never
        // times out; near that age either may happen
        if (age_of(best, now) >= real'(hold_timeout + age_margin)) begin
          best.timeout_sent = 1;
        end else if (age_of(best, now) >= real'(hold_timeout - age_margin)) begin
          mark_uncertain(best);
          best.timeout_sent = 1;
          maybe(P_CDP_SENT);
          best.outcome_mask |= (1 << O_TIMEOUT) | (1 << O_JOINED);
        end
        note($sformatf("holder %s", best.text()));
      end
    endfunction

    // an uncertain event may have been owned by this packet instead
    function void alternative_role(sensor_event e, link_packet p, int difference);
      link_packet c;
      expected_packet x;
      maybe(P_MATCHES);
      maybe(P_CDP_SENT);
      c = new(PK_CDP);
      c.node_a = p.node;
      c.time_a = p.time_value;
      c.node_b = 9'(node);
      c.time_b = e.time_value;
      c.energy_b = e.energy;
      c.x_b = e.x;
      c.y_b = e.y;
      x = new(c, e, 0, 0);
      own_cdp.push_back(x);
      if (difference < 0 || (difference == 0 && node < int'(p.node)))
        e.outcome_mask |= (1 << O_SENDER);
      else
        e.outcome_mask |= (1 << O_TIMEOUT) | (1 << O_JOINED);
    endfunction

    // when the first match was refused for a full pair unit, this packet owns the event
    function void busy_alternative(sensor_event e, link_packet p);
      link_packet c;
      expected_packet x;
      c = new(PK_CDP);
      c.node_a = p.node;
      c.time_a = p.time_value;
      c.node_b = 9'(node);
      c.time_b = e.time_value;
      c.energy_b = e.energy;
      c.x_b = e.x;
      c.y_b = e.y;
      x = new(c, e, 0, 0);
      own_cdp.push_back(x);
    endfunction

    function void mark_uncertain(sensor_event e);
      if (e.uncertain)
        return;
      e.uncertain = 1;
      e.own_must = 0;
      foreach (own_cdp[i])
        if (own_cdp[i].source == e)
          own_cdp[i].must = 0;
      foreach (own_pair[i])
        if (own_pair[i].source == e)
          own_pair[i].must = 0;
    endfunction

    // packet delivered on rxd
    function void rxd_packet(link_packet p, realtime now);
      bit certain;
      certain = !p.lossy;
      advance(now);
      if (p.kind == PK_STATUS)
        return;
      if (p.kind == PK_PAIR || int'(p.node_a) != node) begin
        expected_packet x;
        link_packet f;
        f = p.copy();
        x = new(f, null, certain, now);
        x.created_edge = tx_edges;
        x.age_low = int'(p.age) + link_allow;
        x.age_high = 63;
        count_or_maybe(P_PR_FWD, certain);
        if (p.kind == PK_CDP && int'(p.age) + link_allow > effective_retention()) begin
          count_or_maybe(C_TXU_EXPIRED, certain);
          return;
        end
        if (p.kind == PK_CDP && (pair_expire_possible || int'(p.age) + link_allow + 3 > effective_retention())) begin
          x.must = 0;
          maybe(C_TXU_EXPIRED);
        end
        fwd_pair.push_back(x);
        return;
      end
      cdp_join(p, now, certain);
    endfunction

    function void expect_pair(sensor_event e, link_packet p, bit certain, realtime now);
      link_packet t;
      expected_packet x;
      t = new(PK_PAIR);
      t.node_a = 9'(node);
      t.node_b = p.node_b;
      t.time_a = e.time_value;
      t.time_b = p.time_b;
      t.energy_a = e.energy;
      t.x_a = e.x;
      t.y_a = e.y;
      t.energy_b = p.energy_b;
      t.x_b = p.x_b;
      t.y_b = p.y_b;
      x = new(t, e, certain, now);
      own_pair.push_back(x);
      count_or_maybe(C_PAIR_FORMED, certain);
    endfunction

    function void cdp_join(link_packet p, realtime now, bit certain);
      int bin;
      sensor_event e;
      bit own_earlier;
      bin = int'(p.time_a[15:6]);
      e = null;
      if (bin_table.exists(bin))
        e = bin_table[bin];
      if (absent(e) || e.closed || e.time_value != p.time_a) begin
        count_or_maybe(C_CDP_NO_EVENT, certain);
        note($sformatf("CDP finds no event: %s", p.text()));
        return;
      end
      if (age_of(e, now) >= real'(effective_retention() - age_margin))
        certain = 0;
      if (!certain || e.uncertain)
        mark_uncertain(e);
      certain = certain && !e.uncertain;
      if (e.role == ROLE_HOLDER && !e.joined && !e.timeout_sent
          && age_of(e, now) >= real'(hold_timeout - age_margin)) begin
        // the time-out and this CDP race: either the pair or the time-out CDP and a crossing
        mark_uncertain(e);
        certain = 0;
        holder_timeout(e, now);
        maybe(P_CDP_CROSSED);
        e.outcome_mask |= (1 << O_TIMEOUT) | (1 << O_JOINED);
        e.role = ROLE_HOLDER;
      end
      if (e.joined) begin
        count_or_maybe(C_CDP_DUPLICATE, certain);
        return;
      end
      own_earlier = signed16(e.time_value - p.time_b) < 0
                    || (e.time_value == p.time_b && node < int'(p.node_b));
      // an event with a role joins only its partner's CDP, a sender or timed-out one only
      // when its own event is the earlier
      if (e.role != ROLE_NONE
          && (p.node_b != e.partner_node || p.time_b != e.partner_time
              || ((e.role == ROLE_SENDER || e.role == ROLE_TIMED_OUT) && !own_earlier))) begin
        count_or_maybe(P_CDP_CROSSED, certain);
        note($sformatf("CDP crossed on %s", e.text()));
        // the packet that gave the role may have been lost, and then this CDP joins
        if (e.role_lossy) begin
          expect_pair(e, p, 0, now);
          e.outcome_mask |= (1 << O_JOINED);
        end
        return;
      end
      // a full pair unit may drop the join (MATCH_BUSY), which the reconciliation allows for
      expect_pair(e, p, certain, now);
      if (!certain)
        e.outcome_mask |= (1 << close_outcome(e, 0)) | (1 << close_outcome(e, 1));
      if (!e.owned) begin
        e.claimed_at = now;
        e.claim_counted = certain;
      end
      e.joined = 1;
      e.owned = 1;
      note($sformatf("joined %s", e.text()));
    endfunction

    // the age sent is three tick counts and LINK_ALLOW: sensor ticks from the first offer at
    // the port flops to the transfer of beat 11, core ticks from the core's record of the
    // published event to the packet's build, and tx ticks from the stamp to the send. Every
    // time base ticks each 64 ns at a fixed phase, so a count over an interval of D ns is
    // floor(D / 64) or one more, within one unit of D / 64 either way and 3 units for the
    // three. The bench measures from the first offer on the pins to W0 on the pins. Left out
    // of the counts are the port flops (0 to 1 sns cycle), the publication (a flop in clk_sns
    // and the synchronizer and record in the core, 1 sns and 2 core to 2 sns and 4 core
    // cycles), the build to the FIFO write (one-packet buffer and write flop, 0 to 3 core
    // cycles) and the lane's choice and output flop (0 to 2 tx cycles). Counted in addition is
    // the stamp's lag, the core's synchronized copy of tx_time being 1 to 4 core cycles late.
    function void set_age_tolerance(real sns_ns, real core_ns, real tx_ns);
      age_below = 3.0 + (3.0 * sns_ns + 6.0 * core_ns + 2.0 * tx_ns) / 64.0;
      age_above = 3.0 + (2.0 * core_ns - sns_ns) / 64.0;
      tx_tick_ns = 5.0 * tx_ns < 64.0 ? 5.0 * tx_ns : 64.0;
    endfunction

    // age window of a packet built from an event, with W0 driven on the pins at sent_at
    function bit age_plausible(sensor_event e, int age, realtime sent_at, output string why);
      real expected;
      expected = age_of(e, sent_at) + link_allow;
      if (expected > 63.0)
        expected = 63.0;
      why = $sformatf("age %0d, expected about %0.1f", age, expected);
      age_error_sum += real'(age) - expected;
      age_samples++;
      if (real'(age) - expected < age_error_min)
        age_error_min = real'(age) - expected;
      if (real'(age) - expected > age_error_max)
        age_error_max = real'(age) - expected;
      // a time base on a clock above its nominal rate ticks early, so then an age can only come
      // out too large
      if (ages_fast)
        return real'(age) >= expected - age_below;
      return real'(age) >= expected - age_below && real'(age) <= expected + age_above;
    endfunction

    // a packet seen on txd; returns the event of an own packet
    function sensor_event txd_seen(link_packet p, realtime now, realtime sent_at);
      string why;
      sensor_event e;
      int least;
      if (p.kind == PK_STATUS) begin
        return null;
      end
      if (p.kind != PK_COIN) begin
        fail($sformatf("txd: unexpected packet type: %s", p.text()));
        return null;
      end
      if (int'(p.age) > effective_match_limit())
        fail($sformatf("txd: %s sent with an age above MATCH_LIMIT %0d", p.text(), effective_match_limit()));
      if (int'(p.node) == node && int'(p.hops) == hops) begin
        e = own_coin_seen(p, now);
        if (present(e) && !e.uncertain && !age_plausible(e, p.age, sent_at, why))
          fail($sformatf("txd: own packet %s of %s: %s", p.text(), e.text(), why));
        return e;
      end
      for (int i = 0; i < fwd_coin.size() && i < 256; i++) begin
        if (fwd_coin[i].packet.same_content(p)) begin
          expected_packet x;
          x = fwd_coin[i];
          for (int j = 0; j < i; j++) begin
            if (fwd_coin[0].must)
              missing_fwd_coin++;
            fwd_coin.pop_front();
          end
          fwd_coin.pop_front();
          seen_fwd_coin++;
          if (int'(p.age) < x.age_low && x.age_low <= 63)
            fail($sformatf("txd: forwarded %s has age below %0d", p.text(), x.age_low));
          least = forward_least(x, p);
          if (int'(p.age) < least)
            fail($sformatf("txd: forwarded %s has age below %0d after %0.0f ns in the node (received with age %0d)",
                           p.text(), least, sent_at - x.created_at, x.packet.age));
          if (!x.packet.lossy
              && real'(p.age) > real'(x.packet.age) + link_allow + (now - x.created_at) / 64.0 + 3.0)
            fail($sformatf("txd: forwarded %s is older than its residence allows (received with age %0d)",
                           p.text(), x.packet.age));
          return null;
        end
      end
      fail($sformatf("txd: packet neither own nor forwarded: %s", p.text()));
      return null;
    endfunction

    // a packet seen on txu
    function void txu_seen(link_packet p, realtime now, realtime sent_at);
      int least;
      if (p.kind == PK_STATUS) begin
        return;
      end
      if (p.kind == PK_COIN) begin
        fail($sformatf("txu: coincidence packet on the pair lane: %s", p.text()));
        return;
      end
      if (p.kind == PK_CDP && int'(p.age) > effective_retention())
        fail($sformatf("txu: %s sent with an age above RETENTION %0d", p.text(), effective_retention()));
      if (p.kind == PK_CDP && int'(p.node_b) == node) begin
        foreach (own_cdp[i]) begin
          if (!own_cdp[i].seen && own_cdp[i].packet.same_content(p)) begin
            string why;
            own_cdp[i].seen = 1;
            own_cdp[i].seen_age = p.age;
            own_cdp[i].seen_at = sent_at;
            seen_own_cdp++;
            if (present(own_cdp[i].source) && !own_cdp[i].source.uncertain
                && !age_plausible(own_cdp[i].source, p.age, sent_at, why))
              fail($sformatf("txu: own CDP %s: %s", p.text(), why));
            return;
          end
        end
        seen_own_cdp++;
        fail($sformatf("txu: CDP from this node that the model did not expect: %s", p.text()));
        return;
      end
      if (p.kind == PK_PAIR && int'(p.node_a) == node) begin
        foreach (own_pair[i]) begin
          if (!own_pair[i].seen && own_pair[i].packet.same_content(p)) begin
            own_pair[i].seen = 1;
            own_pair[i].seen_age = p.age;
            own_pair[i].seen_at = sent_at;
            seen_own_pair++;
            return;
          end
        end
        seen_own_pair++;
        foreach (events[i]) begin
          if (events[i].time_value == p.time_a && events[i].closed && events[i].inserted
              && !events[i].uncertain) begin
            fail($sformatf("txu: true pair from this node for %s, which had retired at RETENTION %0d or been drained before its CDP arrived: %s",
                           events[i].text(), effective_retention(), p.text()));
            return;
          end
        end
        fail($sformatf("txu: true pair from this node that the model did not expect: %s", p.text()));
        return;
      end
      for (int i = 0; i < fwd_pair.size() && i < 256; i++) begin
        if (fwd_pair[i].packet.same_content(p)) begin
          expected_packet x;
          x = fwd_pair[i];
          for (int j = 0; j < i; j++) begin
            if (fwd_pair[0].must)
              missing_fwd_pair++;
            fwd_pair.pop_front();
          end
          fwd_pair.pop_front();
          seen_fwd_pair++;
          if (int'(p.age) < x.age_low && x.age_low <= 63)
            fail($sformatf("txu: forwarded %s has age below %0d", p.text(), x.age_low));
          least = forward_least(x, p);
          if (int'(p.age) < least)
            fail($sformatf("txu: forwarded %s has age below %0d after %0.0f ns in the node (received with age %0d)",
                           p.text(), least, sent_at - x.created_at, x.packet.age));
          if (p.kind == PK_CDP && least > effective_retention())
            fail($sformatf("txu: forwarded %s sent %0.0f ns after it arrived, past RETENTION",
                           p.text(), sent_at - x.created_at));
          if (!x.packet.lossy
              && real'(p.age) > real'(x.packet.age) + link_allow + (now - x.created_at) / tx_tick_ns + 3.0)
            fail($sformatf("txu: forwarded %s is older than its residence allows (received with age %0d)",
                           p.text(), x.packet.age));
          return;
        end
      end
      fail($sformatf("txu: packet neither own nor forwarded: %s", p.text()));
    endfunction

    // a drain closes every live event. Retirements and time-outs go on until drain step 4,
    // which lies somewhere between the request and pm_stop_ack, so an event that reaches
    // either age in that time may end either way.
    function void drain_all(realtime requested, realtime acknowledged);
      draining = 0;
      advance(requested);
      foreach (live_events[i]) begin
        sensor_event e;
        e = live_events[i];
        if (e.closed)
          continue;
        if (age_of(e, acknowledged) >= real'(effective_retention() - age_margin)) begin
          mark_uncertain(e);
          e.outcome_mask |= (1 << close_outcome(e, 0));
        end
        if (e.role == ROLE_HOLDER && !e.joined && !e.timeout_sent
            && age_of(e, acknowledged) >= real'(hold_timeout - age_margin)) begin
          mark_uncertain(e);
          holder_timeout(e, acknowledged);
          e.outcome_mask |= (1 << O_TIMEOUT) | (1 << O_DRAINED);
          e.role = ROLE_HOLDER;
        end
        close_event(e, 1);
      end
      live_events.delete();
    endfunction

    // a core reset: live events are lost or stale, with their packets
    function void core_reset(realtime now);
      foreach (events[i]) begin
        sensor_event e;
        e = events[i];
        if (e.state == EV_ACCEPTED && !e.closed) begin
          mark_uncertain(e);
          e.outcome_mask |= (1 << O_RESET_LOST) | (1 << O_STALE) | (1 << close_outcome(e, 0));
          e.closed = 1;
          e.live = 0;
          bin_remove(e);
        end
        // one taken just before a sensor reset may still be in the estimator
        if (e.state == EV_ACCEPTED && e.unmeasured && now - e.accepted_at < 10000.0)
          e.outcome_mask |= (1 << O_RESET_LOST);
      end
      live_events.delete();
    endfunction

    // every event in flight at a disturbance
    function void disturb_all(realtime now, int extra_mask);
      foreach (events[i]) begin
        sensor_event e;
        e = events[i];
        if (e.state == EV_ACCEPTED && !e.closed) begin
          mark_uncertain(e);
          e.outcome_mask |= extra_mask;
        end
      end
    endfunction

    // outcome totals over every accepted event
    function void outcome_bounds(ref longint certain[O_COUNT], ref longint possible[O_COUNT],
                                 output int unknown);
      unknown = 0;
      for (int o = 0; o < O_COUNT; o++) begin
        certain[o] = 0;
        possible[o] = 0;
      end
      foreach (events[i]) begin
        sensor_event e;
        int mask;
        int bits;
        e = events[i];
        if (e.state != EV_ACCEPTED)
          continue;
        mask = e.outcome_mask;
        if (!e.closed)
          mask |= (1 << close_outcome(e, 0));
        bits = $countones(mask);
        if (bits == 0) begin
          unknown++;
          continue;
        end
        for (int o = 0; o < O_COUNT; o++) begin
          if (mask[o]) begin
            if (bits == 1)
              certain[o]++;
            else
              possible[o]++;
          end
        end
      end
    endfunction

    function int count_missing(ref expected_packet list[$]);
      int missing;
      missing = 0;
      foreach (list[i])
        if (!list[i].seen && list[i].must)
          missing++;
      return missing;
    endfunction

    function int missing_must(ref expected_packet list[$], input string lane);
      int missing;
      missing = 0;
      foreach (list[i]) begin
        if (!list[i].seen && list[i].must) begin
          missing++;
          if (missing <= 5)
            fail($sformatf("%s: expected packet never seen: %s", lane, list[i].packet.text()));
        end
      end
      return missing;
    endfunction
  endclass

endpackage
