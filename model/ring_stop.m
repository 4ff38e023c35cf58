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

  -- changes to the mechanism, all false for the mechanism as specified
  TAKE_SET_WHILE_DOWN: false;
  DISCARD_RELAY_AFTER_TX_RESET: false;
  CLEAR_CORE_COPY_AT_FLUSH: false;
  QUEUE_ONLY_EFFECTIVE_STATUS: false;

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

  slot_t: record
    full: boolean;
    status: fields_t;
  end;

var
  -- fills and the ring stop rule applied without delay
  fill: array [fill_t] of level_t;
  rule_local: boolean;
  rule_relay: relay_t;

  -- core
  core_clock: boolean;
  core_reset: boolean;
  drained: boolean;
  core_local: boolean;
  core_relay: relay_t;
  ignoring: boolean;
  status_flight: slot_t;
  status_waiting: slot_t;
  stop_busy: boolean;
  stop_item: fields_t;

  -- receiver and relay mailbox
  rxu_lost: boolean;
  relay_flight: slot_t;
  relay_waiting: slot_t;

  -- lanes
  tx_reset: boolean;
  down_seen: boolean;
  lane_local: boolean;
  lane_relay: relay_t;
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

procedure clear_slot(var m: slot_t);
begin
  m.full := false;
  undefine m.status;
end;

function fifo_above_low(): boolean;
begin
  return fill[COIN] > LOW | fill[PAIR] > LOW;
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

function core_next_local(): boolean;
begin
  if core_reset then
    if RELEASE_1_0 then
      return false;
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

-- transfers under way
function pending(): boolean;
begin
  return relay_flight.full | relay_waiting.full | stop_busy
    | (core_clock & (core_next_local() != core_local | !same_fields(core_want(), stop_item)))
    | (RELEASE_1_0 & core_clock & !core_reset & status_flight.full)
    | (!RELEASE_1_0 & down_seen != core_down())
    | (!RELEASE_1_0 & down_seen & lane_local & !fifo_above_low())
    | !same_fields(sent, lane_target());
end;

function core_in_service(): boolean;
begin
  return core_clock & !core_reset;
end;

startstate
begin
  for f: fill_t do
    fill[f] := LOW;
  end;
  rule_local := false;
  clear_relay(rule_relay);
  core_clock := true;
  core_reset := false;
  drained := false;
  core_local := false;
  clear_relay(core_relay);
  ignoring := false;
  clear_slot(status_flight);
  clear_slot(status_waiting);
  stop_busy := false;
  stop_item := no_stop();
  rxu_lost := false;
  clear_slot(relay_flight);
  clear_slot(relay_waiting);
  tx_reset := false;
  down_seen := false;
  lane_local := false;
  clear_relay(lane_relay);
  if RELEASE_1_0 then
    lane_taken := no_stop();
  else
    undefine lane_taken;
  end;
  sent := no_stop();
end;

-- fills
-- a rise is the core's own count, so its local stop follows in the same step.
-- a fall reaches the core later, but never before it has seen the last one.
-- a fill needs hundreds of words between thresholds, so the core has sent its
-- last change before the next rise, and the holders cannot reach 80 % before
-- the lanes have seen the first toggle after a restart.
ruleset f: fill_t do
  rule "core raises a fill"
    core_in_service() & !drained & fill[f] < HIGH & core_next_local() = core_local
    & same_fields(core_want(), stop_item) & (f != HOLDERS | !down_seen)
  ==>
  begin
    fill[f] := fill[f] + 1;
    update_rule_local();
    core_local := core_next_local();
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
    & (core_down() | core_next_local() = core_local)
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

-- core down flag in clk_tx
-- a stopped clock is seen 10 cycles after the last toggle, after any stop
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

procedure post(var flight: slot_t; var waiting: slot_t; s: fields_t);
begin
  if flight.full then
    waiting.full := true;
    waiting.status := s;
  else
    flight.full := true;
    flight.status := s;
  end;
