diff --git a/tb/manadora_link.sv b/tb/manadora_link.sv
index 026fe7e..e9d47a6 100644
--- a/tb/manadora_link.sv
+++ b/tb/manadora_link.sv
@@ -497,4 +497,430 @@ package manadora_link;
     endfunction
   endclass
 
+  // what the ring stop rule lets a status packet carry: the local stop may be unknown
+  // (LOCAL_MAY) while the core runs, since it also counts holders that the bench does not see,
+  // and a relayed stop taken just before a clk_tx reset may or may not outlive it
+  localparam int LOCAL_NONE = 0;
+  localparam int LOCAL_MAY  = 1;
+  localparam int LOCAL_MUST = 2;
+
+  class stop_value extends bench_object;
+    int         local_state;
+    int         relayed_state;
+    logic [8:0] node;
+    logic [5:0] hops;
+    realtime    expires;
+    string      cause;
+
+    function stop_value copy();
+      stop_value other;
+      other = new();
+      other.local_state = local_state;
+      other.relayed_state = relayed_state;
+      other.node = node;
+      other.hops = hops;
+      other.expires = expires;
+      other.cause = cause;
+      return other;
+    endfunction
+
+    function bit same(stop_value other);
+      return local_state == other.local_state && relayed_state == other.relayed_state
+             && (relayed_state == LOCAL_NONE || node == other.node && hops == other.hops);
+    endfunction
+
+    // one value only, so that a change of it must reach the status packets
+    function bit certain();
+      return local_state != LOCAL_MAY && relayed_state != LOCAL_MAY;
+    endfunction
+
+    // the fields that a certain relayed stop gives, as stop, stop_node and stop_hops
+    function logic [15:0] relayed_fields();
+      if (relayed_state == LOCAL_MUST)
+        return {1'b1, node, hops - 6'd1};
+      return 16'h0;
+    endfunction
+
+    function bit allows(link_packet p, int own_node);
+      bit local_form;
+      local_form = p.stop && int'(p.stop_node) == own_node && p.stop_hops == 63;
+      if (local_form)
+        return local_state != LOCAL_NONE;
+      if (local_state == LOCAL_MUST)
+        return 0;
+      if (p.stop)
+        return relayed_state != LOCAL_NONE && p.stop_node == node && p.stop_hops == hops - 6'd1;
+      return relayed_state != LOCAL_MUST && p.stop_node == 0 && p.stop_hops == 0;
+    endfunction
+
+    function string text();
+      string local_text;
+      string relayed_text;
+      local_text = local_state == LOCAL_MUST ? "local stop" : local_state == LOCAL_MAY ? "local stop or not" : "no local stop";
+      relayed_text = relayed_state == LOCAL_NONE ? "no relayed stop"
+                     : $sformatf("%srelayed stop node %0d hops %0d", relayed_state == LOCAL_MAY ? "maybe " : "",
+                                 node, hops - 6'd1);
+      return {local_text, ", ", relayed_text};
+    endfunction
+  endclass
+
+  // the stop fields of every status packet on txd and txu against the ring stop rule. The
+  // relayed stop follows the good status packets that the bench delivers on rxu. The local
+  // stop is known only from the fills that the lanes report: a fill at 80 % puts it in force,
+  // and it ends once both reported fills are at or below 10 % while the core is down, or
+  // while it runs with no events (holders_idle). A value that the rule has left stays
+  // acceptable for the crossing latency of its change.
+  class stop_field_check extends bench_object;
+    manadora_model model;
+    bit            enabled;
+    bit            holders_idle;
+    string         label;
+    real           tx_ns;
+    real           rx_ns;
+    real           core_ns;
+
+    bit            relayed;
+    bit            relayed_maybe;
+    logic [8:0]    relayed_node;
+    logic [5:0]    relayed_hops;
+    realtime       refreshed_at;
+    realtime       delivered_at;
+    bit            delivered_set;
+
+    int            local_state;
+    bit            core_down;
+    realtime       core_down_at;
+    bit            tx_in_reset;
+    realtime       tx_reset_at;
+
+    // the coincidence fill from the txu status and the pair fill from the txd status
+    int            coin_fill;
+    int            pair_fill;
+    int            coin_margin;
+    int            pair_margin;
+
+    stop_value     earlier[$];
+    string         cause;
+    realtime       changed_at;
+
+    // a change of the relayed stop makes a status with the new fields due on both lanes
+    link_sink      lanes[2];
+    realtime       due_by[$];
+    realtime       due_from[$];
+    logic [15:0]   due_fields[$];
+    bit            due_local[$];
+    bit            due_txd[$];
+    bit            due_txu[$];
+    string         due_cause[$];
+
+    int            checked;
+    int            relayed_sent;
+    int            local_sent;
+    int            changes;
+    int            messages;
+
+    function new(manadora_model model_value, link_sink txd, link_sink txu);
+      model = model_value;
+      lanes[0] = txd;
+      lanes[1] = txu;
+      enabled = 0;
+      holders_idle = 0;
+      label = "stop fields";
+      relayed = 0;
+      relayed_maybe = 0;
+      relayed_node = 0;
+      relayed_hops = 0;
+      refreshed_at = 0;
+      delivered_at = -1.0e9;
+      delivered_set = 0;
+      local_state = LOCAL_MAY;
+      core_down = 0;
+      core_down_at = 0;
+      tx_in_reset = 0;
+      tx_reset_at = 0;
+      coin_fill = 0;
+      pair_fill = 0;
+      coin_margin = 0;
+      pair_margin = 0;
+      cause = "start";
+      changed_at = 0;
+      checked = 0;
+      relayed_sent = 0;
+      local_sent = 0;
+      changes = 0;
+      messages = 0;
+      set_timing(8.333, 12.8, 12.8);
+    endfunction
+
+    // a fill within the words on the pointer crossings of 80 % may already have raised the stop
+    function void set_timing(real core_value, real rx_value, real tx_value);
+      core_ns = core_value;
+      rx_ns = rx_value;
+      tx_ns = tx_value;
+      coin_margin = lanes[1].fill_trail + lanes[1].hold_fall;
+      pair_margin = lanes[0].fill_trail + lanes[0].hold_fall;
+    endfunction
+
+    // from the end of a status on rxu: its last word sampled, 6 clk_tx cycles to the fields, up
+    // to two status packets of the lanes that keep the fields still, and the output flop and
+    // the neighbour's sampling of the first word
+    function real relay_latency();
+      return rx_ns + (6 + 4 + 2) * tx_ns;
+    endfunction
+
+    // a change of the core's local stop: registered fill and level, the stop mailbox (4 core and
+    // 4 clk_tx cycles), and the same wait for the status packet
+    function real local_latency();
+      return 6 * core_ns + (4 + 4 + 2) * tx_ns;
+    endfunction
+
+    // the lanes take the core as down after 10 clk_tx cycles without a toggle, which comes at
+    // every 64 ns tick, or two cycles after its reset; an item already in the stop mailbox
+    // may still land
+    function real down_latency();
+      return 2 * 66.7 + (10 + 3) * tx_ns + local_latency();
+    endfunction
+
+    function stop_value value();
+      stop_value v;
+      v = new();
+      v.local_state = local_state;
+      v.relayed_state = !relayed ? LOCAL_NONE : relayed_maybe ? LOCAL_MAY : LOCAL_MUST;
+      v.node = relayed_node;
+      v.hops = relayed_hops;
+      v.expires = 0;
+      v.cause = cause;
+      return v;
+    endfunction
+
+    // the value before a change stays acceptable expires the change has had its latency
+    function void changed(stop_value previous, real latency, string why, bit makes_due = 0);
+      stop_value now_value;
+      now_value = value();
+      if (previous.same(now_value))
+        return;
+      previous.expires = $realtime + latency;
+      earlier.push_back(previous);
+      changes++;
+      // a change that came too soon after the last may replace it before it reaches the fields
+      while (makes_due && due_from.size() > 0 && due_from[due_from.size() - 1] + relay_latency() > $realtime)
+        drop_due(due_from.size() - 1);
+      // with the local stop unknown, the due status may carry it instead
+      if (makes_due && previous.relayed_state != LOCAL_MAY && now_value.relayed_state != LOCAL_MAY
+          && now_value.local_state != LOCAL_MUST && !tx_in_reset
+          && previous.relayed_fields() != now_value.relayed_fields()) begin
+        due_by.push_back($realtime + latency + STATUS_SKEW * tx_ns);
+        due_from.push_back($realtime);
+        due_fields.push_back(now_value.relayed_fields());
+        due_local.push_back(now_value.local_state == LOCAL_MAY);
+        due_txd.push_back(0);
+        due_txu.push_back(0);
+        due_cause.push_back(why);
+      end
+      cause = why;
+      changed_at = $realtime;
+      model.note($sformatf("stop rule: %s after %s", now_value.text(), why));
+    endfunction
+
+    function void start(bit idle);
+      stop_value previous;
+      previous = value();
+      enabled = 1;
+      holders_idle = idle;
+      local_state = idle ? LOCAL_NONE : LOCAL_MAY;
+      changed(previous, 0.0, "start of the check");
+    endfunction
+
+    function void set_label(string text);
+      label = text;
+      messages = 0;
+    endfunction
+
+    function void report(string message);
+      messages++;
+      if (messages <= 12)
+        model.fail({label, ": ", message});
+      else
+        model.errors++;
+    endfunction
+
+    // a good status delivered on rxu while the receiver is out of reset
+    function void rxu_status(link_packet p, realtime at);
+      stop_value previous;
+      previous = value();
+      delivered_at = at;
+      delivered_set = 0;
+      if (p.stop && p.stop_hops != 0 && int'(p.stop_node) != model.node) begin
+        relayed = 1;
+        relayed_maybe = 0;
+        relayed_node = p.stop_node;
+        relayed_hops = p.stop_hops;
+        refreshed_at = at;
+        delivered_set = 1;
+      end else if (!p.stop) begin
+        relayed = 0;
+        relayed_maybe = 0;
+        relayed_node = 0;
+        relayed_hops = 0;
+      end
+      changed(previous, relay_latency(), $sformatf("rxu %s at %0.1f ns", p.text(), at), 1);
+    endfunction
+
+    function void drop_due(int index);
+      due_by.delete(index);
+      due_from.delete(index);
+      due_fields.delete(index);
+      due_local.delete(index);
+      due_txd.delete(index);
+      due_txu.delete(index);
+      due_cause.delete(index);
+    endfunction
+
+    // a clk_tx reset brings a status packet first on its own
+    function void drop_dues();
+      while (due_by.size() > 0)
+        drop_due(0);
+    endfunction
+
+    // clk_tx reset: the lanes drop the relayed stop, except one whose status had not yet
+    // crossed into clk_tx when the reset fell
+    function void tx_reset(realtime at);
+      stop_value previous;
+      previous = value();
+      tx_in_reset = 1;
+      tx_reset_at = at;
+      drop_dues();
+      if (relayed && delivered_set && at - delivered_at < relay_latency()) begin
+        relayed_maybe = 1;
+      end else begin
+        relayed = 0;
+        relayed_maybe = 0;
+        relayed_node = 0;
+        relayed_hops = 0;
+      end
+      changed(previous, 0.0, $sformatf("clk_tx reset at %0.1f ns", at));
+    endfunction
+
+    // status packets delivered in the reset are taken when it ends, and every value of the
+    // reset may still be sent after it
+    function void tx_reset_end(realtime at);
+      real extended;
+      tx_in_reset = 0;
+      extended = at + 3 * tx_ns + relay_latency();
+      foreach (earlier[i])
+        if (earlier[i].expires >= tx_reset_at && earlier[i].expires < extended)
+          earlier[i].expires = extended;
+    endfunction
+
+    function void core_state(bit down, realtime at);
+      stop_value previous;
+      if (down == core_down)
+        return;
+      previous = value();
+      core_down = down;
+      core_down_at = at;
+      if (!down && !holders_idle && local_state == LOCAL_NONE)
+        local_state = LOCAL_MAY;
+      changed(previous, 0.0, down ? "core down" : "core up");
+    endfunction
+
+    // lapse of the relayed stop at the 205th tick of the lanes without a refresh, and the end
+    // of a local stop that the lanes must clear by their own counts
+    function void tick(realtime now);
+      stop_value previous;
+      if (!enabled)
+        return;
+      if (relayed && !tx_in_reset && now >= refreshed_at + 204 * 64.0) begin
+        previous = value();
+        relayed = 0;
+        relayed_maybe = 0;
+        relayed_node = 0;
+        relayed_hops = 0;
+        changed(previous, 64.0 + relay_latency(), $sformatf("lapse of the stop refreshed at %0.1f ns", refreshed_at), 1);
+      end
+      if (local_state == LOCAL_MAY && core_down && now >= core_down_at + down_latency()
+          && coin_fill <= 51 && pair_fill <= 25) begin
+        previous = value();
+        local_state = LOCAL_NONE;
+        changed(previous, local_latency(), "both fills at or below 10 % with the core down");
+      end
+      while (due_by.size() > 0 && now > due_by[0] + tx_ns) begin
+        for (int lane = 0; lane < 2; lane++)
+          if (!(lane == 0 ? due_txd[0] : due_txu[0]))
+            report($sformatf("no %s status with stop %0d stop_node %0d stop_hops %0d within %0.0f ns of a change of the relayed stop (%s)",
+                             lanes[lane].name, due_fields[0][15], due_fields[0][14:6], due_fields[0][5:0],
+                             due_by[0] - due_from[0], due_cause[0]));
+        drop_due(0);
+      end
+    endfunction
+
+    // a status packet whose first word was taken at start; what it reports of the fills counts
+    // before its stop fields are judged
+    function void check(link_sink lane, link_packet p, realtime start);
+      stop_value now_value;
+      stop_value previous;
+      bit        allowed;
+      int        high;
+      int        margin;
+      if (!enabled)
+        return;
+      checked++;
+      if (p.stop && int'(p.stop_node) == model.node)
+        local_sent++;
+      else if (p.stop)
+        relayed_sent++;
+
+      // a fill near 80 % may have raised the local stop before this packet was built
+      high = lane.pair_lane ? 410 : 205;
+      margin = lane.pair_lane ? coin_margin : pair_margin;
+      previous = value();
+      if (int'(p.fill) >= high)
+        local_state = LOCAL_MUST;
+      else if (int'(p.fill) >= high - margin && local_state == LOCAL_NONE)
+        local_state = LOCAL_MAY;
+      changed(previous, local_latency(), $sformatf("%s fill %0d at %0.1f ns", lane.name, p.fill, start));
+
+      // the local stop ends at 10 % of both fills, and the status that reports the fill may
+      // already carry the end, since the lane clears it by the count that the fill shows
+      if (lane.pair_lane)
+        coin_fill = p.fill;
+      else
+        pair_fill = p.fill;
+      if (local_state != LOCAL_NONE && coin_fill <= 51 && pair_fill <= 25) begin
+        previous = value();
+        if (holders_idle || core_down && start >= core_down_at + down_latency())
+          local_state = LOCAL_NONE;
+        else
+          local_state = LOCAL_MAY;
+        changed(previous, local_latency(), $sformatf("%s fill %0d at %0.1f ns, both fills at or below 10 %%",
+                                                   lane.name, p.fill, start));
+      end
+
+      now_value = value();
+      allowed = now_value.allows(p, model.node);
+      foreach (earlier[i])
+        if (earlier[i].expires >= start && earlier[i].allows(p, model.node))
+          allowed = 1;
+      foreach (due_by[i])
+        if (start >= due_from[i] && ({p.stop, p.stop_node, p.stop_hops} == due_fields[i]
+                                     || due_local[i] && p.stop && int'(p.stop_node) == model.node)) begin
+          if (lane.pair_lane)
+            due_txu[i] = 1;
+          else
+            due_txd[i] = 1;
+        end
+      if (!allowed)
+        report($sformatf("%s status at %0.1f ns carries stop %0d stop_node %0d stop_hops %0d; the rule gives %s since %0.1f ns (%s)",
+                         lane.name, start, p.stop, p.stop_node, p.stop_hops, now_value.text(), changed_at, cause));
+      while (earlier.size() > 0 && earlier[0].expires < start - 2000.0)
+        void'(earlier.pop_front());
+
+    endfunction
+
+    function string summary();
+      return $sformatf("%0d status packets checked, %0d with a relayed stop, %0d with the local stop, %0d changes of the rule",
+                       checked, relayed_sent, local_sent, changes);
+    endfunction
+  endclass
+
 endpackage
diff --git a/tb/manadora_tests.sv b/tb/manadora_tests.sv
index eee010a..73f2fe9 100644
--- a/tb/manadora_tests.sv
+++ b/tb/manadora_tests.sv
@@ -339,6 +339,9 @@ package manadora_tests;
     function void rxu_status_delivered(link_packet p, realtime at);
       if (!vif.rst_rxu_n)
         return;
+      rxu_status_at = at;
+      if (present(stop_rule))
+        stop_rule.rxu_status(p, at);
       if (p.hold && !(sink_txu.hold_on && at < sink_txu.status_at + sink_txu.hold_lapse_ns)
           && !model.collection)
         sink_txu.hold_since = at;
@@ -369,6 +372,8 @@ package manadora_tests;
       if (present(sink_txd) && vif.por_n) begin
         sink_txd.push(vif.txd_data, vif.txd_k, $realtime);
         sink_txu.push(vif.txu_data, vif.txu_k, $realtime);
+        stop_rule.core_state(!running[D_CORE] || vif.rst_core_n !== 1'b1, $realtime);
+        stop_rule.tick($realtime);
         while (sink_txd.received.size() > 0) begin
           link_packet  p;
           realtime     at;
@@ -381,6 +386,13 @@ package manadora_tests;
             if ($test$plusargs("trace_status") && (absent(last_txd_status) || last_txd_status.hold != p.hold || last_txd_status.stop != p.stop))
               $display("[%0t] txd status %s", $time, p.text());
             last_txd_status = p;
+            lane_status[0] = p;
+            lane_status_at[0] = start;
+            if (p.fill > 25)
+              low_since[0] = -1.0;
+            else if (low_since[0] < 0)
+              low_since[0] = start;
+            stop_rule.check(sink_txd, p, start);
             neighbour_hold(source_rxd, p.hold, at);
           end
           if (trace_tx)
@@ -401,6 +413,13 @@ package manadora_tests;
           at = sink_txu.received_at.pop_front();
           start = sink_txu.started_at.pop_front();
           if (p.kind == PK_STATUS) begin
+            lane_status[1] = p;
+            lane_status_at[1] = start;
+            if (p.fill > 51)
+              low_since[1] = -1.0;
+            else if (low_since[1] < 0)
+              low_since[1] = start;
+            stop_rule.check(sink_txu, p, start);
             neighbour_hold(source_rxu, p.hold, at);
           end
           if (trace_tx)
@@ -446,6 +465,7 @@ package manadora_tests;
       if (present(sink_txd)) begin
         sink_txd.reset_begin();
         sink_txu.reset_begin();
+        stop_rule.tx_reset($realtime);
       end
       #(settle_ns);
       if (powered && (vif.txd_data !== IDLE_WORD || vif.txd_k !== 4'b1111 || vif.txu_data !== IDLE_WORD
@@ -457,6 +477,7 @@ package manadora_tests;
       if (present(sink_txd)) begin
         sink_txd.reset_end();
         sink_txu.reset_end();
+        stop_rule.tx_reset_end($realtime);
       end
     endtask
 
@@ -1982,6 +2003,7 @@ package manadora_tests;
       logic [31:0]  fills;
       int           lane;
       link_source   source;
+      int           kind;
       r.domain = domain;
       r.condition = condition;
       r.position = "";
@@ -2020,7 +2042,14 @@ package manadora_tests;
           model.maybe(C_RXU_OVERFLOW, 1000);
           model.maybe(C_RXD_OVERFLOW, 1000);
           wait_edges(D_CORE, 3 + $urandom_range(2, 0));
+          // every second core stop takes a stop to relay while the core is down
+          kind = 0;
+          if (stop_rule.enabled) begin
+            inject_begin(kind, core_injections % 2 == 0);
+            core_injections++;
+          end
           clock_absent(D_CORE, stopped_ns, index);
+          inject_end(kind);
           lower_first = !condition || $urandom_range(1, 0) == 1;
           if (lower_first)
             vif.pm_stop_req = 0;
@@ -2422,6 +2451,60 @@ package manadora_tests;
         fail($sformatf("%0d items unaccounted for after the stops", unaccounted_total));
     endtask
 
+    // upstream stop fields around a stop: a stop to relay, one from this node's own number or
+    // with no hops left, which is never relayed, or none. The acquisition stops under a
+    // relayed stop, so none is left in force where a stop measures sns_ready.
+    int      injected[4] = '{0, 0, 0, 0};
+    int      core_injections = 0;
+    real     injected_ns = 0.0;
+    realtime injected_at = 0;
+
+    task inject_begin(output int kind, input bit relayed = 0);
+      int other;
+      kind = relayed ? 1 : $urandom_range(3, 0);
+      injected[kind]++;
+      other = $urandom_range(511, 0);
+      if (other == model.node)
+        other = (other + 1) % 512;
+      case (kind)
+        1: upstream_fields(1, other, $urandom_range(63, 1));
+        2: upstream_fields(1, model.node, $urandom_range(63, 1));
+        3: upstream_fields(1, other, 0);
+        default: ;
+      endcase
+      injected_at = $realtime;
+      if (kind != 0)
+        wait_upstream(injected_at);
+    endtask
+
+    task wait_upstream(realtime requested);
+      realtime limit;
+      limit = $realtime + 3000.0;
+      while (rxu_status_at < requested && $realtime < limit)
+        #(2.0);
+      if (rxu_status_at < requested)
+        fail("stops: an upstream status with injected stop fields was not delivered within 3000 ns");
+    endtask
+
+    // the clear, delivered before the caller goes on
+    task inject_end(int kind);
+      realtime requested;
+      if (kind == 0)
+        return;
+      upstream_fields(0, 0, 0);
+      requested = $realtime;
+      wait_upstream(requested);
+      if (kind == 1)
+        injected_ns += $realtime - injected_at;
+    endtask
+
+    function void upstream_fields(bit stop, int node_value, int hops);
+      source_rxu.status_stop = stop;
+      source_rxu.status_stop_node = 9'(node_value);
+      source_rxu.status_stop_hops = 6'(hops);
+      source_rxu.status_request = 1;
+    endfunction
+
     // stops spread over the five clocks at random phases during the workload's traffic
     task test_stops();
       node_config_t cfg;
@@ -2440,6 +2523,7 @@ package manadora_tests;
       set_weights(30, 12, 6, 12, 8, 4, 8, 6, 3, 4, 4, 3);
       sns_gap_percent = 5;
       acquisition(1);
+      stop_rule.start(0);
       start_traffic(1, 1);
       for (int i = 0; i < stops_wanted; i++)
         order.push_back(i % 5);
@@ -2448,6 +2532,7 @@ package manadora_tests;
       #(2000.0);
       foreach (order[i]) begin
         bit condition;
+        int kind;
         if (order[i] == D_CORE) begin
           condition = !(undrained && core_stops % 2 == 1);
           core_stops++;
@@ -2455,7 +2540,11 @@ package manadora_tests;
           condition = !stopped_before[order[i]] || $urandom_range(1, 0) == 1;
         end
         stopped_before[order[i]] = 1;
+        kind = 0;
+        if (order[i] != D_CORE && order[i] != D_SNS)
+          inject_begin(kind);
         stop_and_restart(order[i], condition, random_ns(150.0, 900.0));
+        inject_end(kind);
         #(random_ns(300.0, 700.0));
         check_live("stops");
       end
@@ -2467,9 +2556,14 @@ package manadora_tests;
       free_counter(P_TXD_HOLD_TICKS, 0, 1 << 30);
       free_counter(P_TXU_HOLD_TICKS, 0, 1 << 30);
       free_counter(C_CO_LOCAL_DROP, 0, 0);
+      free_counter(P_STOP_TICKS, 0, longint'(injected_ns / 64.0) + 20 * injected[1]);
       reconcile("stops");
       stops_report();
       show_scenarios();
+      $display("stop fields: %s; upstream stops injected: %0d relayed, %0d own number, %0d no hops left",
+               stop_rule.summary(), injected[1], injected[2], injected[3]);
+      if (stop_rule.relayed_sent == 0)
+        fail("stops: no status packet carried a relayed stop, so the stop-field check judged none");
     endtask
 
     // one receiver reset in mid-traffic, then a packet start in the first cycle after it ends
@@ -5680,10 +5774,565 @@ package manadora_tests;
       reg_write(R_NODE, 32'h0AA);
     endtask
 
+    // stop fields of release 1.1: status packets while the core is stopped or in reset
+    stop_field_check stop_rule;
+    link_packet      lane_status[2];
+    realtime         lane_status_at[2] = '{-1.0, -1.0};
+    realtime         low_since[2] = '{-1.0, -1.0};
+    realtime         rxu_status_at = -1.0;
+    int              stop_case = 0;
+    localparam int   OTHER_NODE = 9;
+
+    // upstream stop fields, sent at the neighbour's next packet boundary; returns once the
+    // status packet has been delivered
+    task upstream_stop(bit stop, int node_value, int hops, output realtime at);
+      realtime previous;
+      realtime limit;
+      upstream_fields(stop, node_value, hops);
+      previous = rxu_status_at;
+      limit = $realtime + 3000.0;
+      while (rxu_status_at == previous && $realtime < limit)
+        #(2.0);
+      if (rxu_status_at == previous)
+        fail($sformatf("%s: no status delivered on rxu within 3000 ns", stop_rule.label));
+      at = rxu_status_at;
+    endtask
+
+    // a status packet with these stop fields starts on each lane between from and by
+    task expect_sent(string what, bit stop, int node_value, int hops, realtime from, realtime by);
+      bit      found[2];
+      realtime limit;
+      found = '{0, 0};
+      limit = by > $realtime ? by : $realtime;
+      forever begin
+        for (int lane = 0; lane < 2; lane++)
+          if (!found[lane] && lane_status_at[lane] >= from && lane_status_at[lane] <= by
+              && lane_status[lane].stop == stop && int'(lane_status[lane].stop_node) == node_value
+              && int'(lane_status[lane].stop_hops) == hops)
+            found[lane] = 1;
+        if (found[0] && found[1] || $realtime > limit + 30.0)
+          break;
+        #(5.0);
+      end
+      for (int lane = 0; lane < 2; lane++)
+        if (!found[lane])
+          fail($sformatf("%s: %s: no %s status with stop %0d stop_node %0d stop_hops %0d from %0.1f to %0.1f ns, last %s at %0.1f ns",
+                         stop_rule.label, what, lane == 0 ? "txd" : "txu", stop, node_value, hops, from, by,
+                         absent(lane_status[lane]) ? "none" : lane_status[lane].text(), lane_status_at[lane]));
+    endtask
+
+    // the latest start of a status packet that a change at the given time makes due
+    function realtime relay_by(realtime at);
+      return at + stop_rule.relay_latency() + STATUS_SKEW * period[D_TX];
+    endfunction
+
+    function realtime lapse_by();
+      return relay_by(stop_rule.refreshed_at + 205 * 64.0 + 64.0);
+    endfunction
+
+    function realtime lapse_from();
+      return stop_rule.refreshed_at + 204 * 64.0;
+    endfunction
+
+    function realtime local_by(realtime at);
+      return at + stop_rule.local_latency() + STATUS_SKEW * period[D_TX];
+    endfunction
+
+    // without a change only the period brings a status, at most 256 words after the last
+    function realtime period_by(realtime at);
+      return at + stop_rule.relay_latency() + 260 * period[D_TX];
+    endfunction
+
+    function bit local_form(link_packet p);
+      return present(p) && p.stop && int'(p.stop_node) == model.node && p.stop_hops == 63;
+    endfunction
+
+    // both lanes report their FIFO at or below 10 %; returns the first such report of the
+    // lane that came to it last
+    task wait_fills_low(real timeout_ns, output realtime low_at);
+      realtime limit;
+      limit = $realtime + timeout_ns;
+      while ((low_since[0] < 0 || low_since[1] < 0) && $realtime < limit)
+        #(5.0);
+      low_at = low_since[0] > low_since[1] ? low_since[0] : low_since[1];
+      if (low_since[0] < 0 || low_since[1] < 0)
+        fail($sformatf("%s: TX FIFOs not reported at or below 10 %% within %0.0f ns", stop_rule.label, timeout_ns));
+    endtask
+
+    task core_drain();
+      realtime acknowledged;
+      drain(20000.0, acknowledged);
+    endtask
+
+    // clk_core gated after a drain, with rst_core_n asserted first if asked
+    task core_clock_off(bit with_reset);
+      if (with_reset) begin
+        #(cycle_point(D_CORE, 0.2));
+        sink_txd.core_resetting = 1;
+        sink_txu.core_resetting = 1;
+        set_reset(D_CORE, 0);
+      end
+      wait_edges(D_CORE, 3);
+      running[D_CORE] = 0;
+      sink_txd.levels_frozen = !with_reset;
+      sink_txu.levels_frozen = !with_reset;
+    endtask
+
+    task core_restart(bit with_reset);
+      phase[D_CORE] = random_ns(0.1, period[D_CORE]);
+      running[D_CORE] = 1;
+      wait_edges(D_CORE, 4 + $urandom_range(4, 0));
+      if (with_reset) begin
+        #(cycle_point(D_CORE, 0.2));
+        vif.pm_stop_req = 0;
+        release_reset(D_CORE);
+        while (vif.pm_stop_ack !== 1'b0)
+          #(1.0);
+      end else begin
+        resume();
+      end
+      #(1000.0);
+      sink_txd.levels_frozen = 0;
+      sink_txu.levels_frozen = 0;
+      sink_txd.core_resetting = 0;
+      sink_txu.core_resetting = 0;
+    endtask
+
+    // a core reset with the clock running, long enough for the index sweep
+    task core_reset_undrained();
+      sink_txd.core_resetting = 1;
+      sink_txu.core_resetting = 1;
+      wait_edges(D_CORE, 1);
+      #(cycle_point(D_CORE, 0.2));
+      set_reset(D_CORE, 0);
+      model.core_reset($realtime);
+      wait_edges(D_CORE, 20);
+      #(cycle_point(D_CORE, 0.2));
+      release_reset(D_CORE);
+      wait_edges(D_CORE, 300);
+      sink_txd.core_resetting = 0;
+      sink_txu.core_resetting = 0;
+    endtask
+
+    // clk_tx stops while its PLL relocks, with rst_tx_n held low
+    realtime tx_down_at;
+
+    task tx_relock_begin();
+      tx_disturb();
+      wait_edges(D_TX, 1);
+      #(cycle_point(D_TX, 0.2));
+      set_reset(D_TX, 0);
+      wait_edges(D_TX, 3);
+      running[D_TX] = 0;
+      tx_down_at = $realtime;
+    endtask
+
+    // the lane counts a packet's residence in ticks of its own time base, which stands still
+    // while clk_tx is absent, so the model's residence leaves out the absence
+    task tx_relock_end(output realtime released);
+      realtime up_at;
+      phase[D_TX] = random_ns(0.1, period[D_TX]);
+      running[D_TX] = 1;
+      wait_edges(D_TX, 1);
+      up_at = $realtime;
+      foreach (model.fwd_pair[i])
+        if (model.fwd_pair[i].created_at < tx_down_at)
+          model.fwd_pair[i].created_at += up_at - tx_down_at;
+        else if (model.fwd_pair[i].created_at < up_at)
+          model.fwd_pair[i].created_at = up_at;
+      wait_edges(D_TX, 3 + $urandom_range(4, 0));
+      #(cycle_point(D_TX, 0.2));
+      release_reset(D_TX);
+      released = $realtime;
+      expect_status_after_tx_reset(64);
+    endtask
+
+    // rxu loses lock: its receiver held in reset and its clock stopped
+    task rxu_lost();
+      source_rxu.status_enable = 0;
+      while (source_rxu.on_wire.size() > 0)
+        wait_edges(D_RXU, 1);
+      wait_edges(D_RXU, 2);
+      set_reset(D_RXU, 0);
+      sink_txu.hold_on = 0;
+      wait_edges(D_RXU, 3);
+      running[D_RXU] = 0;
+      source_rxu.cut();
+      suspend_rxu = 1;
+    endtask
+
+    task rxu_back();
+      phase[D_RXU] = random_ns(0.1, period[D_RXU]);
+      running[D_RXU] = 1;
+      wait_edges(D_RXU, 4 + $urandom_range(4, 0));
+      #(cycle_point(D_RXU, 0.2));
+      release_reset(D_RXU);
+      wait_edges(D_RXU, 3);
+      @(negedge vif.clk_rxu);
+      source_rxu.rotate($urandom_range(3, 0));
+      suspend_rxu = 0;
+      source_rxu.status_enable = 1;
+      source_rxu.status_request = 1;
+    endtask
+
+    // the pair FIFO above 80 %: the upstream neighbour holds txu, or at the collection node,
+    // whose txu obeys no hold, clk_tx relocks while true pairs arrive. At the collection node
+    // the lane stays down and the caller ends the relock.
+    task fill_pair_fifo();
+      logic [31:0] value;
+      hold_pair_lane();
+      if (model.collection) begin
+        tx_relock_begin();
+      end else begin
+        source_rxu.status_hold = 1;
+        source_rxu.status_request = 1;
+        wait_status(8, 1, 2000.0, {stop_rule.label, ": txu hold"});
+      end
+      stream_pairs(40, 0);
+      while (!source_rxd.idle())
+        #(2.0);
+      #(1000.0);
+      reg_read(S_FILLS, value);
+      if (value[24:16] < 205)
+        fail($sformatf("%s: pair FIFO at %0d words, 205 or more expected", stop_rule.label, value[24:16]));
+    endtask
+
+    task expect_local_sent(string what, real timeout_ns);
+      realtime limit;
+      limit = $realtime + timeout_ns;
+      while (!(local_form(lane_status[0]) && local_form(lane_status[1])) && $realtime < limit)
+        #(5.0);
+      if (!(local_form(lane_status[0]) && local_form(lane_status[1])))
+        fail($sformatf("%s: %s: no local stop on both lanes within %0.0f ns", stop_rule.label, what, timeout_ns));
+    endtask
+
+    task release_txu_hold();
+      source_rxu.status_hold = 0;
+      source_rxu.status_request = 1;
+    endtask
+
+    // a case starts with no stop upstream and none sent
+    task stop_case_begin(string name);
+      realtime at;
+      realtime limit;
+      stop_rule.set_label(name);
+      $display("[%0t] %s", $time, name);
+      source_rxu.status_enable = 1;
+      upstream_stop(0, 0, 0, at);
+      limit = $realtime + 30000.0;
+      while ((lane_status_at[0] < at || lane_status_at[1] < at || lane_status[0].stop || lane_status[1].stop)
+             && $realtime < limit)
+        #(20.0);
+      #(500.0);
+    endtask
+
+    // drained stop with the local stop in force, cleared once both TX FIFOs are at or below
+    // 10 % while clk_core is stopped
+    task stop_case_1();
+      realtime low_at;
+      realtime released;
+      stop_case_begin(model.collection ? "case 1 (collection node)" : "case 1");
+      fill_pair_fifo();
+      if (model.collection)
+        tx_relock_end(released);
+      expect_local_sent("pair FIFO above 80 %", 3000.0);
+      core_drain();
+      core_clock_off(0);
+      #(400.0);
+      if (lane_status[0].fill <= 25)
+        fail($sformatf("%s: pair FIFO reported at %0d words when clk_core stopped, above 10 %% needed",
+                       stop_rule.label, lane_status[0].fill));
+      if (!model.collection) begin
+        #(1000.0);
+        release_txu_hold();
+      end
+      wait_fills_low(20000.0, low_at);
+      expect_sent("both TX FIFOs at or below 10 % with clk_core stopped", 0, 0, 0,
+                  low_at, local_by(low_at));
+      #(4000.0);
+      core_restart(0);
+      wait_fills_empty(5000.0, {stop_rule.label, ": after the restart"});
+      wait_status(1, 0, 3000.0, {stop_rule.label, ": local stop after the restart"});
+      model.pair_expire_possible = 0;
+    endtask
+
+    // as case 1, with clk_tx relocking from before the local stop is raised until after
+    // clk_core stops, so that the lanes first see the fill with the core down
+    task stop_case_1c();
+      realtime low_at;
+      realtime released;
+      stop_case_begin(model.collection ? "case 1c (collection node)" : "case 1c");
+      hold_pair_lane();
+      tx_relock_begin();
+      stream_pairs(40, 0);
+      while (!source_rxd.idle())
+        #(2.0);
+      #(1000.0);
+      core_drain();
+      core_clock_off(0);
+      #(1000.0);
+      tx_relock_end(released);
+      expect_sent("first status after the relock, pair FIFO above 80 %", 1, model.node, 63, released,
+                  released + 64 * period[D_TX]);
+      wait_fills_low(20000.0, low_at);
+      expect_sent("both TX FIFOs at or below 10 % with clk_core stopped", 0, 0, 0,
+                  low_at, local_by(low_at));
+      #(2000.0);
+      core_restart(0);
+      wait_fills_empty(5000.0, {stop_rule.label, ": after the restart"});
+      model.pair_expire_possible = 0;
+    endtask
+
+    // a stop raised upstream during the core stop: relayed, lapsed without refresh, and in a
+    // second round cleared by stop = 0
+    task stop_case_2();
+      realtime at;
+      stop_case_begin(model.collection ? "case 2 (collection node)" : "case 2");
+      core_drain();
+      core_clock_off(0);
+      #(1000.0);
+      upstream_stop(1, OTHER_NODE, 20, at);
+      expect_sent("stop raised upstream during the core stop", 1, OTHER_NODE, 19, at, relay_by(at));
+      source_rxu.status_enable = 0;
+      expect_sent("205 ticks after the last refresh", 0, 0, 0, lapse_from(), lapse_by());
+      source_rxu.status_enable = 1;
+      upstream_stop(1, OTHER_NODE, 20, at);
+      expect_sent("stop raised again", 1, OTHER_NODE, 19, at, relay_by(at));
+      #(2000.0);
+      upstream_stop(0, 0, 0, at);
+      expect_sent("stop = 0 from upstream", 0, 0, 0, at, relay_by(at));
+      #(1000.0);
+      core_restart(0);
+    endtask
+
+    // a stop raised upstream between pm_stop_ack and the clock stop
+    task stop_case_3();
+      realtime at;
+      stop_case_begin(model.collection ? "case 3 (collection node)" : "case 3");
+      core_drain();
+      #(1000.0);
+      upstream_stop(1, OTHER_NODE, 20, at);
+      expect_sent("stop raised upstream after pm_stop_ack, clk_core running", 1, OTHER_NODE, 19, at, relay_by(at));
+      #(1500.0);
+      core_clock_off(0);
+      #(2000.0);
+      upstream_stop(0, 0, 0, at);
+      expect_sent("stop = 0 from upstream", 0, 0, 0, at, relay_by(at));
+      #(1000.0);
+      core_restart(0);
+    endtask
+
+    // core resets, undrained and drained, with the pair FIFO between 10 % and 80 %: the local
+    // stop stays in force until the fill is at or below 10 %
+    task stop_case_4();
+      logic [31:0] value;
+      realtime     low_at;
+      realtime     released;
+      realtime     limit;
+      stop_case_begin(model.collection ? "case 4 (collection node)" : "case 4");
+      for (int drained = 0; drained < 2; drained++) begin
+        fill_pair_fifo();
+        if (!model.collection) begin
+          expect_local_sent("pair FIFO above 80 %", 3000.0);
+          release_txu_hold();
+          limit = $realtime + 5000.0;
+          do begin
+            #(100.0);
+            reg_read(S_FILLS, value);
+          end while (value[24:16] > 150 && $realtime < limit);
+          source_rxu.status_hold = 1;
+          source_rxu.status_request = 1;
+          #(1000.0);
+        end else begin
+          // the collection node's txu drains at line rate once clk_tx runs again
+          tx_relock_end(released);
+          expect_local_sent("pair FIFO above 80 %", 1000.0);
+          limit = $realtime + 3000.0;
+          do begin
+            reg_read(S_FILLS, value);
+          end while (value[24:16] > 190 && $realtime < limit);
+        end
+        reg_read(S_FILLS, value);
+        $display("[%0t] %s: %s core reset with the pair FIFO at %0d words", $time, stop_rule.label,
+                 drained ? "drained" : "undrained", value[24:16]);
+        if (value[24:16] <= 25 || value[24:16] >= 205)
+          fail($sformatf("%s: pair FIFO at %0d words at the core reset, 26 to 204 needed", stop_rule.label,
+                         value[24:16]));
+        if (drained) begin
+          core_drain();
+          core_clock_off(1);
+          #(2000.0);
+          core_restart(1);
+        end else begin
+          core_reset_undrained();
+        end
+        if (!model.collection) begin
+          #(2000.0);
+          expect_sent("after the core reset, pair FIFO between 10 % and 80 %", 1, model.node, 63, $realtime,
+                      period_by($realtime));
+          release_txu_hold();
+        end
+        wait_fills_low(20000.0, low_at);
+        expect_sent("both TX FIFOs at or below 10 % after the core reset", 0, 0, 0,
+                    low_at, local_by(low_at));
+        wait_fills_empty(5000.0, {stop_rule.label, ": after the core reset"});
+        wait_status(1, 0, 3000.0, {stop_rule.label, ": local stop after the core reset"});
+        model.pair_expire_possible = 0;
+        #(1000.0);
+      end
+    endtask
+
+    // a relayed stop retired in the core stop (rxu lost) is not sent again at a restart
+    // without reset, and the core's own copy has gone with it
+    task stop_case_5();
+      realtime     at;
+      logic [31:0] status;
+      stop_case_begin(model.collection ? "case 5 (collection node)" : "case 5");
+      upstream_stop(1, OTHER_NODE, 20, at);
+      expect_sent("stop raised upstream", 1, OTHER_NODE, 19, at, relay_by(at));
+      core_drain();
+      core_clock_off(0);
+      #(500.0);
+      rxu_lost();
+      expect_sent("205 ticks after the last refresh, rxu lost", 0, 0, 0, lapse_from(), lapse_by());
+      #(2000.0);
+      core_restart(0);
+      expect_sent("after a restart without reset", 0, 0, 0, $realtime, period_by($realtime));
+      reg_read(S_STATUS, status);
+      if (status[2])
+        fail($sformatf("%s: STATUS 0x%08h after the restart: ring_stop set, although the relayed stop lapsed in the core stop",
+                       stop_rule.label, status));
+      #(15000.0);
+      source_rxu.status_stop = 0;
+      source_rxu.status_stop_node = 0;
+      source_rxu.status_stop_hops = 0;
+      rxu_back();
+      #(1000.0);
+    endtask
+
+    // a clk_tx reset during the core stop with a relayed stop in force: first cleared upstream,
+    // then with the upstream neighbour silent, so that only the reset ends it
+    task stop_case_6();
+      realtime at;
+      realtime released;
+      stop_case_begin(model.collection ? "case 6 (collection node)" : "case 6");
+      for (int silent = 0; silent < 2; silent++) begin
+        upstream_stop(1, OTHER_NODE, 20, at);
+        expect_sent("stop raised upstream", 1, OTHER_NODE, 19, at, relay_by(at));
+        core_drain();
+        core_clock_off(0);
+        #(1000.0);
+        if (silent) begin
+          source_rxu.status_enable = 0;
+        end else begin
+          upstream_stop(0, 0, 0, at);
+          expect_sent("stop = 0 from upstream", 0, 0, 0, at, relay_by(at));
+        end
+        #(1000.0);
+        tx_relock_begin();
+        #(5000.0);
+        tx_relock_end(released);
+        expect_sent(silent ? "first status after a clk_tx reset, upstream silent" : "first status after a clk_tx reset",
+                    0, 0, 0, released, released + 64 * period[D_TX]);
+        #(2000.0);
+        if (silent) begin
+          // a new good status sets the stop again
+          source_rxu.status_enable = 1;
+          upstream_stop(1, OTHER_NODE, 20, at);
+          expect_sent("stop refreshed after the clk_tx reset", 1, OTHER_NODE, 19, at, relay_by(at));
+          upstream_stop(0, 0, 0, at);
+        end
+        core_restart(0);
+        #(1000.0);
+      end
+    endtask
+
+    // rxu loses lock in a core stop with rst_core_n asserted: the relayed stop lapses
+    task stop_case_7();
+      realtime at;
+      stop_case_begin(model.collection ? "case 7 (collection node)" : "case 7");
+      upstream_stop(1, OTHER_NODE, 20, at);
+      expect_sent("stop raised upstream", 1, OTHER_NODE, 19, at, relay_by(at));
+      core_drain();
+      core_clock_off(1);
+      #(500.0);
+      rxu_lost();
+      expect_sent("205 ticks after the last refresh, rxu lost", 0, 0, 0, lapse_from(), lapse_by());
+      source_rxu.status_stop = 0;
+      source_rxu.status_stop_node = 0;
+      source_rxu.status_stop_hops = 0;
+      rxu_back();
+      #(2000.0);
+      core_restart(1);
+      #(1000.0);
+    endtask
+
+    // stops from this node's own number or with no hops left are never relayed, and neither
+    // clear nor refresh a relayed stop, with the core running and stopped
+    task stop_case_8();
+      realtime at;
+      realtime refreshed;
+      stop_case_begin(model.collection ? "case 8 (collection node)" : "case 8");
+      for (int stopped = 0; stopped < 2; stopped++) begin
+        if (stopped) begin
+          core_drain();
+          core_clock_off(0);
+          #(1000.0);
+        end
+        upstream_stop(1, model.node, 20, at);
+        expect_sent("own number", 0, 0, 0, at, period_by(at));
+        upstream_stop(1, OTHER_NODE, 0, at);
+        expect_sent("no hops left", 0, 0, 0, at, period_by(at));
+        upstream_stop(1, OTHER_NODE, 20, refreshed);
+        expect_sent("stop raised upstream", 1, OTHER_NODE, 19, refreshed, relay_by(refreshed));
+        upstream_stop(1, model.node, 20, at);
+        expect_sent("own number over a relayed stop", 1, OTHER_NODE, 19, at, period_by(at));
+        upstream_stop(1, OTHER_NODE, 0, at);
+        expect_sent("205 ticks after the last refresh, no hops left since", 0, 0, 0, lapse_from(), lapse_by());
+        upstream_stop(0, 0, 0, at);
+        if (stopped)
+          core_restart(0);
+      end
+    endtask
+
+    task test_stopfields();
+      node_config_t cfg;
+      cfg = default_config();
+      cfg.collection = $test$plusargs("collection");
+      void'($value$plusargs("case=%d", stop_case));
+      bring_up(cfg, 0);
+      #(1000.0);
+      stop_rule.start(1);
+      if (stop_case == 0 || stop_case == 1)
+        stop_case_1();
+      if (stop_case == 0 || stop_case == 11)
+        stop_case_1c();
+      if (stop_case == 0 || stop_case == 2)
+        stop_case_2();
+      if (stop_case == 0 || stop_case == 3)
+        stop_case_3();
+      if (stop_case == 0 || stop_case == 4)
+        stop_case_4();
+      if (stop_case == 0 || stop_case == 5)
+        stop_case_5();
+      if (stop_case == 0 || stop_case == 6)
+        stop_case_6();
+      if (stop_case == 0 || stop_case == 7)
+        stop_case_7();
+      if (stop_case == 0 || stop_case == 8)
+        stop_case_8();
+      stop_rule.set_label("end");
+      wait_fills_empty(20000.0, "stop fields run");
+      $display("stop fields: %s", stop_rule.summary());
+      if (stop_rule.checked == 0)
+        fail("stop fields: no status packet checked");
+    endtask
+
     // tolerances that follow from the clock periods
     function void clock_timing();
       sink_txd.set_timing(period[D_CORE], period[D_TX]);
       sink_txu.set_timing(period[D_CORE], period[D_TX]);
+      stop_rule.set_timing(period[D_CORE], period[D_RXU], period[D_TX]);
       model.set_age_tolerance(period[D_SNS], period[D_CORE], period[D_TX]);
     endfunction
 
@@ -5713,6 +6362,8 @@ package manadora_tests;
         watchdog_ns = 200000.0 + 20000.0 * stops_wanted;
       if (test_name == "resets")
         watchdog_ns = 1800000.0;
+      if (test_name == "stopfields")
+        watchdog_ns = 2000000.0;
       fork
         watchdog();
         time_loop();
@@ -5726,6 +6377,7 @@ package manadora_tests;
       sink_txu = new("txu", 1, model);
       sink_txd.other_lane = sink_txu;
       sink_txu.other_lane = sink_txd;
+      stop_rule = new(model, sink_txd, sink_txu);
       if (settle_ns > 0.2) begin
         sink_txd.reset_settle = settle_ns;
         sink_txu.reset_settle = settle_ns;
@@ -5758,6 +6410,7 @@ package manadora_tests;
         "flow":       test_flow();
         "regs":       test_regs();
         "txreset":    test_txreset();
+        "stopfields": test_stopfields();
         default:      fail($sformatf("unknown test %s", test_name));
       endcase
       if (model.errors == 0)
