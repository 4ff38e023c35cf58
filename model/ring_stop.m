-- stop fields of node S, whose core stops and restarts, fed by its upstream neighbour U

const
  NODE_S: 0;
  NODE_U: 1;
  NODE_X: 2;
  OWN_HOPS: 2;
  LAPSE: 2;

  LOW: 0;
  MID: 1;
  HIGH: 2;
  COIN: 0;
  PAIR: 1;
  HOLDERS: 2;

  -- true: the lanes send the stop fields that the core puts in the stop mailbox
  RELEASE_1_0: false;

  -- the mechanism as built has all of these true, and each false gives its fault back
  -- F1: the receiver queues only a status that sets, refreshes or clears
  QUEUE_ONLY_EFFECTIVE_STATUS: true;
  -- F2: the lanes take a set from the stop mailbox while the core is down
  TAKE_SET_WHILE_DOWN: true;
  -- F3: relay items pending over a clk_tx reset are acknowledged, not applied
  DISCARD_RELAY_AFTER_TX_RESET: true;
  -- M5: that window also covers the item waiting in the receiver
  DISCARD_WAITING_RELAY_AFTER_TX_RESET: true;
  -- F4: the core uses the lanes' relayed stop, false gives it a copy and lapse of its own
  CORE_FOLLOWS_LANES: true;
  -- N1: a clk_tx reset keeps a relayed stop with one hop, false clears it
  SEND_HOPS_ZERO_AFTER_TX_RESET: true;

  -- the rule loses a status that a clk_tx reset or a loss of lock catches in the
  -- relay mailbox, as the design does; false takes it at receipt whatever follows
  RULE_LOSES_STATUS_IN_MAILBOX: true;

type
  node_t: 0..2;
  hops_t: 0..OWN_HOPS;
  age_t: 0..LAPSE-1;
  level_t: LOW..HIGH;
  fill_t: COIN..HOLDERS;
  status_kind_t: 0..4;

  fields_t: record
    stop: boolean;
    node: node_t;
    hops: hops_t;
  end;

  relay_t: record
    valid: boolean;
    node: node_t;
    hops: hops_t;
    age: age_t;
  end;

  -- stale marks an item that the rule does not take, because a clk_tx reset caught it
  slot_t: record
    full: boolean;
    stale: boolean;
    status: fields_t;
  end;

var
  -- the ring stop rule applied without delay
  fill: array [fill_t] of level_t;
  rule_local: boolean;
  rule_relay: relay_t;
  rule_base: relay_t;

  -- core
  core_clock: boolean;
  core_reset: boolean;
  drained: boolean;
  core_local: boolean;
  core_ring_stop: boolean;
  stop_busy: boolean;
  stop_item: fields_t;

  -- core copy of the relayed stop, release 1.0 and the first specification only
  core_relay: relay_t;
  ignoring: boolean;
  status_flight: slot_t;
  status_waiting: slot_t;

  -- receiver and relay mailbox
  rxu_lost: boolean;
  relay_flight: slot_t;
  relay_waiting: slot_t;

  -- lanes
  tx_reset: boolean;
  down_seen: boolean;
  lane_local: boolean;
  lane_relay: relay_t;
  lane_after_reset: boolean;
  lane_taken: fields_t;
  sent: fields_t;

function status_of(kind: status_kind_t): fields_t;
var s: fields_t;
begin
  s.stop := true;
  switch kind
    case 0:
      s.stop := false;
      undefine s.node;
      undefine s.hops;
    case 1:
      s.node := NODE_U;
      s.hops := OWN_HOPS;
    case 2:
      s.node := NODE_X;
      s.hops := 1;
    case 3:
      s.node := NODE_X;
      s.hops := 0;
    case 4:
      s.node := NODE_S;
      s.hops := 1;
  end;
  return s;
end;

function no_stop(): fields_t;
var s: fields_t;
begin
  s.stop := false;
  undefine s.node;
  undefine s.hops;
  return s;
end;

function own_stop(): fields_t;
var s: fields_t;
begin
  s.stop := true;
  s.node := NODE_S;
  s.hops := OWN_HOPS;
  return s;
end;