end;

function effective(s: fields_t): boolean;
begin
  return !s.stop | (s.hops > 0 & s.node != NODE_S);
end;

-- status from U on rxu, into both mailboxes; a newer status replaces a waiting one
ruleset kind: status_kind_t do
  rule "status received on rxu"
    !rxu_lost
  ==>
  var s: fields_t;
  begin
    s := status_of(kind);
    take_status(rule_relay, s);
    if !QUEUE_ONLY_EFFECTIVE_STATUS | effective(s) then
      post(status_flight, status_waiting, s);
      if !RELEASE_1_0 then
        post(relay_flight, relay_waiting, s);
      end;
    end;
  end;
end;

rule "lanes take a relay item"
  !tx_reset & relay_flight.full
==>
begin
  take_status(lane_relay, relay_flight.status);
  relay_flight := relay_waiting;
  clear_slot(relay_waiting);
end;

rule "core takes a status item"
  core_in_service() & status_flight.full
==>
begin
  if !ignoring then
    take_status(core_relay, status_flight.status);
  end;
  status_flight := status_waiting;
  clear_slot(status_waiting);
end;

rule "ignore window ends"
  core_in_service() & ignoring & !status_flight.full
==>
begin
  ignoring := false;
end;

-- 64 ns tick; every transfer that runs completes within it
rule "tick"
  !(relay_flight.full & !tx_reset) & !(status_flight.full & core_in_service())
==>
begin
  age_relay(rule_relay);
  if !tx_reset then
    age_relay(lane_relay);
  end;
  if core_in_service() then
    age_relay(core_relay);
  end;
end;

-- drain, clock gating, resume and core reset
procedure flush();
begin
  ignoring := true;
  if CLEAR_CORE_COPY_AT_FLUSH then
    clear_relay(core_relay);
  end;
end;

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
  flush();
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
  flush();
end;

-- clk_tx relock
rule "clk_tx reset asserted"
  !tx_reset
==>
begin
  tx_reset := true;
  clear_relay(lane_relay);
  down_seen := false;
  sent := no_stop();
end;

-- coincidence packets and CDPs still in the FIFOs are dropped when the reset ends
ruleset pair_left: level_t do
  rule "clk_tx reset released"
    tx_reset & pair_left <= fill[PAIR]
  ==>
  begin
    tx_reset := false;
    fill[COIN] := LOW;
    fill[PAIR] := pair_left;
    update_rule_local();
    if DISCARD_RELAY_AFTER_TX_RESET then
      clear_slot(relay_flight);
      clear_slot(relay_waiting);
    end;
  end;
end;

-- rxu loss of lock
rule "rxu loses lock"
  !rxu_lost
==>
begin
  rxu_lost := true;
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

invariant "a sent relayed stop is the one in force"
  (!tx_reset & !pending() & sent.stop & sent.node != NODE_S)
  -> (!rule_local & rule_relay.valid & rule_relay.node = sent.node
      & rule_relay.hops = sent.hops + 1);

invariant "a local stop in force is sent while a TX FIFO is above 10 %"
  (!tx_reset & !pending() & rule_local & fifo_above_low())
  -> (sent.stop & sent.node = NODE_S);

invariant "the lanes' relayed stop ends with the rule's"
  (!RELEASE_1_0 & lane_relay.valid & !relay_flight.full & !relay_waiting.full)
  -> (rule_relay.valid & rule_relay.node = lane_relay.node
      & rule_relay.hops = lane_relay.hops);

invariant "the core's relayed stop ends with the rule's"
  (core_in_service() & !drained & !ignoring & !status_flight.full & core_relay.valid)
  -> (rule_relay.valid & rule_relay.node = core_relay.node);

liveness "every transfer completes"
  !pending();

liveness "every relayed stop can end"
  !lane_relay.valid & !core_relay.valid;