function same_fields(a: fields_t; b: fields_t): boolean;
begin
  if a.stop != b.stop then
    return false;
  end;
  return !a.stop | (a.node = b.node & a.hops = b.hops);
end;

function same_relay(a: relay_t; b: relay_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid | (a.node = b.node & a.hops = b.hops & a.age = b.age);
end;

-- the fields a node sends from its local stop and relayed stop
function fields_from(local: boolean; r: relay_t): fields_t;
var s: fields_t;
begin
  if local then
    return own_stop();
  end;
  if r.valid then
    s.stop := true;
    s.node := r.node;
    s.hops := r.hops - 1;
    return s;
  end;
  return no_stop();
end;

procedure clear_relay(var r: relay_t);
begin
  r.valid := false;
  undefine r.node;
  undefine r.hops;
  undefine r.age;
end;

-- the ring stop rule for one good status from rxu
procedure take_status(var r: relay_t; s: fields_t);
begin
  if !s.stop then
    clear_relay(r);
  elsif s.hops > 0 & s.node != NODE_S then
    r.valid := true;
    r.node := s.node;
    r.hops := s.hops;
    r.age := 0;
  end;
end;

procedure age_relay(var r: relay_t);
begin
  if r.valid then
    if r.age + 1 >= LAPSE then
      clear_relay(r);
    else
      r.age := r.age + 1;
    end;
  end;
end;

-- a clk_tx reset keeps a relayed stop with one hop, sent as hops 0
procedure lose_refreshes(var r: relay_t);
begin
  if r.valid then
    r.hops := 1;
  end;
end;

procedure clear_slot(var m: slot_t);
begin
  m.full := false;
  undefine m.stale;
  undefine m.status;
end;

function effective(s: fields_t): boolean;
begin
  return !s.stop | (s.hops > 0 & s.node != NODE_S);
end;

function fifo_above_low(): boolean;
begin
  return fill[COIN] > LOW | fill[PAIR] > LOW;
end;

function fifo_high(): boolean;
begin
  return fill[COIN] = HIGH | fill[PAIR] = HIGH;
end;

-- hysteresis over all three fills; holders are empty while the core is down
procedure update_rule_local();
begin
  if exists f: fill_t do fill[f] = HIGH end then
    rule_local := true;
  elsif forall f: fill_t do fill[f] = LOW end then
    rule_local := false;
  end;
end;

function core_down(): boolean;
begin
  return !core_clock | core_reset;
end;

function core_copy(): boolean;
begin
  return RELEASE_1_0 | !CORE_FOLLOWS_LANES;
end;

function core_next_local(): boolean;
begin
  if core_reset then
    if RELEASE_1_0 then
      return false;
    end;
    if fifo_high() then
      return true;
    end;
    return core_local & fifo_above_low();
  end;
  if exists f: fill_t do fill[f] = HIGH end then
    return true;
  end;
  if forall f: fill_t do fill[f] = LOW end then
    return false;
  end;
  return core_local;
end;

function core_want(): fields_t;
begin
  if RELEASE_1_0 then
    return fields_from(core_local, core_relay);
  end;
  if core_local then
    return own_stop();
  end;
  return no_stop();
end;

function lane_target(): fields_t;
begin
  if RELEASE_1_0 then
    return lane_taken;
  end;
  return fields_from(lane_local, lane_relay);
end;

function core_sync_pending(): boolean;
begin
  if core_copy() | !core_clock then
    return false;
  end;
  return core_ring_stop != lane_relay.valid;
end;

function core_stop_view(): boolean;
begin
  if core_copy() then
    return core_relay.valid;
  end;
  return core_ring_stop;
end;

-- transfers under way
function pending(): boolean;
begin
  return relay_flight.full | relay_waiting.full | stop_busy
    | (core_clock & (core_next_local() != core_local | !same_fields(core_want(), stop_item)))
    | (core_copy() & core_clock & !core_reset & status_flight.full)
    | (!RELEASE_1_0 & down_seen != core_down())
    | (!RELEASE_1_0 & down_seen & lane_local & !fifo_above_low())
    | core_sync_pending()
    | !same_fields(sent, lane_target());
end;

function core_in_service(): boolean;
begin
  return core_clock & !core_reset;
end;

function fresh_in_mailbox(): boolean;
begin
  return (relay_flight.full & !relay_flight.stale)
    | (relay_waiting.full & !relay_waiting.stale);
end;

startstate
begin
  for f: fill_t do
    fill[f] := LOW;
  end;
  rule_local := false;
  clear_relay(rule_relay);
  clear_relay(rule_base);
  core_clock := true;
  core_reset := false;
  drained := false;
  core_local := false;
  if core_copy() then
    undefine core_ring_stop;
    ignoring := false;
  else
    core_ring_stop := false;
    undefine ignoring;
  end;
  stop_busy := false;
  stop_item := no_stop();
  clear_relay(core_relay);
  clear_slot(status_flight);
  clear_slot(status_waiting);
  rxu_lost := false;
  clear_slot(relay_flight);
  clear_slot(relay_waiting);
  tx_reset := false;
  down_seen := false;
  lane_local := false;
  clear_relay(lane_relay);
  lane_after_reset := false;
  if RELEASE_1_0 then
    lane_taken := no_stop();
  else
    undefine lane_taken;
  end;
  sent := no_stop();
end;

-- fills
-- the holders are the core's own count, so its local stop follows them in the
-- same step. a TX FIFO commit reaches the local stop a cycle later, so a core
-- reset can come in between. a fall reaches the core later, but never before
-- it has seen the last one. a fill needs hundreds of words between
-- thresholds, so the core has sent its last change before the next rise, and
-- the holders cannot reach 80 % before the lanes have seen the core come back.
ruleset f: fill_t do
  rule "core raises a fill"
    core_in_service() & !drained & fill[f] < HIGH & core_next_local() = core_local
    & same_fields(core_want(), stop_item) & (f != HOLDERS | !down_seen)
  ==>
  begin
    fill[f] := fill[f] + 1;
    update_rule_local();
    if f = HOLDERS then
      core_local := core_next_local();
    end;
  end;

  rule "holders close"
    f = HOLDERS & core_in_service() & !drained & fill[f] > LOW
    & core_next_local() = core_local
  ==>
  begin
    fill[f] := fill[f] - 1;
    update_rule_local();
  end;

  rule "lane sends data"
    f != HOLDERS & !tx_reset & fill[f] > LOW
    & (!core_clock | core_next_local() = core_local)
  ==>
  begin
    fill[f] := fill[f] - 1;
    update_rule_local();
  end;
end;

-- core local stop and stop mailbox
rule "core updates its local stop"
  core_clock & core_next_local() != core_local
==>
begin
  core_local := core_next_local();
end;

rule "core sends a stop item"
  core_clock & !stop_busy & !same_fields(core_want(), stop_item)
==>
begin
  stop_item := core_want();
  stop_busy := true;
end;

rule "lanes take a stop item"
  !tx_reset & stop_busy
==>
begin
  if RELEASE_1_0 then
    lane_taken := stop_item;
  else
    if stop_item.stop & (stop_item.node != NODE_S | stop_item.hops != OWN_HOPS) then
      error "stop mailbox carries another node's stop";
    end;
    if !down_seen | !stop_item.stop | TAKE_SET_WHILE_DOWN then
      lane_local := stop_item.stop;
    end;
  end;
  stop_busy := false;
end;

-- core down flag in clk_tx, kept over a clk_tx reset
-- a stopped clock is seen 8 cycles after the last toggle, after any stop
-- item sent before the gating. the reset level takes only 2 cycles.
rule "lanes see the core go down or come back"
  !RELEASE_1_0 & !tx_reset & down_seen != core_down()
  & (core_reset | core_clock | !stop_busy)
==>
begin
  down_seen := core_down();
end;

rule "lanes clear the local stop of a drained node"
  !RELEASE_1_0 & !tx_reset & down_seen & lane_local & !fifo_above_low()
==>
begin
  lane_local := false;
end;

rule "lanes register new stop fields"
  !tx_reset & !same_fields(sent, lane_target())
==>
begin
  sent := lane_target();
end;

-- relayed stop into the core
rule "core synchronizes the lanes' relayed stop"
  core_sync_pending()
==>
begin
  core_ring_stop := lane_relay.valid;
end;

procedure post(var flight: slot_t; var waiting: slot_t; s: fields_t);
begin
  if flight.full then
    waiting.full := true;
    waiting.stale := tx_reset;
    waiting.status := s;
  else
    flight.full := true;
    flight.stale := tx_reset;
    flight.status := s;
  end;
end;

-- status from U on rxu, into both mailboxes; a newer status replaces a waiting one
-- the rule takes no status received while clk_tx is stopped or in reset.
-- rule_base is the rule before the first fresh item in the relay mailbox.
ruleset kind: status_kind_t do
  rule "status received on rxu"
    !rxu_lost
  ==>
  var s: fields_t;
      queued: boolean;
  begin
    s := status_of(kind);
    queued := !QUEUE_ONLY_EFFECTIVE_STATUS | effective(s);
    if !tx_reset then
      if queued & !RELEASE_1_0 & !fresh_in_mailbox() then
        rule_base := rule_relay;
      end;
      take_status(rule_relay, s);
    end;
    if queued then
      if core_copy() then
        post(status_flight, status_waiting, s);
      end;
      if !RELEASE_1_0 then
        post(relay_flight, relay_waiting, s);
      end;
    end;
  end;
end;

procedure pass_relay_item();
begin
  if !relay_flight.stale then
    take_status(rule_base, relay_flight.status);
  end;
  relay_flight := relay_waiting;
  clear_slot(relay_waiting);
  if !fresh_in_mailbox() then
    clear_relay(rule_base);
  end;
end;

rule "lanes take a relay item"
  !tx_reset & relay_flight.full
==>
begin
  take_status(lane_relay, relay_flight.status);
  if effective(relay_flight.status) then
    lane_after_reset := false;
  end;
  pass_relay_item();
end;

-- with clk_tx running in its reset the lanes acknowledge without applying
rule "lanes acknowledge a relay item in reset"
  tx_reset & relay_flight.full & DISCARD_RELAY_AFTER_TX_RESET
==>
begin
  pass_relay_item();
end;

rule "core takes a status item"
  core_copy() & core_in_service() & status_flight.full
==>
begin
  if !ignoring then
    take_status(core_relay, status_flight.status);
  end;
  status_flight := status_waiting;
  clear_slot(status_waiting);
end;

rule "ignore window ends"
  core_copy() & core_in_service() & ignoring & !status_flight.full
==>
begin
  ignoring := false;
end;

-- 64 ns tick; every transfer of a running clock completes within it.
-- clk_tx may run or be stopped in its reset, so its lapse count may stand still.
ruleset tx_counts: boolean do
  rule "tick"
    !(relay_flight.full & !tx_reset) & !(core_copy() & status_flight.full & core_in_service())
    & !core_sync_pending() & (tx_counts | tx_reset)
  ==>
  begin
    age_relay(rule_relay);
    if tx_counts then
      age_relay(lane_relay);
      if !lane_relay.valid then
        lane_after_reset := false;
      end;
    end;
    if core_copy() & core_in_service() then
      age_relay(core_relay);
    end;
  end;
end;

-- drain, clock gating, resume and core reset
-- the drain takes far longer than the stop mailbox, so the last item is
-- on its way before pm_stop_ack
rule "core drains"
  core_in_service() & !drained
  & core_next_local() = core_local & same_fields(core_want(), stop_item)
==>
begin
  drained := true;
  fill[HOLDERS] := LOW;
  update_rule_local();
end;

rule "core resumes"
  core_in_service() & drained
==>
begin
  drained := false;
  if core_copy() then
    ignoring := true;
  end;
end;

rule "core clock gated"
  core_clock & drained
==>
begin
  core_clock := false;
end;

rule "core clock runs again"
  !core_clock
==>
begin
  core_clock := true;
end;

rule "core reset asserted"
  !core_reset
==>
begin
  core_reset := true;
  fill[HOLDERS] := LOW;
  update_rule_local();
  clear_relay(core_relay);
end;

rule "core reset released"
  core_reset & core_clock
==>
begin
  core_reset := false;
  drained := false;
  if core_copy() then
    ignoring := true;
  end;
end;

-- clk_tx relock
-- a status still in the relay mailbox is lost to the rule as well
rule "clk_tx reset asserted"
  !tx_reset
==>
begin
  tx_reset := true;
  if fresh_in_mailbox() & RULE_LOSES_STATUS_IN_MAILBOX then
    rule_relay := rule_base;
  end;
  clear_relay(rule_base);
  lose_refreshes(rule_relay);
  if relay_flight.full then
    relay_flight.stale := true;
  end;
  if relay_waiting.full then
    relay_waiting.stale := true;
  end;
  if SEND_HOPS_ZERO_AFTER_TX_RESET then
    lose_refreshes(lane_relay);
    lane_after_reset := lane_relay.valid;
  else
    clear_relay(lane_relay);
  end;
end;

-- coincidence packets and CDPs still in the FIFOs are dropped when the reset ends
ruleset pair_left: level_t do
  rule "clk_tx reset released"
    tx_reset & pair_left <= fill[PAIR]
    & (!core_clock | core_next_local() = core_local)
  ==>
  begin
    tx_reset := false;
    fill[COIN] := LOW;
    fill[PAIR] := pair_left;
    update_rule_local();
    if DISCARD_RELAY_AFTER_TX_RESET then
      if DISCARD_WAITING_RELAY_AFTER_TX_RESET then
        clear_slot(relay_flight);
        clear_slot(relay_waiting);
      elsif relay_flight.full then
        pass_relay_item();
      end;
    end;
  end;
end;

-- rxu loss of lock drops a waiting status in both mailboxes, and the rule
-- loses it too
rule "rxu loses lock"
  !rxu_lost
==>
begin
  rxu_lost := true;
  if relay_waiting.full & !relay_waiting.stale then
    if RULE_LOSES_STATUS_IN_MAILBOX then
      rule_relay := rule_base;
    end;
    if relay_flight.full & !relay_flight.stale then
      if RULE_LOSES_STATUS_IN_MAILBOX then
        take_status(rule_relay, relay_flight.status);
      end;
    else
      clear_relay(rule_base);
    end;
  end;
  clear_slot(relay_waiting);
  clear_slot(status_waiting);
end;

rule "rxu locks again"
  rxu_lost
==>
begin
  rxu_lost := false;
end;

-- checks, once the transfers under way have completed

invariant "a sent local stop is in force"
  (!tx_reset & !pending() & sent.stop & sent.node = NODE_S) -> rule_local;

invariant "a local stop in force is sent while a TX FIFO is above 10 %"
  (!tx_reset & !pending() & rule_local & fifo_above_low())
  -> (sent.stop & sent.node = NODE_S);

invariant "a sent relayed stop is the one in force"
  (!tx_reset & !pending() & sent.stop & sent.node != NODE_S & sent.hops > 0)
  -> (!rule_local & rule_relay.valid & rule_relay.node = sent.node
      & rule_relay.hops = sent.hops + 1);

-- hops 0 sets, refreshes and clears nothing downstream
invariant "a sent stop with hops 0 is the rule's or follows a clk_tx reset"
  (!tx_reset & !pending() & sent.stop & sent.node != NODE_S & sent.hops = 0)
  -> (!rule_local
      & ((rule_relay.valid & rule_relay.node = sent.node & rule_relay.hops = 1)
         | (!rule_relay.valid & lane_after_reset)));

invariant "stop = 0 is sent only without a stop in force"
  (!tx_reset & !pending() & !sent.stop) -> (!rule_local & !rule_relay.valid);

invariant "the lanes' relayed stop ends with the rule's"
  (!RELEASE_1_0 & lane_relay.valid & !lane_after_reset
   & !relay_flight.full & !relay_waiting.full)
  -> (rule_relay.valid & rule_relay.node = lane_relay.node
      & rule_relay.hops = lane_relay.hops);

invariant "the core's relayed stop agrees with the lanes'"
  (!RELEASE_1_0 & core_in_service() & !drained & !pending()
   & !(core_copy() & ignoring))
  -> (core_stop_view() = lane_relay.valid);

invariant "the rule's base is kept only for a fresh relay item"
  fresh_in_mailbox() | !rule_base.valid;

liveness "every transfer completes"
  !pending();

liveness "every relayed stop can end"
  !lane_relay.valid & !core_stop_view() & !rule_relay.valid;
